#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

# PIN CLASSES
# The first prefix that a pin's name starts with names its class, together
# with its direction and the clocks of its view arcs.
PREFIXES = ["px_in", "px_out", "hdr_in", "hdr_out", "rd", "wr", "bist", "cfg",
            "scan_in", "scan_out", "scan_en", "test_mode", "rst"]
CHECKS = {"setup": "max", "hold": "min"}
STATUSES = {"timed", "untimed", "no_leaf", "no_load", "unconnected"}
REASONS = {
    "untimed": "no clocked arrival or required time",
    "no_leaf": "no top-level cell or port on its net",
    "no_load": "feeds no cell inside the slice",
    "unconnected": "no net",
}
SLICE_PIN = re.compile(r"^(u_slice\d+)/(.+)$")


class NoResult(Exception):
    pass


def pin_class(name, direction, clocks):
    base = re.sub(r"\[\d+\]$", "", name)
    prefix = next((p for p in PREFIXES if base == p or base.startswith(p + "_")), base)
    return f"{prefix}* {direction} {'+'.join(clocks) or 'no arcs'}"


# SLICE VIEW
# Direction, clock flag and the clocks of the timing arcs of every pin of
# the slice's cell. Bus groups only wrap their bits.
def read_view(path):
    if not Path(path).is_file():
        raise NoResult(f"missing {path}")
    text = Path(path).read_text()
    start = re.search(r'^\s*cell\s*\(\s*"?fbc_slice"?\s*\)\s*\{', text, re.M)
    if not start:
        raise NoResult(f"no cell fbc_slice in {path}")
    pins = {}
    depth = 0
    current = None
    pin_depth = 0
    for line in text[start.end():].splitlines():
        header = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if header and current is None:
            current = header.group(1)
            pins[current] = {"direction": None, "clock": False, "clocks": set()}
            pin_depth = depth
        elif current is not None:
            field = re.match(r'\s*(direction|clock|related_pin)\s*:\s*"?([^";]+)"?\s*;', line)
            if field and field.group(1) == "direction":
                pins[current]["direction"] = field.group(2)
            elif field and field.group(1) == "clock":
                pins[current]["clock"] = field.group(2) == "true"
            elif field:
                pins[current]["clocks"].update(field.group(2).split())
        depth += line.count("{") - line.count("}")
        if current is not None and depth <= pin_depth:
            current = None
        if depth < 0:
            break
    if not pins:
        raise NoResult(f"no pins in cell fbc_slice of {path}")
    for name, pin in pins.items():
        if pin["direction"] not in ("input", "output"):
            raise NoResult(f"pin {name} of {path} has direction {pin['direction']}")
    return pins


# DUMPS
# One line a slice pin: name, direction, status, the setup and hold
# figures in ps ("-" where none), its clocks and the top-level end.
def read_dump(path):
    if not Path(path).is_file():
        raise NoResult(f"missing {path}")
    pins = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 7 or words[2] not in STATUSES or not SLICE_PIN.match(words[0]):
            raise NoResult(f"{path} line {number} not understood: {line!r}")
        name, direction, status, late, early = words[:5]
        try:
            figures = {"max": None if late == "-" else float(late),
                       "min": None if early == "-" else float(early)}
        except ValueError:
            raise NoResult(f"{path} line {number} not understood: {line!r}")
        if not all(math.isfinite(value) for value in figures.values() if value is not None):
            raise NoResult(f"{path} line {number} not understood: {line!r}")
        pins[name] = {"direction": direction, "status": status, "figures": figures}
    if not pins:
        raise NoResult(f"{path} is empty")
    if not any(pin["status"] == "timed" for pin in pins.values()):
        raise NoResult(f"{path} has no timed slice pin")
    return pins


# COMPARISON
# A difference is view minus flat. The view is optimistic where it gives
# the top more slack than flat timing does: an earlier setup arrival or a
# later hold arrival at an output, a later setup required time or an
# earlier hold required time at an input. The optimism is that difference
# with the sign that makes it positive.
def optimism_sign(direction, check):
    if direction == "output":
        return -1 if check == "setup" else 1
    return 1 if check == "setup" else -1


def compare(view, flat, liberty, check):
    minmax = CHECKS[check]
    classes = defaultdict(lambda: {"pins": 0, "optimistic": None, "pessimistic": None,
                                   "open": [], "one_sided": []})
    skipped = []
    for name in sorted(view):
        pin_name = SLICE_PIN.match(name).group(2)
        model = liberty.get(pin_name)
        if model is None:
            raise NoResult(f"{name} is not a pin of the slice's view")
        if model["clock"]:
            skipped.append(name)
            continue
        direction = model["direction"]
        if view[name]["direction"] != direction or flat[name]["direction"] != direction:
            raise NoResult(f"{name} is an {direction} in the view but not in both dumps")
        row = classes[pin_class(pin_name, direction, sorted(model["clocks"]))]
        view_value = view[name]["figures"][minmax]
        flat_value = flat[name]["figures"][minmax]
        if view_value is None and flat_value is None:
            reasons = sorted({view[name]["status"], flat[name]["status"]} - {"timed"}) or ["untimed"]
            row["open"].append((name, ", ".join(REASONS[reason] for reason in reasons)))
            continue
        if view_value is None or flat_value is None:
            row["one_sided"].append((name, "view" if view_value is None else "flat"))
            continue
        row["pins"] += 1
        difference = view_value - flat_value
        optimism = difference * optimism_sign(direction, check)
        side = "optimistic" if optimism > 0 else "pessimistic"
        if row[side] is None or abs(optimism) > abs(row[side][1]):
            row[side] = (difference, optimism, name)
    return classes, skipped


