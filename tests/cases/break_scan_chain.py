#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 5 or sys.argv[3] not in ("cut", "swap"):
    sys.exit("usage: break_scan_chain.py NETLIST SCAN_CHAINS cut|swap BAD_NETLIST")
source, chains_file, mode, target = sys.argv[1:]

# STAGES ON THE CHAINS
stages = {}
with open(chains_file) as handle:
    next(handle)
    for line in handle:
        chain, _, position, instance = line.split()
        stages[(int(chain), int(position))] = instance.replace("\\", "")

text = open(source).read()


def si_match(instance):
    pattern = re.compile(r"(SDFH\w+\s+\\?%s\s*\(.*?\.SI\()([^)]*)(\))" % re.escape(instance), re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"{instance} not found")
    return match


# Cut: the middle stage of chain 2 takes its scan input from a tie-off.
# Swap: the middle stages of chains 3 and 5 trade scan inputs, so both chains change length.
if mode == "cut":
    match = si_match(stages[(2, 1000)])
    text = text[:match.start(2)] + "1'b0" + text[match.end(2):]
else:
    first, second = si_match(stages[(3, 1200)]), si_match(stages[(5, 1300)])
    for match, net in sorted([(first, second.group(2)), (second, first.group(2))], key=lambda item: -item[0].start(2)):
        text = text[:match.start(2)] + net + text[match.end(2):]
open(target, "w").write(text)
