#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# CELL FAMILIES
VT_SUFFIX = re.compile(r"_ASAP7_75t_(?:R|L|SL)$")
SCAN_FLOPS = ("SDF",)
PLAIN_FLOPS = ("DFF", "DHL", "DLL")
CLOCK_GATES = ("ICG",)
CLOCK_BUFFERS = ("BUF", "HB", "INV", "CKINVDC")

# ALLOWED PLAIN FLOPS
# The kit's scan flops have no asynchronous reset, and a reset synchronizer
# must clear at once when its reset falls, so its two stages stay plain flops
# with an asynchronous reset. test_mode bypasses them in scan.
EXCEPTIONS = {
    "fbc_top": [
        ("u_link.u_*_rst.stage[12]$*", 8,
         "reset synchronizer stages, which clear asynchronously and which test_mode bypasses"),
    ],
    "fbc_slice": [],
}

# UNGATED FLOPS
# Synthesis names every register bit after its cell kind, which tells
# whether the RTL gave the register an enable. A flop on a clock root falls
# into the first class that it matches, and one that matches none fails.
SYNCHRONIZERS = ["*_sync.stage[12]", "*_sync_*.stage[12]", "*_rst.stage[12]"]
NARROW_BITS = 8
UNGATED_REASONS = {
    "synchronizer": "synchronizer stages sample on every edge by function",
    "every cycle": "the RTL loads the register on every cycle, with no enable to gate it by",
    "narrow enable": f"an enable register of fewer than {NARROW_BITS} bits, too narrow for a gate of its own",
    "wide enable": "an enable register that the RTL leaves on the clock root, a candidate for a gate",
}
CELL_KIND = re.compile(r"\$_(S?DFF[A-Z]*)_")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
PORT = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", re.S | re.M)
MODEL_OUTPUT = re.compile(r"^\s*output\s+([^;]+);", re.M)


def fail_run(message):
    print(f"FAIL run: {message}")
    sys.exit(1)


def family(cell, prefixes):
    return cell.startswith(prefixes)


# CELL OUTPUTS
def read_outputs(model_dir):
    outputs = {}
    files = sorted(Path(model_dir).glob("asap7sc7p5t_*.v"))
    if not files:
        fail_run(f"no cell models in {model_dir}")
    for path in files:
        for name, _, body in MODULE.findall(path.read_text()):
            pins = set()
            for group in MODEL_OUTPUT.findall(body):
                pins.update(pin.strip() for pin in group.split(","))
            outputs[VT_SUFFIX.sub("", name)] = pins
    return outputs


# NETLIST
def read_level(path, level, outputs):
    if not Path(path).is_file():
        fail_run(f"missing netlist {path}")
    text = Path(path).read_text()
    body = None
    for name, _, module_body in MODULE.findall(text):
        if name == level:
            body = module_body
    if body is None:
        fail_run(f"no module {level} in {path}")

    inputs = set()
    for high, low, name in PORT.findall(body):
        name = name.strip()
        if high:
            inputs.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
        inputs.add(name)

    drivers = {}
    instances = []
    for cell, name, pins_text in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.strip().lstrip("\\")
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(pins_text)}
        base = VT_SUFFIX.sub("", cell)
        instances.append((cell, base, name, pins))
        for pin in outputs.get(base, ()):
            if pin in pins:
                drivers[pins[pin]] = (base, name, pins)
    for target, source in ASSIGN.findall(body):
        drivers[target.strip()] = ("assign", "assign", {"A": source.strip()})
    if not instances:
        fail_run(f"no cells in {level} of {path}")
    return inputs, drivers, instances


# CLOCK SOURCE
# Follows a flop's clock back through the tree's buffers and inverters to a
# clock gate, a port or other logic.
def clock_source(net, inputs, drivers):
    for _ in range(200):
        if net in inputs:
            return ("port", net)
        if net not in drivers:
            return ("undriven", net)
        base, name, pins = drivers[net]
        if family(base, CLOCK_GATES):
            return ("gate", name)
        if base == "assign" or family(base, CLOCK_BUFFERS):
            net = pins.get("A", "")
            continue
        return ("logic", f"{name} ({base})")
    return ("loop", net)


# REGISTER PATH
# The register's name without the synthesis suffix and its bit index, so
# that the bits of one register form one group.
def register_path(name):
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"_reg$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def ungated_class(register, names, widths):
    if any(fnmatch.fnmatchcase(register, pattern) for pattern in SYNCHRONIZERS):
        return "synchronizer"
    kinds = set()
    for name in names:
        match = CELL_KIND.search(name)
        if not match:
            return None
        kinds.add(match.group(1))
    if not any(kind.endswith("E") for kind in kinds):
        return "every cycle"
    return "narrow enable" if widths[register] < NARROW_BITS else "wide enable"


