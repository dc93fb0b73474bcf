#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# CHOSEN PORTS
# A few ports of each interface, each with the clock that times it.
PORTS = [
    ("m_axi_awready", "clk_noc"),
    ("m_axi_arready", "clk_noc"),
    ("m_axi_rvalid", "clk_noc"),
    ("m_axi_rdata[0]", "clk_noc"),
    ("m_axi_awvalid", "clk_noc"),
    ("m_axi_awaddr[5]", "clk_noc"),
    ("m_axi_wdata[255]", "clk_noc"),
    ("m_axi_rready", "clk_noc"),
    ("s_axil_awvalid", "clk_cfg"),
    ("s_axil_wdata[0]", "clk_cfg"),
    ("s_axil_rready", "clk_cfg"),
    ("s_axil_rdata[31]", "clk_cfg"),
    ("s_axil_bvalid", "clk_cfg"),
    ("irq", "clk_cfg"),
    ("wb_tvalid", "clk_core"),
    ("wb_tdata[0]", "clk_core"),
    ("wb_tuser", "clk_core"),
    ("wb_tready", "clk_core"),
    ("so_tready", "clk_core"),
    ("so_tvalid", "clk_core"),
    ("so_tdata[255]", "clk_core"),
    ("so_tlast", "clk_core"),
    ("vdec_in_wvalid", "clk_vdec"),
    ("vdec_in_wdata[0]", "clk_vdec"),
    ("vdec_out_wready", "clk_vdec"),
    ("vdec_in_wready", "clk_vdec"),
    ("vdec_out_wvalid", "clk_vdec"),
    ("vdec_out_wdata[511]", "clk_vdec"),
]
CORNERS = ["SS", "TT", "FF"]
FIGURES = ["setup", "hold", "clock_to_out_max", "clock_to_out_min"]

PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:(\[\d+:\d+\])\s*)?(\w+)\s*;", re.M)


def fail_run(message):
    print(f"FAIL run: {message}")
    sys.exit(1)


# PORT LIST
def port_list(args):
    print(" ".join(f"{{{port}}} {clock}" for port, clock in PORTS))


# WRAPPER
# The Liberty model cannot be the top of a design, so one instance of it sits
# in a module with the same ports.
def wrapper(args):
    text = Path(args.netlist).read_text()
    start = re.search(r"^\s*module\s+fbc_top\s*\(", text, re.M)
    if not start:
        fail_run(f"no module fbc_top in {args.netlist}")
    end = text.index("endmodule", start.start())
    declarations = PORT_DECLARATION.findall(text[start.start():end])
    if not declarations:
        fail_run(f"no ports in {args.netlist}")
    names = [name for _, _, name in declarations]
    lines = [f"module fbc_top_wrapper ({', '.join(names)});"]
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines.append(f"  fbc_top u_block (\n    {connections});")
    lines.append("endmodule")
    Path(args.out).write_text("\n".join(lines) + "\n")


# COMPARISON
def read_figures(path):
    figures = {}
    if not Path(path).is_file():
        fail_run(f"missing {path}")
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[3] == "none":
            figures[(words[0], words[2])] = None
        elif len(words) == 4:
            figures[(words[0], words[2])] = float(words[3])
    return figures


def compare(args):
    rows = []
    failures = []
    for corner in args.corners:
        model = read_figures(Path(args.dir) / f"lib_{corner}.txt")
        flat = read_figures(Path(args.dir) / f"flat_{corner}.txt")
        for port, clock in PORTS:
            for figure in FIGURES:
                if (port, figure) not in flat and (port, figure) not in model:
                    continue
                model_value = model.get((port, figure))
                flat_value = flat.get((port, figure))
                if model_value is None or flat_value is None:
                    failures.append(f"{port} {figure} at {corner}: model {model_value}, flat {flat_value}")
                    rows.append((corner, port, clock, figure, model_value, flat_value, None))
                    continue
                difference = model_value - flat_value
                rows.append((corner, port, clock, figure, model_value, flat_value, difference))
                if abs(difference) > args.tolerance:
                    failures.append(f"{port} {figure} at {corner}: model {model_value:.1f} ps, "
                                    f"flat {flat_value:.1f} ps, {difference:+.1f} ps")

    def cell(value, sign=""):
        return "-" if value is None else f"{value:{sign}.1f}"

    lines = [f"{'corner':<6} {'port':<20} {'clock':<8} {'figure':<16} {'model_ps':>9} {'flat_ps':>9} {'diff_ps':>8}"]
    for corner, port, clock, figure, model_value, flat_value, difference in rows:
        lines.append(f"{corner:<6} {port:<20} {clock:<8} {figure:<16} {cell(model_value):>9} "
                     f"{cell(flat_value):>9} {cell(difference, '+'):>8}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    worst = max((abs(row[6]) for row in rows if row[6] is not None), default=None)
    if not rows:
        fail_run("no figures to compare")
    for failure in failures:
        print(f"FAIL views: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS views: {len(rows)} figures, largest difference {worst:.1f} ps (at most {args.tolerance} ps)")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("ports")
    command = commands.add_parser("wrapper")
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("compare")
    command.add_argument("--dir", required=True)
    command.add_argument("--corners", nargs="+", default=CORNERS)
    command.add_argument("--tolerance", type=float, required=True)
    command.add_argument("--report", required=True)
    args = parser.parse_args()
    {"ports": port_list, "wrapper": wrapper, "compare": compare}[args.command](args)


if __name__ == "__main__":
    main()
