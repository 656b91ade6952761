#!/usr/bin/env python3

import math
import os
import re
import sys
import tomllib
from collections import defaultdict

USAGE = "usage: check_floorplan.py BUILD_DIR base|shrink [PLACED_DEF]"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ORIENT = {  # DEF orientation: transform of a master's vector
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
SIDE = {(-1, 0): "west", (1, 0): "east", (0, -1): "south", (0, 1): "north"}


def settings(path):
    text = open(path).read()
    values = {}
    for match in re.finditer(r"^set (\w+) ", text, re.M):
        rest = text[match.end():]
        if rest.startswith("{"):
            depth = 0
            for index, char in enumerate(rest):
                depth += {"{": 1, "}": -1}.get(char, 0)
                if depth == 0:
                    values[match.group(1)] = rest[1:index]
                    break
        else:
            values[match.group(1)] = rest.split("\n")[0].split(";#")[0].strip()
    return values


def read_lef(paths):
    macros = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"block": False, "size": (0, 0), "pins": {}, "face": None}
            elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                macros[name]["block"] = True
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = "INPUT"
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                del macros[name]["pins"][pin]
                pin = None
            elif name and pin and words[0] == "RECT" and macros[name]["face"] is None:
                width, height = macros[name]["size"]
                x0, y0, x1, y1 = map(float, words[1:5])
                face = (-1, 0) if x0 == 0 else (1, 0) if x1 == width else (0, -1) if y0 == 0 else (0, 1)
                macros[name]["face"] = face
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def statements(lines):
    words = []
    for line in lines:
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "die": None}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
                body = []
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(design, section, body)
                section = None
            elif section:
                body.append(line)
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                design["die"] = numbers
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design["rows"].append((x, y, x + count * step))
            elif words[0] == "UNITS":
                design["dbu"] = int(words[3])
    return design


def parse_section(design, section, body):
    for words in statements(body):
        if words[0] != "-":
            continue
        if section == "COMPONENTS":
            item = {"master": words[2], "place": None, "orient": "N", "halo": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    item["place"] = (int(words[index + 2]), int(words[index + 3]))
                    item["orient"] = words[index + 5]
                    item["status"] = word
                elif word == "HALO":
                    item["halo"] = [int(value) for value in words[index + 1:index + 5]]
            design["components"][words[1]] = item
        elif section == "PINS":
            item = {"net": words[4], "layer": None, "box": None, "place": None}
            for index, word in enumerate(words):
                if word == "LAYER":
                    item["layer"] = words[index + 1]
                    item["box"] = [int(words[index + 3]), int(words[index + 4]), int(words[index + 7]), int(words[index + 8])]
                elif word in ("PLACED", "FIXED"):
                    item["place"] = (int(words[index + 2]), int(words[index + 3]))
            design["pins"][words[1]] = item
        else:
            members = []
            index = 2
            while index < len(words) and words[index] == "(":
                members.append((words[index + 1], words[index + 2]))
                index += 4
            design["nets"][words[1]] = members


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, name, detail):
        print(f"{'PASS' if condition else 'FAIL'} {name}: {detail}")
        if not condition:
            self.failures += 1


