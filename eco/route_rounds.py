#!/usr/bin/env python3
"""Route the nets that an ECO changed, in bounded rounds, else every signal net.

Each round is one OpenROAD run of eco/route_changed.tcl. A round that stops
on DRT-1231 names a pin without an access point, and the next round takes
out that pin's net as well. The partial attempt ends at the first clean
round, at a round that stops for another reason, or at the bound on rounds or
minutes; the full re-route then follows.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import time

ACCESS_ERROR = re.compile(r"\[ERROR DRT-1231\] Pin (\S+) does not have access point")
ROUTER_LINES = re.compile(r"^(\[(ERROR|WARNING) DRT-\d+\].*|\[INFO DRT-0(078|195|199|267)\].*|"
                          r"\s+Completing 100% with \d+ violations\.|ECO route: .*)$")


def run_round(args, name, env_extra, limit_s):
    log_path = os.path.join(args.work, f"{name}.log")
    output = os.path.join(args.work, f"{name}.odb")
    env = dict(os.environ, INPUT_ODB=args.input, OUTPUT_ODB=output, **env_extra)
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-log", log_path, "eco/route_changed.tcl"]
    start = time.monotonic()
    try:
        status = subprocess.run(command, env=env, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
                                timeout=limit_s).returncode
        timed_out = False
    except subprocess.TimeoutExpired:
        status = None
        timed_out = True
    seconds = round(time.monotonic() - start)
    with open(log_path, errors="replace") as log:
        text = log.read()
    lines = [line for line in text.splitlines() if ROUTER_LINES.match(line)]
    clean = status == 0 and os.path.exists(output)
    result = {"round": name, "seconds": seconds, "status": status, "timed_out": timed_out, "clean": clean,
              "access_pins": ACCESS_ERROR.findall(text), "router_lines": lines[-40:], "log": log_path,
              "odb": output if clean else None}
    print(f"ECO route {name}: {seconds} s, exit {status}{', time-out' if timed_out else ''}, "
          f"{'clean' if clean else 'not clean'}, DRT-1231 pins: {' '.join(result['access_pins']) or 'none'}",
          flush=True)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True, help="database with the changed nets and their guides")
    parser.add_argument("--nets", required=True, help="file of the changed nets, one a line")
    parser.add_argument("--output", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("--minutes", type=float, default=60)
    parser.add_argument("--full-minutes", type=float, default=150)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    summary = {"nets_file": args.nets, "rounds_bound": args.rounds, "minutes_bound": args.minutes, "rounds": []}
    pins = []
    pins_file = os.path.join(args.work, "access_pins.txt")
    deadline = time.monotonic() + 60 * args.minutes
    final = None

    # Partial rounds
    for number in range(1, args.rounds + 1):
        remaining = deadline - time.monotonic()
        if remaining <= 60:
            summary["stopped"] = "time bound reached"
            break
        with open(pins_file, "w") as listing:
            listing.write("\n".join(pins) + "\n")
        result = run_round(args, f"round{number}", {"ROUTE_NETS": args.nets, "ROUTE_PINS": pins_file},
                           remaining)
        summary["rounds"].append(result)
        if result["clean"]:
            final = result
            summary["method"] = "partial"
            break
        new_pins = [pin for pin in result["access_pins"] if pin not in pins]
        if result["timed_out"]:
            summary["stopped"] = "time bound reached during a round"
            break
        if not new_pins:
            summary["stopped"] = "a round ended without a new DRT-1231 pin"
            break
        pins.extend(new_pins)
    else:
        summary["stopped"] = "round bound reached"

    # Full re-route
    if final is None:
        print(f"ECO route: partial attempt not clean ({summary.get('stopped')}), every signal net is routed again",
              flush=True)
        result = run_round(args, "full", {"ROUTE_ALL": "1"}, 60 * args.full_minutes)
        summary["rounds"].append(result)
        if result["clean"]:
            final = result
            summary["method"] = "full"

    summary["access_pins"] = pins
    with open(os.path.join(args.work, "summary.json"), "w") as out:
        json.dump(summary, out, indent=2)
    if final is None:
        print("ECO route: FAIL, no round ended clean")
        return 1
    os.replace(final["odb"], args.output)
    print(f"ECO route: {summary['method']} route clean after {len(summary['rounds'])} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
