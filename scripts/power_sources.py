#!/usr/bin/env python3
"""Write the supply feed points of the IR-drop analysis as a sign-off include.

top:  python3 scripts/power_sources.py top TOP.def OUT.toml
bank: python3 scripts/power_sources.py bank BANK.def OUT.toml TOP.def INSTANCE
"""
import re
import sys

NETS = ("VDD", "VSS")

# BUMPS
# Each rail's bumps lie on a 50 um grid, VSS half a pitch off VDD in both axes,
# and each strap of the top layer that passes under a 16 um pad is joined to it
# along the pad's whole length, which the feed takes as a point every micron.
BUMP_PITCH = 50.0
BUMP_START = {"VDD": (25.0, 25.0), "VSS": (50.0, 50.0)}
PAD_SIZE = 16.0
PAD_STEP = 1.0
TOP_LAYER = "M7"

# PARTITION FEED
# A partition is fed where the top's M6 straps cross its own M5 straps.
BANK_LAYER = "M5"
CROSSING_LAYER = "M6"

POINT = r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)"
STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+" + POINT + r"\s+" + POINT)


def read_def(path):
    """Return (units, die box, straps, components) of a DEF.

    straps maps a net to a list of (layer, width, x1, y1, x2, y2) in DEF units.
    """
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA([^;]*);", text).group(1))]
    die = [min(x for x, _ in corners), min(y for _, y in corners), max(x for x, _ in corners), max(y for _, y in corners)]
    straps = {net: [] for net in NETS}
    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if not section:
        sys.exit(f"{path}: no SPECIALNETS section")
    for block in re.split(r"\n\s*- ", section.group(1))[1:]:
        net = block.split()[0]
        if net not in straps:
            continue
        for match in STRIPE.finditer(block):
            layer, width, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            straps[net].append((layer, int(width), int(x1), int(y1), int(x2), int(y2)))
    components = {}
    for match in re.finditer(r"\n\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text):
        name, master, x, y, orient = match.groups()
        components[name] = (master, int(x), int(y), orient)
    return units, die, straps, components


def straps_on(straps, layer):
    """Straps of one layer as (vertical, centre, low, high, width)."""
    found = []
    for strap_layer, width, x1, y1, x2, y2 in straps:
        if strap_layer != layer:
            continue
        if x1 == x2:
            found.append((True, x1, min(y1, y2), max(y1, y2), width))
        elif y1 == y2:
            found.append((False, y1, min(x1, x2), max(x1, x2), width))
    return found


def top_points(path):
    units, die, straps, _ = read_def(path)
    lx, ly, ux, uy = (value / units for value in die)
    points = {}
    for net in NETS:
        lines = straps_on(straps[net], TOP_LAYER)
        if not lines:
            sys.exit(f"{path}: no {TOP_LAYER} straps on {net}")
        start_x, start_y = BUMP_START[net]
        found = []
        bump_y = ly + start_y
        while bump_y <= uy - PAD_SIZE / 2:
            bump_x = lx + start_x
            while bump_x <= ux - PAD_SIZE / 2:
                for vertical, centre, low, high, width in lines:
                    across = bump_x if vertical else bump_y
                    middle = bump_y if vertical else bump_x
                    if abs(centre / units - across) > (PAD_SIZE - width / units) / 2:
                        continue
                    steps = int(PAD_SIZE / PAD_STEP)
                    for step in range(steps + 1):
                        along = middle - PAD_SIZE / 2 + step * PAD_STEP
                        if low / units <= along <= high / units:
                            x, y = (centre / units, along) if vertical else (along, centre / units)
                            found.append((TOP_LAYER, round(x, 3), round(y, 3)))
                bump_x += BUMP_PITCH
            bump_y += BUMP_PITCH
        if not found:
            sys.exit(f"{path}: no {net} strap lies under a bump")
        points[net] = found
    return points


def bank_points(bank_path, top_path, instance):
    units, die, straps, _ = read_def(bank_path)
    top_units, _, top_straps, components = read_def(top_path)
    if instance not in components:
        sys.exit(f"{top_path}: no instance {instance}")
    _, origin_x, origin_y, orient = components[instance]
    if orient != "N":
        sys.exit(f"{instance} is placed {orient}; only R0 (N) placements are read")
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    points = {}
    for net in NETS:
        own = straps_on(straps[net], BANK_LAYER)
        crossings = straps_on(top_straps[net], CROSSING_LAYER)
        found = []
        for vertical, centre, low, high, _ in own:
            for cross_vertical, cross_centre, cross_low, cross_high, _ in crossings:
                if vertical == cross_vertical:
                    continue
                offset = origin_y if vertical else origin_x
                along = cross_centre / top_units - offset / top_units
                start = cross_low / top_units - (origin_x if vertical else origin_y) / top_units
                end = cross_high / top_units - (origin_x if vertical else origin_y) / top_units
                if not (low / units <= along <= high / units and start <= centre / units <= end):
                    continue
                x, y = (centre / units, along) if vertical else (along, centre / units)
                if 0 <= x <= width and 0 <= y <= height:
                    found.append((BANK_LAYER, round(x, 3), round(y, 3)))
        if not found:
            sys.exit(f"{bank_path}: no {CROSSING_LAYER} strap of the top crosses a {BANK_LAYER} strap of {net}")
        points[net] = sorted(set(found))
    return points


def write(points, out_path, origin):
    with open(out_path, "w") as out:
        out.write(f"# Generated by scripts/power_sources.py from {origin}; do not edit.\n")
        out.write("[power]\n")
        for net in NETS:
            rows = ",\n  ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points[net])
            out.write(f"sources.{net} = [\n  {rows},\n]\n")
    for net in NETS:
        print(f"{out_path}: {len(points[net])} feed points on {net}")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "top":
        write(top_points(sys.argv[2]), sys.argv[3], "the top's routed DEF")
    elif len(sys.argv) == 6 and sys.argv[1] == "bank":
        write(bank_points(sys.argv[2], sys.argv[4], sys.argv[5]), sys.argv[3], f"the bank's DEF and the top's M6 straps over {sys.argv[5]}")
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
