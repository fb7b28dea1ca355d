#!/usr/bin/env python3
"""Static drop inside and outside the reserved M7 band, from sign-off's IR results."""

import argparse
import csv
import re
import sys
from pathlib import Path


def m7_band(def_file):
    """The M7 placement-free rectangle of the DEF's BLOCKAGES, in um."""
    units = None
    band = None
    in_blockages = False
    layer = None
    with open(def_file) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("BLOCKAGES"):
                in_blockages = True
                continue
            if not in_blockages:
                continue
            if line.startswith("END BLOCKAGES"):
                break
            match = re.search(r"LAYER (\S+)", line)
            if match:
                layer = match.group(1)
            match = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and layer == "M7":
                if band is not None:
                    sys.exit(f"{def_file}: more than one M7 blockage")
                band = [int(value) / units for value in match.groups()]
    if units is None or band is None:
        sys.exit(f"{def_file}: no UNITS line or no M7 blockage")
    return band


def worst(voltage_file, supply, ground, band):
    """Worst drop (V) of a net's instance pins inside and outside the band."""
    drops = {"band": None, "outside": None}
    rows = 0
    with open(voltage_file) as handle:
        for row in csv.DictReader(handle):
            x = float(row["X location"])
            voltage = float(row["Voltage"])
            drop = supply - voltage if not ground else voltage
            side = "band" if band[0] <= x <= band[2] else "outside"
            if drops[side] is None or drop > drops[side][0]:
                drops[side] = (drop, row["Instance"], x, float(row["Y location"]))
            rows += 1
    if rows == 0 or None in drops.values():
        sys.exit(f"{voltage_file}: no pins on one side of the band")
    return rows, drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir-dir", required=True, help="sign-off's ir folder, with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the band's edges")
    parser.add_argument("--supply", type=float, default=0.7, help="supply of the corner that sign-off's ir used (V)")
    args = parser.parse_args()

    band = m7_band(args.def_file)
    print(f"Reserved M7 band: x {band[0]:.2f} to {band[2]:.2f} um")
    print(f"{'net':5} {'side':8} {'drop_mV':>8} {'drop_%':>7}  worst pin")
    for net, ground in (("VDD", False), ("VSS", True)):
        voltage_file = Path(args.ir_dir) / f"{net}.voltage.csv"
        if not voltage_file.exists():
            sys.exit(f"{voltage_file}: missing")
        rows, drops = worst(voltage_file, args.supply, ground, band)
        for side in ("band", "outside"):
            drop, instance, x, y = drops[side]
            print(f"{net:5} {side:8} {drop * 1000:8.2f} {100 * drop / args.supply:7.3f}  "
                  f"{instance} ({x:.2f}, {y:.2f})")


if __name__ == "__main__":
    main()
