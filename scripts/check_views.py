#!/usr/bin/env python3
import argparse
import os
import re
import struct
import sys

PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(", re.M)
LEF_PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", re.M | re.S)
LIB_PIN = re.compile(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)')
LIB_TIMING = re.compile(r"\btiming\s*\(\s*\)\s*\{")
FAST_SHARE = 0.95                    # a fast corner's figure against the slow one's, at most


class ViewError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise ViewError("missing")
    if os.path.getsize(path) == 0:
        raise ViewError("empty")
    with open(path, errors="replace") as handle:
        return handle.read()


# DEF PINS
# Each pin's shapes in database units, moved by its placement and orientation.
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def def_pins(path):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS (\d+) ;\s*$(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise ViewError("no units, die area or PINS section")
    origin_x, origin_y = int(die.group(1)), int(die.group(2))
    pins = {}
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            raise ViewError(f"unread pin entry: {entry.strip()[:60]}")
        shapes = set()
        for port in entry.split("+ PORT")[1:] if "+ PORT" in entry else [entry]:
            rects = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not rects or not place or re.search(r"\+ (POLYGON|VIA)\b", port):
                raise ViewError(f"pin {name.group(1)}: shapes not read")
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *corners in rects:
                x1, y1 = ORIENT[orient](int(corners[0]), int(corners[1]))
                x2, y2 = ORIENT[orient](int(corners[2]), int(corners[3]))
                shapes.add((layer, min(x1, x2) + x - origin_x, min(y1, y2) + y - origin_y,
                            max(x1, x2) + x - origin_x, max(y1, y2) + y - origin_y))
        pins[name.group(1).replace("\\", "")] = shapes
    if len(pins) != int(section.group(1)):
        raise ViewError(f"{len(pins)} pins read of {section.group(1)}")
    return int(units.group(1)), pins


# LEF
def check_lef(path, top, def_file):
    text = read_text(path)
    if not re.search(rf"^MACRO {re.escape(top)}\s*$", text, re.M):
        raise ViewError(f"no MACRO {top}")
    if not re.search(rf"^END {re.escape(top)}\s*\nEND LIBRARY\s*\Z", text, re.M):
        raise ViewError(f"does not end with END {top} and END LIBRARY")
    if not re.search(r"^\s*OBS\s*$", text, re.M):
        raise ViewError("no obstructions")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", text, re.M)
    units, expected = def_pins(def_file)
    shift = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    pins = {}
    for name, body in LEF_PIN.findall(text):
        shapes = set()
        for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", body, re.M | re.S):
            layer = None
            for line in port.strip().splitlines():
                words = line.replace(";", " ").split()
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer and len(words) == 5:
                    x1, y1, x2, y2 = (float(value) for value in words[1:])
                    shapes.add((layer, round((x1 + shift[0]) * units), round((y1 + shift[1]) * units),
                                round((x2 + shift[0]) * units), round((y2 + shift[1]) * units)))
                else:
                    raise ViewError(f"pin {name}: unread line {line.strip()}")
        pins[name] = shapes
    missing = sorted(set(expected) - set(pins))
    extra = sorted(set(pins) - set(expected))
    moved = sorted(name for name in set(pins) & set(expected) if pins[name] != expected[name])
    if missing or extra or moved:
        raise ViewError(f"pins differ from the DEF: {len(missing)} missing {missing[:3]}, "
                        f"{len(extra)} extra {extra[:3]}, {len(moved)} with other shapes {moved[:3]}")
    return pins, f"{len(pins)} pins with the DEF's shapes, obstructions"


# LIBERTY
def liberty_groups(text, name):
    # Argument and body of every group NAME (ARGUMENT) { ... }, found by matching braces.
    for match in re.finditer(rf'\b{name}\s*\(\s*"?([^")]*?)"?\s*\)\s*\{{', text):
        depth, index = 1, match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        yield match.group(1), text[match.end():index - 1]


def first_values(group, table):
    return [float(value) for value in re.findall(rf'\b{table}\s*\([^)]*\)\s*\{{\s*values\s*\(\s*"\s*([-+.\deE]+)', group)]


# The latest clock-to-output over the output pins, each table read at its first slew and load. The groups
# with an sdf_cond hold the early times and are passed over.
def clock_to_output(text):
    values = []
    for _, group in liberty_groups(text, "timing"):
        if re.search(r"timing_type\s*:\s*rising_edge", group) and "sdf_cond" not in group:
            values += first_values(group, "cell_rise") + first_values(group, "cell_fall")
    return max(values) if values else None


def minimum_periods(text):
    periods = {}
    for name, body in liberty_groups(text, "pin"):
        if re.search(r"^\s*clock\s*:\s*true\s*;", body, re.M):
            for _, group in liberty_groups(body, "timing"):
                if re.search(r"timing_type\s*:\s*minimum_period", group):
                    periods[name] = max(first_values(group, "rise_constraint") + first_values(group, "fall_constraint"))
    return periods


def check_liberty(path, top, lef_pins):
    text = read_text(path)
    depth = 0
    for character in text:
        depth += {"{": 1, "}": -1}.get(character, 0)
        if depth < 0:
            break
    if depth != 0 or not text.rstrip().endswith("}"):
        raise ViewError("braces do not close")
    if not re.search(rf'\bcell\s*\(\s*"?{re.escape(top)}"?\s*\)', text):
        raise ViewError(f"no cell {top}")
    pins = set(LIB_PIN.findall(text))
    signals = {name for name in lef_pins if name not in ("VDD", "VSS")}
    if pins != signals:
        raise ViewError(f"pins differ from the LEF: {sorted(signals - pins)[:3]} missing, {sorted(pins - signals)[:3]} extra")
    arcs = len(list(LIB_TIMING.finditer(text)))
    latest = clock_to_output(text)
    if latest is None:
        raise ViewError("no clock-to-output arc")
    periods = minimum_periods(text)
    if not periods:
        raise ViewError("no minimum period on a clock pin")
    listed = ", ".join(f"{name} {period:.1f}" for name, period in sorted(periods.items()))
    return (latest, periods), f"{len(pins)} pins, {arcs} timing groups, latest clock-to-output {latest:.1f}, " \
        f"minimum period {listed}"


# SPEF
def check_spef(path, top):
    text = read_text(path)
    if not re.search(rf'^\*DESIGN\s+"{re.escape(top)}"', text, re.M):
        raise ViewError(f"no *DESIGN {top}")
    nets = len(re.findall(r"^\*D_NET\s", text, re.M))
    ends = len(re.findall(r"^\*END\s*$", text, re.M))
    if nets == 0 or nets != ends:
        raise ViewError(f"{nets} nets and {ends} ends")
    return f"{nets} nets"


# NETLIST
def check_netlist(path, top):
    text = read_text(path)
    if not re.search(rf"^\s*module\s+{re.escape(top)}\s*\(", text, re.M):
        raise ViewError(f"no module {top}")
    if not text.rstrip().endswith("endmodule"):
        raise ViewError("does not end with endmodule")
    physical = PHYSICAL.findall(text)
    if physical:
        raise ViewError(f"{len(physical)} physical cells such as {physical[0]}")
    modules = len(re.findall(r"^\s*module\s", text, re.M))
    return f"{modules} module{'s' if modules > 1 else ''}, no physical cells"


# GDS
def check_gds(path, top):
    if not os.path.isfile(path):
        raise ViewError("missing")
    if os.path.getsize(path) == 0:
        raise ViewError("empty")
    names = set()
    last = None
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack_from(">HH", data, offset)
        if length < 4:
            break
        if record == 0x0606:
            names.add(data[offset + 4:offset + length].rstrip(b"\0").decode(errors="replace"))
        last = record
        offset += length
        if record == 0x0400:
            break
    if last != 0x0400:
        raise ViewError("no ENDLIB record")
    if top not in names:
        raise ViewError(f"no structure {top}")
    return f"{len(names)} structures"


# SDC
def check_sdc(path):
    text = read_text(path)
    clocks = re.findall(r"^\s*create_clock\b", text, re.M)
    if not clocks:
        raise ViewError("no create_clock")
    return f"{len(clocks)} clocks"


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views of a block.")
    parser.add_argument("views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--corners", required=True, help="slow corner first, for example 'ss ff'")
    parser.add_argument("--modes", required=True)
    args = parser.parse_args()
    top, folder = args.top, args.views
    failed = False

    def run(name, check, *check_args):
        nonlocal failed
        try:
            result = check(os.path.join(folder, name), *check_args)
        except (ViewError, OSError, ValueError) as error:
            print(f"FAIL {name}: {error}")
            failed = True
            return None
        note = result[-1] if isinstance(result, tuple) else result
        print(f"PASS {name}: {note}")
        return result

    run(f"{top}.gds", check_gds, top)
    lef = run(f"{top}.lef", check_lef, top, args.def_file)
    run(f"{top}.v", check_netlist, top)
    latest = {}
    for corner in args.corners.split():
        if lef:
            result = run(f"{top}_{corner}.lib", check_liberty, top, lef[0])
            if result:
                latest[corner] = result[0]
        else:
            print(f"FAIL {top}_{corner}.lib: pins not compared, since the LEF failed")
            failed = True
        run(f"{top}_{corner}.spef", check_spef, top)
    for mode in args.modes.split():
        run(f"{top}_{mode}.sdc", check_sdc)

    # A model written with several corners loaded can carry the slow corner's figures into the fast one.
    corners = args.corners.split()
    for slow, fast in zip(corners, corners[1:]):
        if slow not in latest or fast not in latest:
            continue
        figures = [("latest clock-to-output", latest[slow][0], latest[fast][0])]
        for clock in sorted(set(latest[slow][1]) | set(latest[fast][1])):
            figures.append((f"{clock} minimum period", latest[slow][1].get(clock), latest[fast][1].get(clock)))
        for label, slow_value, fast_value in figures:
            if slow_value is not None and fast_value is not None and fast_value < FAST_SHARE * slow_value:
                print(f"PASS corners: {label} {fast_value:.1f} at {fast} against {slow_value:.1f} at {slow}")
            else:
                print(f"FAIL corners: {label} {fast_value} at {fast}, not {FAST_SHARE:.0%} of {slow_value} at {slow} or less")
                failed = True
    if failed:
        sys.exit(1)
    print(f"PASS views of {top} in {folder}")


if __name__ == "__main__":
    main()
