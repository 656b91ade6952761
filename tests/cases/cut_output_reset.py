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
# A port may pass one reset gate. Its other input is the reset, so follow the input whose chain of buffers and
# inverters ends at the port's own flop.
def chain(net):
    steps = 0
    while net in drivers:
        cell, match, pins = drivers[net]
        if cell.startswith("SDFH"):
            return match, steps
        if not re.match(r"(BUF|HB|INV)", cell):
            return None, steps
        steps += cell.startswith("INV")
        net = pins["A"]
    return None, steps

if port not in drivers:
    sys.exit(f"{port} has no driver")
cell, match, pins = drivers[port]
inversions = 0
if re.match(r"(AND|OR|NAND|NOR)2", cell):
    found = []
    for pin in ("A", "B"):
        flop, steps = chain(pins[pin])
        if flop is not None and port in flop.group(2):
            found.append((flop, steps))
    if len(found) != 1:
        sys.exit(f"{port} is driven through {cell}, and not one of its inputs leads to the port's flop")
    match, steps = found[0]
    inversions = steps + bool(re.match(r"N(AND|OR)", cell))
else:
    match, inversions = chain(port)
    if match is None:
        sys.exit(f"{port} is driven through a cell that is neither a buffer nor a reset gate")
if inversions % 2 != 1:
    sys.exit(f"{port} is not the inverse of its flop's QN")

# The flop's D leaves its reset and next-state logic and takes the port itself, so the flop holds whatever it
# started with.
body = match.group(3)
cut = re.sub(r"\.D\([^()]*\)", f".D({port})", body, count=1)
text = text[:match.start(3)] + cut + text[match.end(3):]
open(target, "w").write(text)
print(f"{match.group(2)} now holds its state, seen at {port}")
