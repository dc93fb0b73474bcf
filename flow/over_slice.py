#!/usr/bin/env python3
"""The top's M7 wires over the slices, from the top's final DEF.

  over_slice.py count TOP_DEF --report FILE --nets FILE
      For each slice: the top's M7 wire length over it, its nets, and the
      pairs of wires of two nets that run side by side within the extraction
      rules' coupling reach on M7 (0.288 um edge to edge), with their parallel
      length. --nets writes each net's M7 length over the slices, one line
      'NET LENGTH_UM SLICES', for the bound in the crosstalk check. Nearly
      all of them are the through bus.

  over_slice.py context TOP_DEF SLICE_DEF SLICE --out FILE
      A copy of the slice's DEF with the top's M7 wires over instance SLICE
      added as nets of their own (ctx_ and the top's net name), in the
      slice's coordinates, so that an extraction of the slice sees them.

Each M7 wire is a path segment of the DEF's NETS section; patches (RECT)
and vias are left out, and a wire takes M7's default width.
"""
import argparse
import re
import sys
from collections import defaultdict

M7_WIDTH = 0.032
REACH = 0.288


def read_def(path):
    """Units, slice placements and the M7 segments of every net."""
    units = None
    slices = {}
    segments = defaultdict(list)
    size = None
    section = None
    net = None
    layer = None
    last = None
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                    continue
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if section == "components":
                match = re.match(r"\s*- (u_slice\d+) fbc_slice \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    slices[match.group(1)] = (int(match.group(2)), int(match.group(3)), match.group(4))
                continue
            if section != "nets":
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
                layer = None
                last = None
            for token in re.finditer(r"(ROUTED|NEW|FIXED|COVER)\s+(\w+)|\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|RECT|;", line):
                if token.group(1):
                    layer = token.group(2)
                    last = None
                elif token.group(0) in ("RECT", ";"):
                    last = None if token.group(0) == ";" else last
                    if token.group(0) == "RECT":
                        last = "rect"  # a patch: its points are not a path
                elif token.group(3) is not None:
                    if layer is None:
                        continue
                    if last == "rect":
                        last = None
                        continue
                    x = token.group(3)
                    y = token.group(4)
                    if last is None:
                        point = (int(x), int(y))
                    else:
                        point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                        if layer == "M7" and point != last:
                            segments[net].append((last, point))
                    last = point
    if units is None:
        sys.exit(f"{path}: no UNITS line")
    return units, slices, segments


def slice_size(slice_def):
    with open(slice_def) as handle:
        text = handle.read(200000)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    return units, int(die.group(3)) - int(die.group(1)), int(die.group(4)) - int(die.group(2))


def clip(segment, box):
    (x0, y0), (x1, y1) = segment
    bx0, by0, bx1, by1 = box
    if x0 == x1:
        if not bx0 <= x0 <= bx1:
            return None
        low, high = max(min(y0, y1), by0), min(max(y0, y1), by1)
        return ((x0, low), (x0, high)) if high > low else None
    if y0 == y1:
        if not by0 <= y0 <= by1:
            return None
        low, high = max(min(x0, x1), bx0), min(max(x0, x1), bx1)
        return ((low, y0), (high, y0)) if high > low else None
    return None


def count(args):
    units, slices, segments = read_def(args.top_def)
    width, height = args.slice_width, args.slice_height
    lines = []
    over = defaultdict(lambda: [0.0, set()])
    total_pairs = 0
    for name in sorted(slices, key=lambda n: int(n[len("u_slice"):])):
        x, y, orient = slices[name]
        box = (x, y, x + round(width * units), y + round(height * units))
        wires = []
        for net, parts in segments.items():
            for segment in parts:
                clipped = clip(segment, box)
                if clipped:
                    wires.append((net, clipped))
        length = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for _, (a, b) in wires) / units
        nets = {net for net, _ in wires}
        for net, (a, b) in wires:
            over[net][0] += (abs(b[0] - a[0]) + abs(b[1] - a[1])) / units
            over[net][1].add(name)
        # Vertical wires by x, horizontal by y: pairs within reach edge to edge.
        reach = round((REACH + M7_WIDTH) * units)
        pairs = 0
        parallel = 0.0
        pair_nets = set()
        for axis in (0, 1):
            lines_on = sorted(((a[axis], min(a[1 - axis], b[1 - axis]), max(a[1 - axis], b[1 - axis]), net)
                               for net, (a, b) in wires if a[axis] == b[axis]))
            for i, (position, low, high, net) in enumerate(lines_on):
                for other in lines_on[i + 1:]:
                    if other[0] - position > reach:
                        break
                    if other[3] == net:
                        continue
                    overlap = min(high, other[2]) - max(low, other[1])
                    if overlap > 0:
                        pairs += 1
                        parallel += overlap / units
                        pair_nets.add((net, other[3]))
        total_pairs += pairs
        lines.append(f"OVER SLICE {name} ({orient}): {len(nets)} nets, {length:.1f} um of M7, "
                     f"{pairs} wire pairs within {REACH} um ({len(pair_nets)} pairs of nets), {parallel:.1f} um side by side")
    lines.append(f"OVER SLICE all: {total_pairs} wire pairs within {REACH} um; {len(over)} nets cross slices on M7")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.nets, "w") as handle:
        for net in sorted(over):
            length, names = over[net]
            handle.write(f"{net} {length:.2f} {','.join(sorted(names))}\n")
    print("\n".join(lines))
    if not over:
        sys.exit("no M7 wire crosses a slice: the DEF was not read as expected")


