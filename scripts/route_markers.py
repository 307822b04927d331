#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: route_markers.py DRC_REPORT DEF")
report_path, def_path = sys.argv[1:]

# OUTLINE AND PORTS
with open(def_path) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
outline = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
if not outline:
    sys.exit("FAULT: no DIEAREA in %s" % def_path)
corners = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", outline.group(1))]
if len(corners) < 6:
    sys.exit("FAULT: the outline of %s has no notch" % def_path)
edges = list(zip(corners, corners[1:] + corners[:1]))
width = max(x for x, _ in corners)
height = max(y for _, y in corners)
# The notch's edges are the outline's edges that lie inside its bounding box.
notch_edges = [(a, b) for a, b in edges
               if not ((a[0] == b[0] and a[0] in (0, width)) or (a[1] == b[1] and a[1] in (0, height)))]
pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
ports = set(re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET", pins_section.group(1), re.M)) if pins_section else set()


# The router reports a contact as a line on the edge, or as a box one database
# unit to either side of it.
reach = 1.5 / units


def on_notch(box):
    (x1, y1), (x2, y2) = box
    for (ax, ay), (bx, by) in notch_edges:
        if ax == bx and abs(x1 - ax) <= reach and abs(x2 - ax) <= reach and min(ay, by) <= y1 <= y2 <= max(ay, by):
            return True
        if ay == by and abs(y1 - ay) <= reach and abs(y2 - ay) <= reach and min(ax, bx) <= x1 <= x2 <= max(ax, bx):
            return True
    return False


# MARKERS
markers = []
current = {}
with open(report_path) as handle:
    for line in handle:
        line = line.strip()
        if line.startswith("violation type:"):
            current = {"type": line.split(":", 1)[1].strip()}
            markers.append(current)
        elif line.startswith("srcs:"):
            current["sources"] = line.split()[1:]
        elif line.startswith("bbox"):
            found = re.match(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", line)
            if not found:
                sys.exit("FAULT: unread line in %s: %s" % (report_path, line))
            values = [float(v) for v in found.groups()[:4]]
            current["box"] = ((values[0], values[1]), (values[2], values[3]))
            current["layer"] = found.group(5)
        elif line:
            sys.exit("FAULT: unread line in %s: %s" % (report_path, line))

contacts = 0
others = []
for marker in markers:
    if "box" not in marker or "sources" not in marker:
        sys.exit("FAULT: a marker of %s has no sources or box" % report_path)
    nets = [s[4:] for s in marker["sources"] if s.startswith("net:")]
    rest = [s for s in marker["sources"] if not s.startswith("net:")]
    if len(nets) == 1 and nets[0] in ports and rest == ["obstruction:"] and on_notch(marker["box"]):
        contacts += 1
    else:
        others.append(marker)

print("router markers: %d, pins touching the notch edge: %d, others: %d" % (len(markers), contacts, len(others)))
for marker in others[:20]:
    print("  %s %s at %s on %s" % (marker["type"], " ".join(marker["sources"]), marker["box"], marker["layer"]))
if others:
    print("ROUTER MARKERS: FAIL")
    sys.exit(1)
print("ROUTER MARKERS: PASS")
