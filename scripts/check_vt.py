#!/usr/bin/env python3

import re
import sys

USAGE = "usage: check_vt.py NETLIST [LIMIT_PCT]"
CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL|SRAM))\s+\S+\s*\(", re.M)


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(USAGE)
    limit = float(sys.argv[2]) if len(sys.argv) == 3 else 32.0
    counts = {}
    for match in CELL.finditer(open(sys.argv[1]).read()):
        counts[match.group(2)] = counts.get(match.group(2), 0) + 1
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"{sys.argv[1]}: no kit cells read")
    share = 100.0 * counts.get("SL", 0) / total
    print(f"{total} cells: " + ", ".join(f"{vt} {count}" for vt, count in sorted(counts.items())))
    if share > limit:
        print(f"FAIL SLVT share {share:.1f}% over {limit:.0f}%")
        sys.exit(1)
    print(f"PASS SLVT share {share:.1f}% within {limit:.0f}%")


if __name__ == "__main__":
    main()
