#!/usr/bin/env python3
"""Deliberate test bug: scales the extracted R and C of the nets on the given pins, as if routed FACTOR times as long."""
import argparse
import os
import re
import sys


def plain(name):
    return name.replace("\\", "")


def matches(name, pattern):
    if pattern.endswith("*"):
        return name.startswith(pattern[:-1])
    return name == pattern


def scaled(line, factor):
    fields = line.split()
    fields[-1] = f"{float(fields[-1]) * factor:.6g}"
    return " ".join(fields) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("factor", type=float)
    parser.add_argument("pins", nargs="+", help="INSTANCE/PIN, INSTANCE may end in * to match a prefix")
    options = parser.parse_args()
    wanted = [pin.rsplit("/", 1) for pin in options.pins]

    temporary = options.spef + ".stretching"
    found = {pin: [] for pin in options.pins}
    names = {}
    with open(options.spef) as source, open(temporary, "w") as target:
        # Name map
        for line in source:
            if line.startswith("*D_NET"):
                break
            target.write(line)
            mapped = re.match(r"^(\*\d+)\s+(\S+)", line)
            if mapped and any(matches(plain(mapped.group(2)), instance) for instance, _ in wanted):
                names[mapped.group(1)] = plain(mapped.group(2))
        else:
            sys.exit(f"stretch_nets: no *D_NET in {options.spef}")

        # Nets, one block at a time
        block = [line]
        for line in source:
            if not block:
                if not line.startswith("*D_NET"):
                    target.write(line)
                    continue
            block.append(line)
            if not line.startswith("*END"):
                continue
            hit = False
            for entry in block:
                connection = re.match(r"^\*[IP]\s+(\*\d+):(\S+)", entry)
                if not connection or connection.group(1) not in names:
                    continue
                instance = names[connection.group(1)]
                for spec, (pattern, pin) in zip(options.pins, wanted):
                    if pin == connection.group(2) and matches(instance, pattern):
                        hit = True
                        found[spec].append(block[0].split()[1])
            if hit:
                section = ""
                for index, entry in enumerate(block):
                    if entry.startswith("*"):
                        section = entry.split()[0]
                        if section == "*D_NET":
                            block[index] = scaled(entry, options.factor)
                    elif section in ("*CAP", "*RES") and entry.strip():
                        block[index] = scaled(entry, options.factor)
            target.writelines(block)
            block = []
        target.writelines(block)

    missing = [spec for spec, nets in found.items() if not nets]
    if missing:
        os.remove(temporary)
        sys.exit(f"stretch_nets: no net found on {', '.join(missing)}")
    os.replace(temporary, options.spef)
    for spec, nets in found.items():
        print(f"stretch_nets: {spec}, net {' '.join(nets)}, R and C times {options.factor:g}")


if __name__ == "__main__":
    main()
