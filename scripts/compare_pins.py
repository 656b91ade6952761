#!/usr/bin/env python3

import os
import re
import sys

USAGE = "usage: compare_pins.py BASE_DEF SHRINK_DEF"
SETTINGS = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow", "settings.tcl")
PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);", re.M | re.S)
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"{path}: no PINS section")
    pins = {}
    for match in PIN.finditer(section.group(1)):
        name, body = match.group(1), match.group(2)
        if "USE POWER" in body or "USE GROUND" in body:
            continue
        layer = LAYER.search(body)
        place = PLACE.search(body)
        if not layer or not place:
            sys.exit(f"{path}: pin {name} has no layer or placement")
        pins[name] = (layer.group(1), int(place.group(1)), int(place.group(2)), place.group(3),
                      tuple(int(v) for v in layer.groups()[1:]))
    if not pins:
        sys.exit(f"{path}: no signal pins read")
    return units, die, pins


def edge(die, pin):
    _, x, y, _, _ = pin
    distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distance, key=distance.get)


def bottom(pin):
    _, _, y, orient, box = pin
    if orient not in ("N", "S", "FN", "FS"):
        sys.exit(f"pin orientation {orient} not read")
    return y + min(box[1], box[3])


def shrink_fraction():
    match = re.search(r"^set shrink_fraction\s+([0-9.]+)", open(SETTINGS).read(), re.M)
    if not match:
        sys.exit(f"{SETTINGS}: no shrink_fraction")
    return float(match.group(1))


def main():
    if len(sys.argv) != 3:
        sys.exit(USAGE)
    units, base_die, base = read_pins(sys.argv[1])
    _, shrink_die, shrink = read_pins(sys.argv[2])
    failures = []

    # SAME PINS
    if set(base) != set(shrink):
        failures.append(f"pin sets differ: {sorted(set(base) ^ set(shrink))[:6]}")

    # NORTH, EAST AND WEST PINS KEEP THEIR POSITIONS
    kept = [name for name in base if edge(base_die, base[name]) != "south" and name in shrink]
    moved = [name for name in kept if base[name] != shrink[name]]
    if moved:
        failures.append(f"{len(moved)} north, east or west pins moved: {moved[:6]}")

    # SOUTH PINS KEEP ORDER AND X, AND MOVE UP WITH THE EDGE
    shift = shrink_die[1] - base_die[1]
    south = [name for name in base if edge(base_die, base[name]) == "south" and name in shrink]
    wrong = []
    for name in south:
        layer, x, y, orient, box = base[name]
        expected = (layer, x, y + shift, orient, box)
        if shrink[name] != expected or edge(shrink_die, shrink[name]) != "south":
            wrong.append(name)
    if wrong:
        failures.append(f"{len(wrong)} south pins off their x or the new edge: {wrong[:6]}")
    order_base = sorted(south, key=lambda name: base[name][1])
    order_shrink = sorted(south, key=lambda name: shrink[name][1])
    if order_base != order_shrink:
        failures.append("south pin order differs")

    # NO EAST OR WEST PIN IN THE BOTTOM STRIP
    # The strip is what the reduced outline gives up, and at least the specified share of the base die height.
    strip_top = base_die[1] + max(shift, shrink_fraction() * (base_die[3] - base_die[1]))
    for label, die, pins in (("base", base_die, base), ("reduced", shrink_die, shrink)):
        low = [name for name in pins if edge(die, pins[name]) in ("east", "west") and bottom(pins[name]) < strip_top]
        if low:
            failures.append(f"{len(low)} east or west pins of the {label} outline in the bottom strip "
                            f"below {strip_top / units:.3f} um: {low[:6]}")

    # OUTLINE
    if shift <= 0 or shrink_die[3] != base_die[3] or shrink_die[0] != base_die[0] or shrink_die[2] != base_die[2]:
        failures.append(f"reduced die {shrink_die} is not the base die {base_die} cut from the south")

    print(f"{len(kept)} north, east and west pins compared, {len(south)} south pins, "
          f"south edge moved up {shift / units:.3f} um, east and west pins above {strip_top / units:.3f} um")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("PASS kept pins")


if __name__ == "__main__":
    main()
