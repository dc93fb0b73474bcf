#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# CROSSING ENDPOINTS
# The first stage of every synchronizer samples at any phase, and the staging
# memory's write port takes address and data that clk_core holds until a
# synchronized strobe. The constraints time neither, so their timing checks
# are left out of the SDF too. Each entry is an instance pattern and the
# clock pin of the checks that go, or None for all of them.
EXCLUDED = [
    ("*sync*.stage1*", None),
    ("*_rst.stage1*", None),
    ("*u_staging.u_macro", "wclk"),
]

# PORT ARRIVALS
# The testbenches drive the top's inputs at the clock edge on the pin, where
# the SoC launches them from registers that its tree balances against the
# block's. Each functional input therefore arrives later by the mean clock
# arrival at the block's registers of its clock, from which the port budgets
# count. Scan, test, reset and clock pins keep their own timing.
PORT_CLOCKS = [
    ("s_axil_", "clk_cfg"),
    ("m_axi_", "clk_noc"),
    ("wb_", "clk_core"),
    ("so_", "clk_core"),
    ("vdec_", "clk_vdec"),
]

INSTANCE = re.compile(r"^\s*\(INSTANCE\s*(.*?)\)\s*$")
PORT_WIRE = re.compile(r"^(\s*\(INTERCONNECT\s+)([A-Za-z_][\w\[\]]*)(\s+\S+\s+)(.*)$")
TRIPLE = re.compile(r"\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)")


def excluded(name):
    for pattern, clock in EXCLUDED:
        if fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(name, "*." + pattern):
            return True, clock
    return False, None


def read_arrivals(path):
    arrivals = {}
    for line in open(path):
        clock, value = line.split()
        arrivals[clock] = float(value)
    return arrivals


def port_clock(port):
    for prefix, clock in PORT_CLOCKS:
        if port.startswith(prefix):
            return clock
    return None


def later(match, delay):
    values = [f"{float(value) + delay:.4f}" if value else "" for value in match.groups()]
    return "(" + ":".join(values) + ")"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--arrivals", required=True, help="mean clock arrival by clock, in ps")
    args = parser.parse_args()

    arrivals = read_arrivals(args.arrivals)
    instances = 0
    checks = 0
    ports = 0
    skip, clock = False, None
    block = None
    in_top = True
    with open(args.source) as reader, open(args.target, "w") as writer:
        for line in reader:
            match = INSTANCE.match(line)
            if match:
                in_top = match.group(1) == ""
                skip, clock = excluded(match.group(1).replace("\\", ""))
                instances += skip
            wire = PORT_WIRE.match(line) if in_top else None
            if wire and port_clock(wire.group(2)) in arrivals:
                delay = arrivals[port_clock(wire.group(2))]
                line = wire.group(1) + wire.group(2) + wire.group(3) \
                    + TRIPLE.sub(lambda triple: later(triple, delay), wire.group(4)) + "\n"
                ports += 1
            if block is None and skip and line.strip() == "(TIMINGCHECK":
                block = [line]
                continue
            if block is None:
                writer.write(line)
                continue

            # A block whose checks all go is left out whole.
            if line.strip() == ")":
                if len(block) > 1:
                    writer.writelines(block + [line])
                block = None
            elif clock is None or re.search(rf"edge {clock}\)", line):
                checks += 1
            else:
                block.append(line)
    if instances == 0:
        print(f"FAIL run: no crossing endpoint in {args.source}")
        sys.exit(1)
    print(f"SDF for the benches: {checks} timing checks left out on {instances} instances, "
          f"{ports} input wires later by their clock's mean arrival")


if __name__ == "__main__":
    main()
