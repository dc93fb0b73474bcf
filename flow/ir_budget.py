import argparse
import csv
import sys

# Shares of the supply at the workload's power, and the bound on both levels
# together at 1.25 times that power. Static drop is linear in the current.
SLICE_LIMIT = 0.8
TOP_LIMIT = 1.6
BOTH_LIMIT = 3.0
PEAK_FACTOR = 1.25


def worst_drop(path, rail, supply):
    """Returns the worst drop on a rail, in percent of the supply."""
    voltages = []
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            voltages.append(float(row["Voltage"]))
    if not voltages:
        raise ValueError(f"{path} has no nodes")
    if rail == "VDD":
        drop = supply - min(voltages)
    else:
        drop = max(voltages)
    return 100.0 * drop / supply


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="sign-off's ir folder of the slice")
    parser.add_argument("--top", required=True, help="sign-off's ir folder of the top")
    parser.add_argument("--slice-vdd", help="another table for the slice's VDD nodes")
    parser.add_argument("--supply", type=float, default=0.7, help="supply at the typical corner, in volts")
    args = parser.parse_args()

    failed = 0
    for rail in ("VDD", "VSS"):
        slice_table = f"{args.slice}/{rail}.voltage.csv"
        if rail == "VDD" and args.slice_vdd:
            slice_table = args.slice_vdd
        slice_drop = worst_drop(slice_table, rail, args.supply)
        top_drop = worst_drop(f"{args.top}/{rail}.voltage.csv", rail, args.supply)
        both = PEAK_FACTOR * (slice_drop + top_drop)
        for level, drop, limit in (("slice", slice_drop, SLICE_LIMIT), ("top", top_drop, TOP_LIMIT),
                                   (f"both at {PEAK_FACTOR}x", both, BOTH_LIMIT)):
            verdict = "PASS" if drop <= limit else "FAIL"
            failed += verdict == "FAIL"
            print(f"{verdict} {level} {rail} {drop:.2f}% (at most {limit:.1f}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
