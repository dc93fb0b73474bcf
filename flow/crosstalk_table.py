#!/usr/bin/env python3
"""Tables for the run records from the crosstalk check's logs.

  crosstalk_table.py DIR [--mode func] > FILE.rst

DIR is the check's folder (build/crosstalk): LEVEL.MODE.CORNER.log for each
level, mode and corner, and context.txt. The first table gives each mode and
corner's verdict with its plain and coupled setup and hold; the second gives
each class of path at the slow corner (setup) and the fast corner (hold) in
one mode, plain, coupled and the change. A log that lacks its result stops
the script.
"""
import argparse
import os
import re
import sys

LEVELS = ("fbc_slice", "fbc_top")
MODES = ("func", "mbist", "shift")
CORNERS = ("slow", "fast")
CLASS = re.compile(r"^XTALK CLASS \S+ \S+ \S+ '([^']+)'\s+setup (.*?) hold (.*)$")
RESULT = re.compile(r"^XTALK RESULT (PASS|FAIL) \S+ \S+ \S+ setup (\S+) -> (\S+) ps hold (\S+) -> (\S+) ps "
                    r"glitches over (\d+) over-slice bound misses (\d+) failures (\d+)")


def read(path):
    if not os.path.exists(path):
        sys.exit(f"{path}: missing")
    with open(path) as handle:
        return handle.read().splitlines()


def figure(text):
    """'44.2 -> -99.8 (-144.0)' or 'no path' as (plain, coupled, change)."""
    match = re.match(r"(\S+) -> (\S+) \((\S+)\)", text.strip())
    return match.groups() if match else ("no path", "", "")


def table(header, rows):
    out = [".. list-table::", "   :header-rows: 1", ""]
    for number, row in enumerate([header] + rows):
        for index, cell in enumerate(row):
            out.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("dir")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    rows = []
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                lines = read(os.path.join(args.dir, f"{level}.{mode}.{corner}.log"))
                found = [RESULT.match(line) for line in lines if line.startswith("XTALK RESULT")]
                if not found or not found[0]:
                    sys.exit(f"{level} {mode} {corner}: no result line")
                verdict, setup, setup_c, hold, hold_c, glitches, bound, failures = found[0].groups()
                rows.append([f"{level} {mode} {corner}", verdict, f"{setup} / {setup_c}", f"{hold} / {hold_c}",
                             glitches, bound])
    print(table(["Level, mode, corner", "Verdict", "Setup plain / coupled (ps)", "Hold plain / coupled (ps)",
                 "Glitches over the limit", "Over-slice bound misses"], rows))
    print()
    rows = []
    for level in LEVELS:
        setup = {}
        hold = {}
        order = []
        for corner, store in (("slow", setup), ("fast", hold)):
            for line in read(os.path.join(args.dir, f"{level}.{args.mode}.{corner}.log")):
                match = CLASS.match(line)
                if match:
                    name = match.group(1)
                    if name not in order:
                        order.append(name)
                    store[name] = figure(match.group(2) if corner == "slow" else match.group(3))
        for name in order:
            s = setup.get(name, ("", "", ""))
            h = hold.get(name, ("", "", ""))
            if s[0] == "no path" and h[0] == "no path":
                continue
            rows.append([f"{level}: {name}", " / ".join(x for x in s[:2] if x), s[2], " / ".join(x for x in h[:2] if x), h[2]])
    print(table([f"Class ({args.mode})", "Setup at SS plain / coupled (ps)", "Change", "Hold at FF plain / coupled (ps)",
                 "Change"], rows))


if __name__ == "__main__":
    main()
