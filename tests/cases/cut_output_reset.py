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
# A port may pass one reset gate among its buffers. The gate's other input is the reset, so follow the input
# whose chain leads to the port's own flop. The flop is then fed from that input, ahead of the gate, because the
# gated port is 0 in reset and would clear it.
def chain(net, gates):
    start = net
    inversions = 0
    while net in drivers:
        cell, match, pins = drivers[net]
        if cell.startswith("SDFH"):
            return match, inversions, start, None
        if re.match(r"(BUF|HB|INV)", cell):
            inversions += cell.startswith("INV")
            net = pins["A"]
            continue
        if gates == 0 or not re.match(r"(AND|OR)2", cell):
            return None, 0, None, f"{port} is driven through {cell}, which is neither a buffer nor one AND or OR gate"
        found = []
        for pin in ("A", "B"):
            flop, steps, held, error = chain(pins[pin], gates - 1)
            if flop is not None and port in flop.group(2):
                found.append((flop, steps, held))
        if len(found) != 1:
            return None, 0, None, f"{port} is driven through {cell}, and not one of its inputs leads to the port's flop"
        return found[0][0], found[0][1], found[0][2], None
    return None, 0, None, f"{net} has no driver"

match, inversions, held, error = chain(port, 1)
if error:
    sys.exit(error)
if inversions % 2 != 1:
    sys.exit(f"{held} is not the inverse of its flop's QN")

# The flop's D leaves its reset and next-state logic and takes its own value, so the flop holds whatever it
# started with.
body = match.group(3)
cut = re.sub(r"\.D\([^()]*\)", f".D({held})", body, count=1)
text = text[:match.start(3)] + cut + text[match.end(3):]
open(target, "w").write(text)
print(f"{match.group(2)} now holds its state, fed from {held}, seen at {port}")
