#!/usr/bin/env python3
"""Write the supply feed points of the IR-drop analysis as a sign-off include.

top:  python3 scripts/power_sources.py top TOP.def OUT.toml
bank: python3 scripts/power_sources.py bank BANK.def OUT.toml TOP.def INSTANCE
"""
import math
import re
import sys

NETS = ("VDD", "VSS")

# BUMPS
# Each rail's bumps lie on a 50 um grid. Both rails share the rows, VSS half a
# pitch east of VDD, and the rows run along the middle of the banks, where the
# analysis draws the largest share of a bank's current. The VSS column nearest the
# notch stands a quarter pitch inside its west edge, so that each of the hub's
# translation macros has a bump of one rail over it and one of the other beside
# it. A bump is kept only where its whole 16 um pad lies on the die, so none falls
# in the notch. Each strap of the top layer that passes under a pad is joined to
# it along the pad's whole length, which the feed takes as a point every micron.
BUMP_PITCH = 50.0
BUMP_OFFSET = {"VDD": 0.0, "VSS": 25.0}
ROW_BANK = "u_bank0"
BANK_HEIGHT = 136.89
COLUMN_INSET = 12.5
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
    """Return (units, die outline, straps, components) of a DEF.

    The outline is the list of the die's corners. straps maps a net to a list of
    (layer, width, x1, y1, x2, y2) in DEF units.
    """
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA([^;]*);", text).group(1))]
    if len(corners) == 2:
        (lx, ly), (ux, uy) = corners
        corners = [(lx, ly), (ux, ly), (ux, uy), (lx, uy)]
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
    return units, corners, straps, components


def inside(outline, x, y):
    """Whether a point lies inside or on the edge of a rectilinear outline."""
    crossings = 0
    for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]):
        if x1 == x2 and min(y1, y2) <= y <= max(y1, y2) and x == x1:
            return True
        if y1 == y2 and min(x1, x2) <= x <= max(x1, x2) and y == y1:
            return True
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


def pad_on_die(outline, x, y):
    """Whether the whole pad centred at (x, y) lies on the die."""
    half = PAD_SIZE / 2
    box = (x - half, y - half, x + half, y + half)
    if not all(inside(outline, cx, cy) for cx in box[0::2] for cy in box[1::2]):
        return False
    return not any(box[0] < vx < box[2] and box[1] < vy < box[3] for vx, vy in outline)


def inner_corner(outline):
    """The concave corner of an L-shaped outline, or None for a rectangle."""
    area = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]))
    for before, corner, after in zip(outline[-1:] + outline[:-1], outline, outline[1:] + outline[:1]):
        turn = (corner[0] - before[0]) * (after[1] - corner[1]) - (corner[1] - before[1]) * (after[0] - corner[0])
        if turn * area < 0:
            return corner
    return None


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


def bump_sites(outline, row_y, net):
    """Centres of one rail's bumps, in um."""
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    corner = inner_corner(outline) or (max(xs), max(ys))
    anchor_x = corner[0] - COLUMN_INSET - BUMP_PITCH / 2 + BUMP_OFFSET[net]
    first_x = anchor_x - math.floor((anchor_x - min(xs)) / BUMP_PITCH) * BUMP_PITCH
    first_y = row_y - math.floor((row_y - min(ys)) / BUMP_PITCH) * BUMP_PITCH
    sites = []
    bump_y = first_y
    while bump_y <= max(ys):
        bump_x = first_x
        while bump_x <= max(xs):
            if pad_on_die(outline, bump_x, bump_y):
                sites.append((round(bump_x, 3), round(bump_y, 3)))
            bump_x += BUMP_PITCH
        bump_y += BUMP_PITCH
    return sites


def top_points(path):
    units, corners, straps, components = read_def(path)
    outline = [(x / units, y / units) for x, y in corners]
    if ROW_BANK not in components:
        sys.exit(f"{path}: no instance {ROW_BANK}")
    row_y = components[ROW_BANK][2] / units + BANK_HEIGHT / 2
    points = {}
    for net in NETS:
        lines = straps_on(straps[net], TOP_LAYER)
        if not lines:
            sys.exit(f"{path}: no {TOP_LAYER} straps on {net}")
        found = []
        for bump_x, bump_y in bump_sites(outline, row_y, net):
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
        if not found:
            sys.exit(f"{path}: no {net} strap lies under a bump")
        points[net] = found
    return points


def bank_points(bank_path, top_path, instance):
    units, corners, straps, _ = read_def(bank_path)
    top_units, _, top_straps, components = read_def(top_path)
    if instance not in components:
        sys.exit(f"{top_path}: no instance {instance}")
    _, origin_x, origin_y, orient = components[instance]
    if orient != "N":
        sys.exit(f"{instance} is placed {orient}; only R0 (N) placements are read")
    width = (max(x for x, _ in corners) - min(x for x, _ in corners)) / units
    height = (max(y for _, y in corners) - min(y for _, y in corners)) / units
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
