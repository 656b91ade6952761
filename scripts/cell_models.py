#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

ICG_MODEL = "ICGx1_ASAP7_75t_L"


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text, keyword, wanted=None):
    """Yields (name, body) of every group KEYWORD (NAME) { ... } in text, of the wanted names only if given."""
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{" % keyword, text):
        if wanted is not None and match.group(1) not in wanted:
            continue
        depth = 1
        position = match.end()
        while depth:
            next_open = text.find("{", position)
            next_close = text.find("}", position)
            if next_close < 0:
                raise ValueError("unbalanced braces after %s %s" % (keyword, match.group(1)))
            if 0 <= next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        yield match.group(1), text[match.end():position - 1]


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^;\"]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


def top_level(body):
    """The body with every nested group taken out."""
    out = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


def expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if text.strip() in ("0", "1"):
        return "1'b" + text.strip()
    return text


def parse_library(text, wanted):
    cells = {}
    for name, body in groups(text, "cell", wanted):
        pins = []
        for pin, pin_body in groups(body, "pin"):
            pins.append((pin, attribute(pin_body, "direction"), attribute(top_level(pin_body), "function")))
        flop = None
        for states, ff_body in groups(body, "ff"):
            flop = {
                "state": states.split(",")[0].strip(),
                "clock": attribute(ff_body, "clocked_on"),
                "next": attribute(ff_body, "next_state"),
                "clear": attribute(ff_body, "clear"),
                "preset": attribute(ff_body, "preset"),
            }
        cells[name] = {
            "pins": pins,
            "flop": flop,
            "latch": "latch" in top_level(body) or re.search(r"\blatch\s*\(", body) is not None,
            "gate": "clock_gating_integrated_cell" in body,
        }
    return cells


def port_header(name, pins):
    lines = ["module %s (" % name]
    entries = ["  %s %s" % ("output" if direction == "output" else "input ", pin) for pin, direction, _ in pins]
    lines.append(",\n".join(entries))
    lines.append(");")
    return lines


def model(name, cell):
    pins = [pin for pin in cell["pins"] if pin[1] in ("input", "output")]
    lines = port_header(name, pins)
    if cell["gate"]:
        lines.append("  %s gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));" % ICG_MODEL)
    elif cell["flop"]:
        flop = cell["flop"]
        clock = flop["clock"]
        edge = "negedge" if clock.startswith("!") else "posedge"
        events = ["%s %s" % (edge, clock.lstrip("!"))]
        lines.append("  reg %s;" % flop["state"])
        for kind in ("clear", "preset"):
            if flop[kind]:
                lines.append("  wire %s = %s;" % (kind, expression(flop[kind])))
                events.append("posedge %s" % kind)
        lines.append("  always @(%s)" % " or ".join(events))
        branches = []
        if flop["clear"]:
            branches.append(("clear", "1'b0"))
        if flop["preset"]:
            branches.append(("preset", "1'b1"))
        for index, (condition, value) in enumerate(branches):
            lines.append("    %sif (%s) %s <= %s;" % ("else " if index else "", condition, flop["state"], value))
        lines.append("    %s%s <= %s;" % ("else " if branches else "", flop["state"], expression(flop["next"])))
        for pin, direction, function in pins:
            if direction == "output":
                lines.append("  assign %s = %s;" % (pin, expression(function)))
    else:
        for pin, direction, function in pins:
            if direction == "output":
                if function is None:
                    raise ValueError("%s: output %s has no function" % (name, pin))
                lines.append("  assign %s = %s;" % (pin, expression(function)))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, action="append")
    parser.add_argument("--lib", required=True, action="append")
    parser.add_argument("--skip", action="append", default=[], help="cells modelled elsewhere")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    used = set()
    for path in args.netlist:
        with open(path) as handle:
            for match in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", handle.read(), re.M):
                used.add(match.group(1))

    cells = {}
    for path in args.lib:
        cells.update(parse_library(read_text(path), used))

    missing = sorted(name for name in used if name not in cells and name not in args.skip)
    if missing:
        sys.exit("no Liberty cell for %s" % ", ".join(missing))
    latches = sorted(name for name in used if cells.get(name, {}).get("latch") and not cells[name]["gate"])
    if latches:
        sys.exit("latches are not modelled: %s" % ", ".join(latches))

    with open(args.out, "w") as handle:
        handle.write("`timescale 1ns / 1ps\n")
        for name in sorted(used - set(args.skip)):
            handle.write(model(name, cells[name]))
    print("%d cell models written to %s" % (len(used - set(args.skip)), args.out))


if __name__ == "__main__":
    main()
