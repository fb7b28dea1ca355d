#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs or its command changed."""
import argparse
import hashlib
import subprocess
import sys
import time
from pathlib import Path


def digest(inputs, optional, command):
    total = hashlib.sha256()
    for name in sorted(set(optional)):
        # An optional input that is still missing counts as its absence
        marker = b"present" if Path(name).is_file() else b"absent"
        total.update(name.encode() + b"\0" + marker)
    for name in sorted(set(inputs) | {name for name in optional if Path(name).is_file()}):
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        total.update(name.encode() + b"\0")
        with path.open("rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                total.update(block)
    total.update("\0".join(command).encode())
    return total.hexdigest()


def main():
    argv = sys.argv[1:]
    if "--" not in argv:
        sys.exit("stamp: give the command after --")
    split = argv.index("--")
    parser = argparse.ArgumentParser()
    parser.add_argument("stage")
    parser.add_argument("--stamps", required=True)
    parser.add_argument("--inputs", nargs="+", required=True)
    parser.add_argument("--optional", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    options = parser.parse_args(argv[:split])
    command = argv[split + 1:]

    stamp_file = Path(options.stamps) / f"{options.stage}.sha256"
    current = digest(options.inputs, options.optional, command)
    previous = stamp_file.read_text().strip() if stamp_file.is_file() else ""
    missing = [name for name in options.outputs if not Path(name).is_file()]
    if current == previous and not missing:
        print(f"{options.stage}: inputs unchanged ({current[:12]}), not rerun")
        return 0

    # Old outputs go first, so that a stage that writes nothing can't pass on stale ones
    stamp_file.parent.mkdir(parents=True, exist_ok=True)
    stamp_file.unlink(missing_ok=True)
    for name in options.outputs:
        Path(name).unlink(missing_ok=True)
    start = time.monotonic()
    status = subprocess.call(command)
    elapsed = time.monotonic() - start
    with (Path(options.stamps) / "times.csv").open("a") as times:
        times.write(f"{options.stage},{elapsed:.0f},{status}\n")
    print(f"{options.stage}: {elapsed:.0f} s, exit status {status}")
    if status != 0:
        print(f"{options.stage}: failed with exit status {status}", file=sys.stderr)
        return status
    missing = [name for name in options.outputs if not Path(name).is_file()]
    if missing:
        print(f"{options.stage}: finished without {', '.join(missing)}", file=sys.stderr)
        return 1
    stamp_file.write_text(current + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
