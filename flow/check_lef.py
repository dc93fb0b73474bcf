#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# EXPECTED ABSTRACT
# Buses leave on M4 and M6 at the west and east edges and the through bus on
# M7 at the south and north edges. Supplies are M9 bump pads only, and the
# whole outline is blocked on M1 to M9, because M8 and M9 carry the block's
# own mesh.
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "south": {"M7"}, "north": {"M7"}}
SUPPLY_LAYERS = {"M9"}
BLOCKED_LAYERS = [f"M{index}" for index in range(1, 10)]
INTERFACES = ["m_axi_", "s_axil_", "irq", "wb_", "so_", "vdec_in_", "vdec_out_", "clk_", "rst_",
              "test_mode", "scan_en", "scan_in", "scan_out"]

PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)


def interface(pin):
    for prefix in INTERFACES:
        if pin.startswith(prefix):
            return prefix
    return "other"


# LEF
def read_lef(path):
    if not Path(path).is_file():
        print(f"FAIL run: missing {path}")
        sys.exit(1)
    macro = {"pins": {}, "obstructions": defaultdict(list), "size": None, "name": None}
    pin = None
    layer = None
    in_obstruction = False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro["name"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "use": "SIGNAL", "direction": None, "shapes": []}
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
            macro["pins"][pin["name"]] = pin
            pin = None
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if in_obstruction:
                macro["obstructions"][layer].append(box)
            elif pin is not None:
                pin["shapes"].append((layer, box))
    if macro["size"] is None or not macro["pins"]:
        print(f"FAIL run: no macro with pins in {path}")
        sys.exit(1)
    return macro


def edge_of(box, size):
    x0, y0, x1, y1 = box
    width, height = size
    edges = []
    if x0 <= 0.0:
        edges.append("west")
    if x1 >= width:
        edges.append("east")
    if y0 <= 0.0:
        edges.append("south")
    if y1 >= height:
        edges.append("north")
    return edges


def netlist_ports(path, module):
    text = Path(path).read_text()
    start = re.search(rf"^\s*module\s+{module}\s*\(", text, re.M)
    if not start:
        print(f"FAIL run: no module {module} in {path}")
        sys.exit(1)
    end = text.index("endmodule", start.start())
    ports = set()
    for _, high, low, name in PORT_DECLARATION.findall(text[start.start():end]):
        if high:
            ports.update(f"{name}[{bit}]" for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1))
        else:
            ports.add(name)
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    macro = read_lef(args.lef)
    size = macro["size"]
    failures = []
    report = [f"MACRO {macro['name']} {size[0]} x {size[1]} um, {len(macro['pins'])} pins", ""]

    # SIGNAL PINS
    table = Counter()
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            failures.append(("pins", f"{name} has no shape"))
            continue
        for layer, box in pin["shapes"]:
            edges = edge_of(box, size)
            if len(edges) != 1:
                failures.append(("pins", f"{name} on {layer} at {box} is not on exactly one edge"))
                continue
            if layer not in EDGE_LAYERS[edges[0]]:
                failures.append(("pins", f"{name} is on {layer} at the {edges[0]} edge"))
            table[(interface(name), edges[0], layer)] += 1
    report.append(f"{'interface':<12} {'edge':<6} {'layer':<6} pins")
    for (prefix, edge, layer), count in sorted(table.items()):
        report.append(f"{prefix:<12} {edge:<6} {layer:<6} {count}")
    report.append("")

    # PORTS
    ports = netlist_ports(args.netlist, macro["name"])
    lef_pins = set(macro["pins"])
    missing = sorted(ports - lef_pins - {"VDD", "VSS"})
    extra = sorted(lef_pins - ports - {"VDD", "VSS"})
    report.append(f"netlist ports {len(ports)}, LEF signal pins {sum(table.values())}")
    if missing:
        failures.append(("ports", f"{len(missing)} netlist ports have no pin, such as {missing[0]}"))
    if extra:
        failures.append(("ports", f"{len(extra)} pins are no netlist port, such as {extra[0]}"))

    # SUPPLIES
    for net in ("VDD", "VSS"):
        pin = macro["pins"].get(net)
        if pin is None or pin["use"] not in ("POWER", "GROUND"):
            failures.append(("supplies", f"no {net} supply pin"))
            continue
        layers = Counter(layer for layer, _ in pin["shapes"])
        report.append(f"{net}: {sum(layers.values())} pads on " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
        if set(layers) - SUPPLY_LAYERS:
            failures.append(("supplies", f"{net} has shapes on {', '.join(sorted(set(layers) - SUPPLY_LAYERS))}"))
    report.append("")

    # OBSTRUCTIONS
    outline = (0.0, 0.0, size[0], size[1])
    report.append("obstructions")
    for layer in sorted(macro["obstructions"], key=lambda name: (not name.startswith("M"), name)):
        boxes = macro["obstructions"][layer]
        full = any(box[0] <= outline[0] and box[1] <= outline[1] and box[2] >= outline[2] and box[3] >= outline[3]
                   for box in boxes)
        report.append(f"  {layer:<6} {len(boxes)} shapes, {'whole outline' if full else 'part of the outline'}")
    for layer in BLOCKED_LAYERS:
        boxes = macro["obstructions"].get(layer, [])
        if not any(box[0] <= 0 and box[1] <= 0 and box[2] >= size[0] and box[3] >= size[1] for box in boxes):
            failures.append(("obstructions", f"{layer} is not blocked over the whole outline"))

    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    for item, text in failures:
        print(f"FAIL {item}: {text}")
    if failures:
        sys.exit(1)
    print(f"PASS abstract {args.lef}")


if __name__ == "__main__":
    main()
