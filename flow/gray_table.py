#!/usr/bin/env python3
"""Table of the Gray-coded buses for the run records, from build/gray_skew/summary.txt.

  gray_table.py SUMMARY > FILE.rst
"""
import argparse
import re
import sys

CORNERS = ("slow", "fast")
BUS = re.compile(r"^GRAY BUS (PASS|FAIL) func (\S+) (\S+) (\S+) to (\S+) delay (\S+) ps skew (\S+) ps period (\S+) ps$")
RESULT = re.compile(r"^GRAY (PASS|FAIL) func (\S+) ")
SLICE = re.compile(r"^u_slice\d+/")


def table(header, rows):
    out = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            out.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary")
    args = parser.parse_args()

    # Worst figures of each bus over the eight slices, by corner
    worst = {}
    order = []
    verdicts = {}
    with open(args.summary) as handle:
        for line in handle:
            line = line.rstrip("\n")
            bus = BUS.match(line)
            if bus:
                verdict, corner, name, source, capture, delay, skew, period = bus.groups()
                key = (SLICE.sub("u_slice*/", name), source, capture, period)
                if key not in order:
                    order.append(key)
                figures = worst.setdefault((key, corner), [0.0, 0.0, 0])
                figures[0] = max(figures[0], float(delay))
                figures[1] = max(figures[1], float(skew))
                figures[2] += verdict == "FAIL"
                continue
            result = RESULT.match(line)
            if result:
                verdicts[result.group(2)] = line
    missing = [corner for corner in CORNERS if corner not in verdicts]
    if missing:
        sys.exit(f"{args.summary}: no result at {', '.join(missing)}")

    rows = []
    for key in order:
        name, source, capture, period = key
        row = [f"``{name}``", f"{source} to {capture}"]
        for corner in CORNERS:
            figures = worst.get((key, corner))
            if figures is None:
                sys.exit(f"{args.summary}: no {corner} figures for {name}")
            row += [f"{figures[0]:.1f}", f"{figures[1]:.1f}"]
        row.append(period)
        row.append("FAIL" if any(worst[key, corner][2] for corner in CORNERS) else "PASS")
        rows.append(row)
    print(table(["Bus", "Direction", "Delay SS (ps)", "Skew SS (ps)", "Delay FF (ps)", "Skew FF (ps)",
                 "Period (ps)", "Verdict"], rows))
    print()
    for corner in CORNERS:
        print(f"| ``{verdicts[corner]}``")


if __name__ == "__main__":
    main()
