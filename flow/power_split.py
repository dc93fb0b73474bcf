#!/usr/bin/env python3
"""Splits the top's sign-off power into its parts.

For a level whose hardened blocks count with their own runs' power (the
top: their rows in power/instances.tsv are zero). Reads sign-off's
report.json and power/instances.tsv of that level and prints
the power at peak (sign-off's workload) with the hardened blocks, the level's
own cells, the clock network (sign-off's clock group), the hold buffers (the
cells that hold repair named hold*), and the rest of the level's own cells.
A missing file, figure or column is an error, never a zero.
"""
import argparse
import csv
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_dir", help="sign-off's folder of one level, such as OUT/fbc_top")
    args = parser.parse_args()

    with open(f"{args.signoff_dir}/report.json") as handle:
        report = json.load(handle)
    figures = report.get("figures", report)
    needed = ["power_mw", "clock_power_mw", "macro_power_mw"]
    missing = [name for name in needed if name not in figures]
    if missing:
        sys.exit(f"power_split: report.json lacks {', '.join(missing)}")

    own_w = 0.0
    hold_w = 0.0
    hold_count = 0
    rows = 0
    with open(f"{args.signoff_dir}/power/instances.tsv", newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for column in ("instance", "total_w"):
            if column not in (reader.fieldnames or []):
                sys.exit(f"power_split: instances.tsv has no column {column}")
        for row in reader:
            rows += 1
            total = float(row["total_w"])
            own_w += total
            if row["instance"].startswith("hold"):
                hold_w += total
                hold_count += 1
    if rows == 0:
        sys.exit("power_split: instances.tsv lists no instance")

    total_mw = figures["power_mw"]
    macro_mw = figures["macro_power_mw"]
    clock_mw = figures["clock_power_mw"]
    own_mw = own_w * 1e3
    hold_mw = hold_w * 1e3
    # The blocks' own runs give their power; their rows in instances.tsv are
    # zero, so the level's own cells and the blocks add up to the total.
    if abs(own_mw + macro_mw - total_mw) > 0.01 * total_mw:
        sys.exit(f"power_split: own cells {own_mw:.2f} mW and blocks {macro_mw:.2f} mW do not add up to {total_mw:.2f} mW")
    print(f"power at peak, with the blocks   {total_mw:8.2f} mW")
    print(f"  hardened blocks                {macro_mw:8.2f} mW")
    print(f"  the level's own cells          {own_mw:8.2f} mW")
    print(f"    clock network (clock group)  {clock_mw:8.2f} mW")
    print(f"    hold buffers ({hold_count:6d} cells)  {hold_mw:8.2f} mW")
    print(f"    the rest                     {own_mw - clock_mw - hold_mw:8.2f} mW")


if __name__ == "__main__":
    main()
