#!/usr/bin/env python3
import re
import sys

# Writes a copy of the slice's SDF in which the hundredth flop before
# scan_out[17] has a setup limit of 20 ns on its scan input, longer than the
# 10 ns shift period, so that every shift edge fails its timing check.
CHAIN = 17
FLOP = 100
LIMIT_PS = 20000

netlist, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(netlist).read()

statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
connection = re.compile(r"\.(\w+)\(([^()]*)\)")
drivers = {}
for match in statement.finditer(text):
    pins = dict((pin, net.strip()) for pin, net in connection.findall(match.group(3)))
    for output in ("Y", "QN"):
        if output in pins:
            drivers[pins[output]] = (match, pins)

net = f"scan_out[{CHAIN}]"
flops = 0
while True:
    if net not in drivers:
        sys.exit(f"chain {CHAIN} ends at {net} before flop {FLOP}")
    match, pins = drivers[net]
    if match.group(1).startswith("SDFH"):
        flops += 1
        if flops == FLOP:
            break
        net = pins["SI"]
    else:
        net = pins["A"]

name = match.group(2).strip().lstrip("\\")
escaped = re.sub(r"([.\[\]$])", r"\\\1", name)
delays = open(source).read()
start = delays.find(f"(INSTANCE {escaped})")
if start < 0:
    sys.exit(f"no SDF entry for {name}")
end = delays.find("(CELL", start)
entry = delays[start:end]
late, count = re.subn(r"(\(SETUP (?:\(COND \w+ )?\((?:pos|neg)edge SI\)\)? .*?) \([-0-9.:]+\)\)",
                      rf"\1 ({LIMIT_PS}::{LIMIT_PS}))", entry)
if count == 0:
    sys.exit(f"no setup check on the scan input of {name}")
with open(target, "w") as handle:
    handle.write(delays[:start] + late + delays[end:])
print(f"chain {CHAIN}: {name} has a {LIMIT_PS} ps setup limit on SI in {count} checks")