def context(args):
    units, slices, segments = read_def(args.top_def)
    slice_units, width, height = slice_size(args.slice_def)
    if slice_units != units:
        sys.exit("the two DEFs have different units")
    if args.slice not in slices:
        sys.exit(f"{args.slice} is not in {args.top_def}")
    x, y, orient = slices[args.slice]
    box = (x, y, x + width, y + height)

    def local(point):
        px, py = point[0] - x, point[1] - y
        if orient in ("FS", "S"):
            py = height - py
        if orient in ("FN", "S"):
            px = width - px
        return px, py

    added = []
    for net, parts in sorted(segments.items()):
        pieces = [clip(segment, box) for segment in parts]
        pieces = [piece for piece in pieces if piece]
        if not pieces:
            continue
        routes = []
        for number, (a, b) in enumerate(pieces):
            (ax, ay), (bx, by) = local(a), local(b)
            keyword = "+ ROUTED" if number == 0 else "NEW"
            routes.append(f"      {keyword} M7 ( {ax} {ay} ) ( {bx} {by} )")
        added.append(f"    - ctx_{net}\n      ( PIN ctx_{net} )\n" + "\n".join(routes) + "\n      + USE SIGNAL ;")
    with open(args.slice_def) as handle:
        text = handle.read()
    # Each added net gets a pin at the start of its first wire, so that the
    # extraction takes it as a net of the design; nothing drives or reads it.
    pins = []
    for entry in added:
        name = entry.split("\n")[0].split()[-1]
        point = re.search(r"M7 \( (-?\d+) (-?\d+) \)", entry)
        pins.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n"
                    f"      + LAYER M7 ( -16 0 ) ( 16 32 )\n      + PLACED ( {point.group(1)} {point.group(2)} ) N ;")
    match = re.search(r"^PINS (\d+) ;", text, re.M)
    end = text.index("END PINS")
    if not match:
        sys.exit(f"{args.slice_def}: no PINS section")
    text = (text[:match.start()] + f"PINS {int(match.group(1)) + len(pins)} ;" + text[match.end():end]
            + "\n".join(pins) + "\n" + text[end:])
    match = re.search(r"^NETS (\d+) ;", text, re.M)
    end = text.index("END NETS")
    if not match or end < 0:
        sys.exit(f"{args.slice_def}: no NETS section")
    text = (text[:match.start()] + f"NETS {int(match.group(1)) + len(added)} ;" + text[match.end():end]
            + "\n".join(added) + "\n" + text[end:])
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"{args.slice} ({orient}): {len(added)} of the top's nets have M7 wires over it")
    if not added:
        sys.exit("no M7 wire over the slice")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("count")
    one.add_argument("top_def")
    one.add_argument("--report", required=True)
    one.add_argument("--nets", required=True)
    one.add_argument("--slice-width", type=float, default=156.384)
    one.add_argument("--slice-height", type=float, default=147.15)
    two = commands.add_parser("context")
    two.add_argument("top_def")
    two.add_argument("slice_def")
    two.add_argument("slice")
    two.add_argument("--out", required=True)
    args = parser.parse_args()
    {"count": count, "context": context}[args.command](args)


if __name__ == "__main__":
    main()
