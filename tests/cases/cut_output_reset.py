#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: cut_output_reset.py NETLIST PORT BAD_NETLIST")
source, port, target = sys.argv[1:]
text = open(source).read()

# DRIVERS BY NET
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
drivers = {}
for match in instance.finditer(text):
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
    for pin in ("Y", "QN"):
        if pin in pins:
            drivers[pins[pin]] = (match.group(1), match, pins)

# BACK FROM THE PORT TO ITS FLOP
net = port
inversions = 0
while True:
    if net not in drivers:
        sys.exit(f"{net} has no driver")
    cell, match, pins = drivers[net]
    if cell.startswith("SDFH"):
        break
    if not re.match(r"(BUF|HB|INV)", cell):
        sys.exit(f"{port} is driven through {cell}, not a buffer")
    inversions += cell.startswith("INV")
    net = pins["A"]
if inversions % 2 != 1:
    sys.exit(f"{port} is not the inverse of its flop's QN")

# The flop's D leaves its reset and next-state logic and takes the port itself, so the flop holds whatever it
# started with.
body = match.group(3)
cut = re.sub(r"\.D\([^()]*\)", f".D({port})", body, count=1)
text = text[:match.start(3)] + cut + text[match.end(3):]
open(target, "w").write(text)
print(f"{match.group(2)} now holds its state, seen at {port}")
