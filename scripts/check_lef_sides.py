#!/usr/bin/env python3
"""Checks that every signal pin of an abstract LEF lies on the edge that the specification gives it."""

import argparse
import re
import sys

# Channel between the top's tile rows, which lies at mid-height
CHANNEL_UM = 4.32

# Port, edge, and where the floorplan asks for it a place along the edge: upper
# is the half nearest the channel, level the height of the same seg_in bit, and
# channel the band between the tile rows. The tile is drawn in R0, so its
# channel side is north and its die-edge side south.
RULES = {
    "spm_tile": [
        ("seg_in[*]", "west", "upper"),
        ("seg_out[*]", "east", "level"),
        ("win_cfg[*]", "south", None),
        ("match[*]", "south", None),
        ("clk", "north", None),
        # The specification places only the clock. Reset and scan follow the
        # tile's pin settings and stay with the clock on the channel side.
        ("rst_n", "north", None),
        ("scan_en", "north", None),
        ("scan_in[*]", "north", None),
        ("scan_out[*]", "north", None),
    ],
    "spm_top": [
        ("seg_valid[*]", "west", None),
        ("seg_data[*]", "west", None),
        ("cand_valid[*]", "east", None),
        ("cand_data[*]", "east", None),
        ("ahb_*", "south", None),
        # The specification puts test on the south edge, the scan clocks with
        # it. It gives core_clk no edge; the floorplan brings it in on the
        # west edge at the channel, where the clock muxes sit.
        ("core_clk", "west", "channel"),
        ("scan_clk?", "south", None),
        ("core_rst_n", "south", None),
        ("test_mode", "south", None),
        ("scan_en", "south", None),
        ("scan_in[*]", "south", None),
        ("scan_out[*]", "south", None),
    ],
}


def pattern_regex(pattern):
    # [*] is any bit of a bus, * any text, ? one character
    text = re.escape(pattern).replace(r"\[\*\]", r"\[\d+\]").replace(r"\*", ".*").replace(r"\?", ".")
    return re.compile(text + "$")


TOLERANCE = 0.0005


class LefError(Exception):
    pass


def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error}")
    macro = re.search(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        raise LefError(f"{path} holds no MACRO")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise LefError(f"{path}: {name} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        pin, pin_body = match.group(1), match.group(2)
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        rects = [tuple(float(value) for value in rect.groups()) for rect in
                 re.finditer(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin_body)]
        if not rects:
            raise LefError(f"{path}: pin {pin} has no shape")
        pins[pin] = rects
    return name, width, height, pins


def sides_of(rects, width, height):
    sides = set()
    for x1, y1, x2, y2 in rects:
        touched = set()
        if min(x1, x2) <= TOLERANCE:
            touched.add("west")
        if max(x1, x2) >= width - TOLERANCE:
            touched.add("east")
        if min(y1, y2) <= TOLERANCE:
            touched.add("south")
        if max(y1, y2) >= height - TOLERANCE:
            touched.add("north")
        if len(touched) != 1:
            return touched or {"inside"}
        sides |= touched
    return sides


def middle_y(rects):
    return sum((y1 + y2) / 2 for _, y1, _, y2 in rects) / len(rects)


def check(path):
    name, width, height, pins = read_lef(path)
    if name not in RULES:
        raise LefError(f"{path}: no rules for macro {name}")
    rules = [(pattern, pattern_regex(pattern), side, extra) for pattern, side, extra in RULES[name]]

    problems = []
    counts = {pattern: 0 for pattern, _, _, _ in rules}
    for pin, rects in sorted(pins.items()):
        rule = next((r for r in rules if r[1].match(pin)), None)
        if rule is None:
            problems.append(f"{pin}: no rule gives this pin an edge")
            continue
        pattern, _, side, extra = rule
        counts[pattern] += 1
        found = sides_of(rects, width, height)
        if found != {side}:
            problems.append(f"{pin}: on {'/'.join(sorted(found))}, expected {side}")
            continue
        y = middle_y(rects)
        if extra == "upper" and y < height / 2:
            problems.append(f"{pin}: at y = {y:.3f} um, expected in the upper half")
        if extra == "channel" and abs(y - height / 2) > CHANNEL_UM / 2:
            problems.append(f"{pin}: at y = {y:.3f} um, expected within the channel "
                            f"({height / 2 - CHANNEL_UM / 2:.2f} to {height / 2 + CHANNEL_UM / 2:.2f} um)")
        if extra == "level":
            partner = pin.replace("seg_out", "seg_in")
            if partner in pins and abs(middle_y(pins[partner]) - y) > TOLERANCE:
                problems.append(f"{pin}: at y = {y:.3f} um, {partner} at {middle_y(pins[partner]):.3f} um")

    for pattern, _, side, _ in rules:
        print(f"{name} {pattern:<14} {side:<6} {counts[pattern]:>4} pins")
        if counts[pattern] == 0:
            problems.append(f"{pattern}: no pin of this name in the LEF")
    return name, len(pins), problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", nargs="+")
    arguments = parser.parse_args()

    failed = False
    for path in arguments.lef:
        try:
            name, count, problems = check(path)
        except LefError as error:
            print(f"LEF SIDES FAIL: {error}")
            failed = True
            continue
        for problem in problems[:20]:
            print(f"  {problem}")
        if len(problems) > 20:
            print(f"  ... and {len(problems) - 20} more")
        if problems:
            print(f"LEF SIDES FAIL: {name}, {len(problems)} problems in {count} signal pins ({path})")
            failed = True
        else:
            print(f"LEF SIDES PASS: {name}, {count} signal pins on their edges ({path})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