def main():
    if len(sys.argv) not in (3, 4) or sys.argv[2] not in ("base", "shrink"):
        print(USAGE)
        return 2
    build, outline = sys.argv[1], sys.argv[2]
    placed = sys.argv[3] if len(sys.argv) == 4 else None
    if placed is None:
        for stage in ("7_place.def", "6_scan_stitch.def"):
            if os.path.exists(os.path.join(build, stage)):
                placed = os.path.join(build, stage)
                break
    floorplan = os.path.join(build, "3_scan_swap.def")
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"), "platforms", "asap7", "lef")
    needed = [placed, floorplan, lef_dir, os.path.join(build, "scan_chains.txt")]
    missing = [path for path in needed if path is None or not os.path.exists(path)]
    if missing:
        print(f"FAIL inputs: missing {missing}")
        return 2

    config = settings(os.path.join(ROOT, "flow", "settings.tcl"))
    lef = read_lef([os.path.join(lef_dir, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram7_2048x39.lef", "fakeram_256x64.lef", "fakeregfile_128x64.lef")])
    design = read_def(placed)
    dbu = design["dbu"]
    check = Check()

    # UTILIZATION
    # Counted on the netlist as it enters placement: cells without taps over the core less the macros.
    entry = read_def(floorplan)
    core = (min(r[0] for r in entry["rows"]), min(r[1] for r in entry["rows"]),
            max(r[2] for r in entry["rows"]), max(r[1] for r in entry["rows"]) + round(float(config["row_height"]) * dbu))
    cells = macros = 0.0
    for item in entry["components"].values():
        width, height = lef[item["master"]]["size"]
        if lef[item["master"]]["block"]:
            macros += width * height
        elif item["master"] != config["tap_master"]:
            cells += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    utilization = cells / (core_area - macros)
    limit = float(config["utilization_limit"])
    if outline == "base":
        check.expect(utilization <= limit, "utilization", f"{100 * utilization:.2f}%, at most {100 * limit:.0f}%")
    else:
        base_area = (core[2] - core[0]) * (core[3] - round(float(config["die_margin"]) * dbu)) / dbu / dbu
        base = cells / (base_area - macros)
        check.expect(base < utilization, "utilization",
                     f"{100 * utilization:.2f}% in the reduced outline, {100 * base:.2f}% in the base")

    # OUTLINE
    # Both outlines keep the base die's frame, which starts at y = 0, so the reduced die starts at the top of the
    # strip that it gives up. The aspect ratio is the base core's, and the area goal holds for both dies.
    die = design["die"]
    strip = float(config["shrink_fraction"]) * die[3]
    if outline == "shrink":
        check.expect(die[1] >= strip - 1, "outline", f"die starts {die[1] / dbu:.3f} um up, strip needs {strip / dbu:.3f} um")
    else:
        check.expect(die[1] == 0, "outline", f"base die starts at y = {die[1] / dbu:.3f} um")
    with open(os.path.join(ROOT, "signoff", "dps_slice.limits.toml"), "rb") as handle:
        goals = [goal for goal in tomllib.load(handle).get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1 or "max" not in goals[0]:
        print("FAIL inputs: no single die_area_um2 goal with a max in signoff/dps_slice.limits.toml")
        return 2
    goal = float(goals[0]["max"])
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / dbu / dbu
    check.expect(die_area <= goal, "die area", f"{die_area:.1f} um2, goal at most {goal:.0f} um2")
    margins = 2 * round(float(config["die_margin"]) * dbu)
    aspect = (die[2] - die[0] - margins) / (die[3] - margins)
    low, high = (float(value) for value in config["core_aspect_range"].split())
    check.expect(low <= aspect <= high, "aspect", f"base core {(die[2] - die[0] - margins) / dbu:.3f} x "
                 f"{(die[3] - margins) / dbu:.3f} um, {aspect:.3f}:1, range {low}:1 to {high}:1")

    # MACROS, HALOS AND BANDS
    row_height = float(config["row_height"])
    map_depth = lef[config["map_master"]]["size"][0]
    bank_height = lef[config["bank_master"]]["size"][1]
    north_band = round((math.ceil(map_depth / row_height - 1e-9) * row_height + float(config["map_halo"])) * dbu)
    south_band = round(math.ceil(bank_height / row_height - 1e-9) * row_height * dbu)
    keep_outs = []
    pool_row = []
    maps = []
    halo_faults = []
    band_faults = []
    for name, item in design["components"].items():
        master = lef[item["master"]]
        if not master["block"]:
            continue
        x, y = item["place"]
        width, height = master["size"]
        width, height = round(width * dbu), round(height * dbu)
        if item["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        face = SIDE[ORIENT[item["orient"]](*master["face"])]
        halo = item["halo"] or [0, 0, 0, 0]
        sides = [side for side, value in zip(("west", "south", "east", "north"), halo) if value > 0]
        if sides != [face] or item.get("status") not in ("FIXED", "FIRM", "COVER"):
            halo_faults.append(f"{name} pins {face} halo {sides} {item.get('status')}")
        box = (x - halo[0], y - halo[1], x + width + halo[2], y + height + halo[3])
        keep_outs.append(box)
        if item["master"] == config["map_master"]:
            low, high = core[3] - north_band, core[3]
            maps.append((x, item["orient"], face, name))
        else:
            low, high = core[1], core[1] + south_band
            pool_row.append((x, item["orient"], face, name))
        if not (low <= box[1] and box[3] <= high and core[0] <= box[0] and box[2] <= core[2]):
            band_faults.append(name)
    check.expect(len(keep_outs) == 20 and not halo_faults, "halos",
                 f"{len(keep_outs)} fixed macros, halo on the pin face alone {halo_faults[:3]}")
    check.expect(not band_faults, "bands", f"{len(band_faults)} macros or halos outside their band {band_faults[:3]}")

    maps.sort()
    check.expect([orient for _, orient, _, _ in maps] == ["W", "FW"] and all(face == "south" for _, _, face, _ in maps),
                 "maps", "west map turned R90 and east map mirrored, both pin rows facing south")
    pool_row.sort()
    pairs = [pool_row[index:index + 2] for index in range(0, len(pool_row), 2)]
    mirrored = len(pool_row) == 18 and all(
        west[1] == "S" and east[1] == "FS" and west[2] == "east" and east[2] == "west" for west, east in pairs)
    check.expect(mirrored, "pool row", f"{len(pairs)} mirrored pairs with pins facing their channel")

    # Rows and cells stay out of every halo.
    intruders = [row for row in design["rows"] for box in keep_outs
                 if row[0] < box[2] and row[2] > box[0] and row[1] < box[3] and row[1] + round(row_height * dbu) > box[1]]
    for name, item in design["components"].items():
        master = lef[item["master"]]
        if master["block"] or item["place"] is None:
            continue
        x, y = item["place"]
        right = x + round(master["size"][0] * dbu)
        top = y + round(master["size"][1] * dbu)
        if any(x < box[2] and right > box[0] and y < box[3] and top > box[1] for box in keep_outs):
            intruders.append(name)
    check.expect(not intruders, "keep-outs", f"{len(intruders)} rows or cells inside a macro or halo")

    # MIDDLE BAND
    # Cells by the band of their centre, over the band's rows less its taps, as the placement report counts them.
    middle = (core[1] + south_band, core[3] - north_band)
    row_area = sum((row[2] - row[0]) * round(row_height * dbu) for row in design["rows"]
                   if middle[0] <= row[1] + round(row_height * dbu) / 2 < middle[1])
    middle_cells = 0
    for name, item in design["components"].items():
        master = lef[item["master"]]
        if master["block"] or item["place"] is None:
            continue
        width, height = (round(value * dbu) for value in master["size"])
        if not middle[0] <= item["place"][1] + height / 2 < middle[1]:
            continue
        if item["master"] == config["tap_master"]:
            row_area -= width * height
        else:
            middle_cells += width * height
    density = middle_cells / row_area
    middle_limit = float(config["middle_band_limit"])
    check.expect(density <= middle_limit, "middle band",
                 f"{100 * density:.1f}% of its rows, at most {100 * middle_limit:.0f}%")

    # PINS
    edges = {}
    for edge in ("north", "south", "east", "west"):
        for pattern in config[f"pins_{edge}"].split():
            edges[pattern] = edge
    wrong = []
    low_pins = []
    for name, pin in design["pins"].items():
        if pin["box"] is None or name in ("VDD", "VSS"):
            continue
        x, y = pin["place"]
        box = (x + pin["box"][0], y + pin["box"][1], x + pin["box"][2], y + pin["box"][3])
        side = ("west" if box[0] <= die[0] else "east" if box[2] >= die[2] else
                "south" if box[1] <= die[1] else "north" if box[3] >= die[3] else "inside")
        wanted = [edge for pattern, edge in edges.items() if re.fullmatch(pattern.replace("*", ".*"), name)]
        if not wanted or side != wanted[0]:
            wrong.append(f"{name} on {side}")
        if side != "south" and box[1] < strip:
            low_pins.append(name)
    check.expect(not wrong, "pin sides", f"{len(wrong)} pins off their edge {wrong[:4]}")
    check.expect(not low_pins, "bottom strip", f"{len(low_pins)} north, east or west pins in the bottom "
                 f"{100 * float(config['shrink_fraction']):.0f}% {low_pins[:4]}")

    # SCAN CHAINS
    members = design["nets"]
    net_of = {}
    for net, pins in members.items():
        for member in pins:
            net_of[member] = net

    def master_of(inst):
        return lef[design["components"][inst]["master"]]

    def driver(net):
        for inst, pin in members.get(net, []):
            if inst == "PIN":
                if design["pins"][pin]["net"] == net:
                    return inst, pin
            elif master_of(inst)["pins"].get(pin) == "OUTPUT":
                return inst, pin
        return None

    def source(net):
        # The port behind a net through clock gates, buffers and inverter pairs; an odd count of inverters is none.
        inverted = False
        for _ in range(64):
            found = driver(net)
            if found is None or found[0] == "PIN":
                return found[1] if found and not inverted else None
            inst = found[0]
            master = design["components"][inst]["master"]
            if master.startswith("ICG"):
                net = net_of.get((inst, "CLK"))
            elif re.match(r"(BUF|HB)", master):
                net = net_of.get((inst, "A"))
            elif re.match(r"(CK)?INV", master):
                net = net_of.get((inst, "A"))
                inverted = not inverted
            else:
                return None
        return None

    chain_count = int(config["scan_chains"])
    clocks = config["scan_chain_clocks"].split()
    sync = re.compile(config["sync_pattern"])
    flops = {name for name, item in design["components"].items() if item["master"].startswith("SDFH")}
    seen = set()
    def reached(net, end):
        # SI pins and the scan_out port behind net, through any buffers and inverter pairs that repair put in
        found, at_end, pending = [], False, [net]
        while pending:
            net = pending.pop()
            for inst, pin in members.get(net, []):
                if inst == "PIN":
                    at_end = at_end or pin == end
                elif pin == "SI" and inst in flops:
                    found.append(inst)
                elif pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", design["components"][inst]["master"]):
                    pending.append(net_of.get((inst, "Y")))
        return found, at_end

    lengths = defaultdict(list)
    traced = {}
    for chain in range(chain_count):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        stages = []
        faults = []
        while net is not None:
            loads, at_end = reached(net, f"scan_out[{chain}]")
            if len(loads) > 1 or (loads and at_end):
                faults.append(f"forks after {stages[-1] if stages else 'scan_in'}")
                break
            if loads:
                stages.append(loads[0])
                net = net_of.get((loads[0], "QN"))
                continue
            if not at_end:
                faults.append(f"breaks after {stages[-1] if stages else 'scan_in'}")
            break
        wrong_clock = [stage for stage in stages if source(net_of.get((stage, "CLK"))) != clocks[chain]]
        no_enable = [stage for stage in stages if source(net_of.get((stage, "SE"))) != "scan_en"]
        synchronizers = [stage for stage in stages if sync.search(stage)]
        seen.update(stages)
        traced[chain] = stages
        check.expect(stages and not faults and not wrong_clock and not no_enable and not synchronizers,
                     f"chain {chain}", f"{len(stages)} flops on {clocks[chain]}, {faults or 'stitched'}, "
                     f"{len(wrong_clock)} on another clock, {len(no_enable)} without scan_en, "
                     f"{len(synchronizers)} synchronizer stages")
        lengths[clocks[chain]].append(len(stages))
    check.expect(len(seen) == len(flops), "chains", f"{len(seen)} of {len(flops)} scan flops on a chain")
    written = defaultdict(list)
    with open(os.path.join(build, "scan_chains.txt")) as handle:
        for line in list(handle)[1:]:
            chain, _, _, inst = line.split()
            written[int(chain)].append(inst)
    check.expect(all(written[chain] == traced[chain] for chain in range(chain_count)), "chain order",
                 "scan_chains.txt lists every chain in its stitched order")
    spread = max(lengths["clk"]) - min(lengths["clk"]) if lengths["clk"] else -1
    check.expect(0 <= spread <= 1, "balance", f"clk chains {lengths['clk']}")

    # ROUTING LAYERS
    check.expect(config.get("signal_layers") == "M1-M7", "routing layers", f"signals on {config.get('signal_layers')}")

    print(f"{'PASS' if check.failures == 0 else 'FAIL'} {outline} outline: {check.failures} failures")
    return 0 if check.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
