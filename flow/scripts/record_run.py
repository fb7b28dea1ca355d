#!/usr/bin/env python3
"""Append one row per stage of a flow run to runs/runs.csv."""
import argparse
import csv
import datetime
import json
import re
import subprocess
from pathlib import Path

COLUMNS = ["run", "date", "commit", "stage", "wns_ps", "tns_ps", "hold_ps",
           "overflow", "drc", "area_um2", "cells"]


def last_overflow(log):
    # The placer prints its density overflow at every iteration, and the last one counts
    found = re.findall(r"overflow:\s*([0-9.]+)", Path(log).read_text()) if Path(log).is_file() else []
    return found[-1] if found else "n/a"


def routing_overflow(log):
    # Total overflow of the global router's congestion table
    found = re.findall(r"^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)",
                       Path(log).read_text(), re.MULTILINE) if Path(log).is_file() else []
    return found[-1] if found else "n/a"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--reports", default="build/flow/reports")
    parser.add_argument("--logs", default="build/flow/logs")
    parser.add_argument("--csv", default="runs/runs.csv")
    options = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                            text=True, check=True).stdout.strip()
    # RTL that differs from the commit makes the run's commit "dirty"
    changed = subprocess.run(["git", "status", "--porcelain", "--", "rtl"],
                             capture_output=True, text=True, check=True).stdout.strip()
    if changed:
        commit += "-dirty"
    date = datetime.date.today().isoformat()
    overflow = {"global_place": last_overflow(Path(options.logs) / "3_1_global_place.log"),
                "place": routing_overflow(Path(options.logs) / "3_3_place.log")}

    rows = []
    for stage in ("floorplan", "global_place", "place"):
        path = Path(options.reports) / f"{stage}_metrics.json"
        if not path.is_file():
            continue
        metrics = json.loads(path.read_text())
        rows.append({
            "run": options.run, "date": date, "commit": commit, "stage": stage,
            "wns_ps": metrics["wns_ps"], "tns_ps": metrics["tns_ps"], "hold_ps": metrics["hold_ps"],
            "overflow": overflow.get(stage, "n/a"), "drc": "n/a",
            "area_um2": metrics["cell_area_um2"], "cells": metrics["cells"],
        })
    if not rows:
        raise SystemExit(f"no stage metrics under {options.reports}")

    table = Path(options.csv)
    new = not table.is_file()
    with table.open("a", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=COLUMNS)
        if new:
            writer.writeheader()
        writer.writerows(rows)
    print(f"{len(rows)} rows added to {table}")


if __name__ == "__main__":
    main()