def check_level(level, path, outputs, report):
    inputs, drivers, instances = read_level(path, level, outputs)
    failures = []
    flops = []
    gates = 0
    for cell, base, name, pins in instances:
        if family(base, CLOCK_GATES):
            gates += 1
        elif family(base, SCAN_FLOPS + PLAIN_FLOPS):
            if "CLK" not in pins:
                failures.append(("clock", f"{name} ({cell}) has no clock pin"))
                continue
            flops.append((cell, base, name, pins))
    if not flops:
        fail_run(f"no flops in {level} of {path}")

    # SCAN
    exceptions = EXCEPTIONS.get(level, [])
    matched = Counter()
    scan = 0
    for cell, base, name, pins in flops:
        if family(base, SCAN_FLOPS):
            scan += 1
            continue
        for pattern, _, _ in exceptions:
            if fnmatch.fnmatchcase(name, pattern):
                matched[pattern] += 1
                break
        else:
            failures.append(("plain flop", f"{name} ({cell}) is no scan flop and no allowed exception"))
    for pattern, count, _ in exceptions:
        if matched[pattern] != count:
            failures.append(("exception", f"{pattern} matches {matched[pattern]} plain flops, not {count}"))

    # CLOCK GATING
    sources = Counter()
    ungated = defaultdict(list)
    for cell, base, name, pins in flops:
        kind, source = clock_source(pins["CLK"], inputs, drivers)
        sources[kind] += 1
        if kind == "port":
            ungated[register_path(name)].append((name, source))
    for kind in ("undriven", "logic", "loop"):
        if sources[kind]:
            failures.append(("clock", f"{sources[kind]} flops have a clock from {kind}"))

    # UNGATED GROUPS
    widths = Counter(register_path(name) for _, _, name, _ in flops)
    groups = defaultdict(lambda: [0, set(), set()])
    for register, members in ungated.items():
        names = [name for name, _ in members]
        kind = ungated_class(register, names, widths)
        if kind is None:
            failures.append(("ungated", f"{register} ({len(members)} flops) is on a clock root and has no class"))
            continue
        unit = register.rsplit(".", 1)[0] if "." in register else "(top)"
        group = groups[(unit, kind)]
        group[0] += len(members)
        group[1].update(root for _, root in members)
        group[2].add(register.rsplit(".", 1)[-1])

    total = len(flops)
    gated = sources["gate"]
    plain = total - scan
    report.append(f"LEVEL {level} {path}")
    report.append(f"flops {total}, clock gates {gates}")
    report.append(f"scan flops {scan} of {total} ({100.0 * scan / total:.2f}%)")
    for pattern, count, why in exceptions:
        report.append(f"  not scan: {pattern}, {matched[pattern]} flops: {why}")
    report.append(f"gated flops {gated} of {total} ({100.0 * gated / total:.2f}%)")
    classes = Counter()
    for (unit, kind), (count, _, _) in groups.items():
        classes[kind] += count
    report.append(f"ungated flops {total - gated} in {len(groups)} groups")
    for kind, reason in UNGATED_REASONS.items():
        report.append(f"  {kind}: {classes[kind]} flops, {reason}")
    report.append("")
    report.append(f"  {'flops':>6}  {'class':<14} {'clock':<18} group and registers")
    for (unit, kind) in sorted(groups, key=lambda key: (-groups[key][0], key)):
        count, roots, registers = groups[(unit, kind)]
        report.append(f"  {count:>6}  {kind:<14} {','.join(sorted(roots)):<18} {unit}: "
                      + " ".join(sorted(registers)))
    report.append("")
    return [(f"{level} {item}", text) for item, text in failures], (total, scan, gated, plain, classes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--level", nargs=2, action="append", metavar=("MODULE", "NETLIST"), required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs = read_outputs(args.cells)
    report = []
    failures = []
    summary = []
    for level, path in args.level:
        level_failures, counts = check_level(level, path, outputs, report)
        failures += level_failures
        summary.append((level, counts))

    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(report) + "\n")
    for level, (total, scan, gated, plain, classes) in summary:
        print(f"{level}: {total} flops, scan {100.0 * scan / total:.2f}% ({plain} plain), "
              f"gated {100.0 * gated / total:.2f}%; ungated: "
              + ", ".join(f"{kind} {classes[kind]}" for kind in UNGATED_REASONS))
    for item, text in failures:
        print(f"FAIL {item}: {text}")
    if failures:
        sys.exit(1)
    print(f"PASS test shares, report in {args.report}")


if __name__ == "__main__":
    main()
