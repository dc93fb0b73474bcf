#!/usr/bin/env python3
"""Tables for the run records from the crosstalk check's logs.

  crosstalk_table.py DIR --part verdicts|classes|budgets [--mode func] [--run NAME] > FILE.rst

DIR is the check's folder (build/crosstalk): LEVEL.MODE.CORNER.log for each
level, mode and corner, and context.txt. The first table gives each mode and
corner's verdict with its plain and coupled setup and hold; the second gives
each class of path at the slow corner (setup) and the fast corner (hold) in
one mode, plain, coupled and the change. The budgets give each class's
coupled budget in one mode, setup at both corners and hold at the fast
corner, and the register term's largest value by clock at each level. A log
that lacks its result, or a budget line that can't be read, stops the
script.
"""
import argparse
import os
import re
import sys

LEVELS = ("fbc_slice", "fbc_top")
MODES = ("func", "mbist", "shift")
CORNERS = ("slow", "fast")
CLASS = re.compile(r"^XTALK CLASS \S+ \S+ \S+ '([^']+)'\s+setup (.*?) hold (.*)$")
BUDGET = re.compile(r"^XTALK BUDGET \S+ \S+ \S+ (setup|hold) '([^']+)' (.*)$")
BUDGET_FIGURES = re.compile(r"plain (\S+) coupled (\S+) term (\S+) \((\S+)\) bound (\S+) push (\S+) "
                            r"budget (\S+) budget_at_aim (\S+) \(endpoint term (\S+)\)$")
TERM = re.compile(r"^XTALK REGISTER TERM BY CLOCK \S+ \S+ \S+ (\S+) (\d+) pins: late up to (\S+) ps \(\S+\), "
                  r"median (\S+) ps; early up to (\S+) ps")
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


def table(header, rows, title=""):
    out = [f".. list-table:: {title}".rstrip(), "   :header-rows: 1", ""]
    for number, row in enumerate([header] + rows):
        for index, cell in enumerate(row):
            out.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return "\n".join(out)


def read_budgets(path):
    """Each class's setup and hold budget figures from one log, in the log's order."""
    found = {}
    order = []
    for line in read(path):
        if not line.startswith("XTALK BUDGET ") or line.startswith("XTALK BUDGET TERM "):
            continue
        match = BUDGET.match(line)
        if not match:
            sys.exit(f"{path}: can't read: {line}")
        check, name, rest = match.groups()
        if name not in order:
            order.append(name)
        if rest == "no path":
            found[name, check] = None
            continue
        figures = BUDGET_FIGURES.match(rest)
        if not figures:
            sys.exit(f"{path}: no budget for {name} {check}: {rest}")
        found[name, check] = figures.groups()
    if not order:
        sys.exit(f"{path}: no budget lines")
    return order, found


def read_terms(path):
    terms = {}
    for line in read(path):
        match = TERM.match(line)
        if match:
            clock, pins, late, median, early = match.groups()
            terms[clock] = (pins, late, median, early)
    if not terms:
        sys.exit(f"{path}: no register term by clock")
    return terms


def budgets(folder, mode):
    setup_rows = []
    hold_rows = []
    term_rows = []
    for level in LEVELS:
        slow_order, slow = read_budgets(os.path.join(folder, f"{level}.{mode}.slow.log"))
        fast_order, fast = read_budgets(os.path.join(folder, f"{level}.{mode}.fast.log"))
        if slow_order != fast_order:
            sys.exit(f"{level}: the corners' logs list different classes")
        for name in slow_order:
            ss = slow.get((name, "setup"))
            ff = fast.get((name, "setup"))
            if ss is not None and ff is not None:
                plain, coupled, term, clock, bound, push, budget, at_aim, end = ss
                setup_rows.append([f"{level}: {name}", plain, coupled, f"{term} ({clock})" if clock != "none" else term,
                                   bound, push, budget, at_aim, ff[6], ff[7]])
            hold = fast.get((name, "hold"))
            if hold is not None:
                plain, coupled, term, clock, bound, push, budget, at_aim, end = hold
                hold_rows.append([f"{level}: {name}", plain, coupled, term, bound, push, budget])
        slow_terms = read_terms(os.path.join(folder, f"{level}.{mode}.slow.log"))
        fast_terms = read_terms(os.path.join(folder, f"{level}.{mode}.fast.log"))
        for clock in sorted(set(slow_terms) | set(fast_terms)):
            ss = slow_terms.get(clock, ("", "", "", ""))
            ff = fast_terms.get(clock, ("", "", "", ""))
            term_rows.append([f"{level}: {clock}", ss[0] or ff[0], ss[1], ss[2], ff[1], ff[2], ff[3]])
    print(table(["Class", "Plain (ps)", "Coupled", "Register term (clock)", "Bound over the slices",
                 "Victims' push", "Budget", "Budget, term at its aim", "Budget at FF", "Budget at FF, term at its aim"],
                setup_rows, f"Setup at SS, with the budgets at FF ({mode})"))
    print()
    print(table(["Class", "Plain (ps)", "Coupled", "Early register term", "Bound over the slices", "Victims' push",
                 "Budget"], hold_rows, f"Hold at FF ({mode})"))
    print()
    print(table(["Level: clock", "Data pins", "Largest term at SS (ps)", "Median at SS", "Largest at FF", "Median at FF",
                 "Largest early term at FF"], term_rows, f"Register term by capture clock ({mode})"))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("dir")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--part", choices=("verdicts", "classes", "budgets"), required=True)
    parser.add_argument("--run", default="")
    args = parser.parse_args()
    print(f".. Generated by flow/crosstalk_table.py --part {args.part} from the crosstalk check's logs"
          + (f" of {args.run}" if args.run else "") + "; do not edit.")
    print()
    if args.part == "budgets":
        budgets(args.dir, args.mode)
        return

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
    if args.part == "verdicts":
        print(table(["Level, mode, corner", "Verdict", "Setup plain / coupled (ps)", "Hold plain / coupled (ps)",
                     "Glitches over the limit", "Over-slice bound misses"], rows))
        return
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