def verdict(row, tolerance):
    if any(model == "view" for _, model in row["one_sided"]):
        return "FAIL"
    if row["optimistic"] is not None and row["optimistic"][1] > tolerance:
        return "FAIL"
    return "PASS"


# REPORT
def cell(extreme):
    return ("-", "") if extreme is None else (f"{extreme[0]:+.1f}", extreme[2])


def table(corner, check, classes, tolerance):
    early, late = ("earlier", "later") if check == "setup" else ("later", "earlier")
    lines = [f"{corner} {check}, view minus flat in ps, of the arrival at the top's loads (outputs) "
             f"or the required time at the driver (inputs)",
             f"The view is optimistic where it is {early} at an output or {late} at an input, "
             f"by at most {tolerance:g} ps."]
    heading = (f"{'class':<34} {'pins':>5} {'optimistic':>10} {'at pin':<26} "
               f"{'pessimistic':>11} {'at pin':<26} {'unconstrained':>13} {'verdict':<7}")
    lines += [heading, "-" * len(heading)]
    for name in sorted(classes):
        row = classes[name]
        optimistic, optimistic_pin = cell(row["optimistic"])
        pessimistic, pessimistic_pin = cell(row["pessimistic"])
        opened = len(row["open"]) + len(row["one_sided"])
        lines.append(f"{name:<34} {row['pins']:>5} {optimistic:>10} {optimistic_pin:<26} "
                     f"{pessimistic:>11} {pessimistic_pin:<26} {opened:>13} {verdict(row, tolerance)}")
    return lines


def listing(check, classes):
    lines = []
    for name in sorted(classes):
        row = classes[name]
        for pin, reason in row["open"]:
            lines.append(f"{check} unconstrained {name}: {pin} ({reason})")
        for pin, model in row["one_sided"]:
            lines.append(f"{check} timed in one model only {name}: {pin} (none in {model})")
    return lines


def summary(corner, check, classes, tolerance):
    failed = [name for name in sorted(classes) if verdict(classes[name], tolerance) == "FAIL"]
    pins = sum(row["pins"] for row in classes.values())
    opened = sum(len(row["open"]) + len(row["one_sided"]) for row in classes.values())
    worst = max((row["optimistic"] for row in classes.values() if row["optimistic"]),
                key=lambda extreme: extreme[1], default=None)
    largest = "none optimistic" if worst is None else f"largest optimism {worst[1]:.1f} ps at {worst[2]}"
    if failed:
        return (f"VIEWPINS FAIL {corner} {check}: {len(failed)} of {len(classes)} classes over "
                f"{tolerance:g} ps optimistic or untimed in the view: {', '.join(failed)}")
    return (f"VIEWPINS PASS {corner} {check}: {len(classes)} classes, {pins} pins compared, "
            f"{opened} unconstrained, {largest} (at most {tolerance:g} ps)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True, help="dump of the top with the slice's view")
    parser.add_argument("--flat", required=True, help="dump of the flat top")
    parser.add_argument("--liberty", required=True, help="the slice's view that the view dump read")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        liberty = read_view(args.liberty)
        view = read_dump(args.view)
        flat = read_dump(args.flat)
        if set(view) != set(flat):
            missing = sorted(set(view) ^ set(flat))
            raise NoResult(f"the dumps differ in {len(missing)} slice pins, such as {missing[0]}")
        slices = defaultdict(set)
        for name in view:
            slice_name, pin_name = SLICE_PIN.match(name).groups()
            slices[slice_name].add(pin_name)
        for slice_name, pins in sorted(slices.items()):
            if pins != set(liberty):
                raise NoResult(f"{slice_name} has {len(pins)} pins in the dumps, the view {len(liberty)}")
        results = {check: compare(view, flat, liberty, check) for check in CHECKS}
    except NoResult as error:
        summaries = [f"VIEWPINS FAIL {args.corner} {check}: no result ({error})" for check in CHECKS]
        Path(args.report).write_text("\n".join(summaries) + "\n")
        print("\n".join(summaries))
        sys.exit(1)

    tables = []
    for check, (classes, _) in results.items():
        tables += table(args.corner, check, classes, args.tolerance) + [""]
    skipped = results["setup"][1]
    tables.append(f"clock pins skipped: {len(skipped)} ({', '.join(skipped)})")
    summaries = [summary(args.corner, check, classes, args.tolerance) for check, (classes, _) in results.items()]
    pins = [line for check, (classes, _) in results.items() for line in listing(check, classes)]
    Path(args.report).write_text("\n".join(tables + [""] + pins + [""] + summaries) + "\n")
    print("\n".join(tables + [""] + summaries))
    if any(line.startswith("VIEWPINS FAIL") for line in summaries):
        sys.exit(1)


if __name__ == "__main__":
    main()
