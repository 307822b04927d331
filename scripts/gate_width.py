#!/usr/bin/env python3
import bisect
import gzip
import os
import re
import sys

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
GATE = ("asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib", "ICGx1_ASAP7_75t_R")
if len(sys.argv) == 3:
    GATE = (sys.argv[1], sys.argv[2])
FLOP = ("asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib", "DFFHQNx1_ASAP7_75t_L")
MUX = ("asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz", "AO22x1_ASAP7_75t_R")
SLEW_PS = 20.0      # clock slew at a leaf
WIRE_FF = 1.0       # wire of a small gated net
GATE_ON = "(ENA) + (!ENA * SE)"
GATE_ON_CLOCK = "(ENA * !GCLK) + (!ENA * SE * !GCLK)"
GATE_OFF_CLOCK = "(!ENA * !SE * !GCLK)"
FLOP_HELD = ("(D * !QN)", "(!D * QN)")


# LIBERTY
def read_cell(file_name, cell):
    path = os.path.join(LIB_DIR, file_name)
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as channel:
        text = channel.read()
    voltage = float(re.search(r"nom_voltage\s*:\s*([\d.]+)", text).group(1))
    start = text.index("{", text.index("cell (%s)" % cell)) + 1
    tokens = re.finditer(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+', text[start:], re.S)
    return parse_group(tokens, "cell", cell), voltage


def parse_group(tokens, kind, name):
    group = {"kind": kind, "name": name, "attributes": {}, "groups": []}
    words = []
    for token in tokens:
        word = token.group()
        if word == "}":
            break
        if word == "(":
            arguments = []
            for inner in tokens:
                if inner.group() == ")":
                    break
                if inner.group() != ",":
                    arguments.append(inner.group().strip('"'))
            if next(tokens).group() == "{":
                group["groups"].append(parse_group(tokens, words[-1], " ".join(arguments)))
            else:
                group["attributes"][words[-1]] = ", ".join(arguments)
            words = []
        elif word == ";":
            if len(words) >= 3 and words[1] == ":":
                group["attributes"][words[0]] = " ".join(words[2:]).strip('"')
            words = []
        else:
            words.append(word)
    return group


def inner_groups(group, kind):
    return [inner for inner in group["groups"] if inner["kind"] == kind]


def pin(cell, name):
    return next(inner for inner in inner_groups(cell, "pin") if inner["name"] == name)


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]


def weights(index, point):
    place = min(max(bisect.bisect_left(index, point), 1), len(index) - 1)
    share = (point - index[place - 1]) / (index[place] - index[place - 1])
    return ((place - 1, 1 - share), (place, share))


def table_value(table, slew, load):
    values = numbers(table["attributes"]["values"])
    if len(values) == 1:
        return values[0]
    slews = numbers(table["attributes"]["index_1"])
    columns = len(values) // len(slews)
    row = [sum(weight * values[r * columns + c] for r, weight in weights(slews, slew)) for c in range(columns)]
    if columns == 1:
        return row[0]
    return sum(weight * row[c] for c, weight in weights(numbers(table["attributes"]["index_2"]), load))


# Rise and fall energy of a pin's internal power under one condition, in fJ. The
# tables of both supply pins are added, as the open timer's power report does.
def energy(pin_group, when, load=0.0):
    total = 0.0
    for power in inner_groups(pin_group, "internal_power"):
        if power["attributes"].get("when") == when:
            total += sum(table_value(table, SLEW_PS, load) for table in power["groups"])
    return total


# FIGURES
gate, voltage = read_cell(*GATE)
flop, _ = read_cell(*FLOP)
mux, _ = read_cell(*MUX)
square = voltage * voltage
areas = {name: float(cell["attributes"]["area"]) for name, cell in ((GATE[1], gate), (FLOP[1], flop), (MUX[1], mux))}

flop_pin = float(pin(flop, "CLK")["attributes"]["capacitance"])
flop_held = sum(energy(pin(flop, "CLK"), when) for when in FLOP_HELD) / len(FLOP_HELD)
flop_cycle = flop_held + flop_pin * square

gate_pin = float(pin(gate, "CLK")["attributes"]["capacitance"])
gate_off = energy(pin(gate, "CLK"), GATE_OFF_CLOCK) + gate_pin * square


def gate_on(bits):
    load = bits * flop_pin + WIRE_FF
    return energy(pin(gate, "CLK"), GATE_ON_CLOCK) + energy(pin(gate, "GCLK"), GATE_ON, load) + gate_pin * square


print("TT, %.2f V, clock slew %.0f ps" % (voltage, SLEW_PS))
for name, area in areas.items():
    print("%-22s %.5f um2" % (name, area))
print("area break-even %.1f bits" % (areas[GATE[1]] / areas[MUX[1]]))
print("flop clock pin %.3f fF, held flop %.3f fJ internal, %.3f fJ a cycle" % (flop_pin, flop_held, flop_cycle))
print("gate clock pin %.3f fF, %.1f flop pins" % (gate_pin, gate_pin / flop_pin))
print("gate %.3f fJ a cycle off, %.3f fJ on behind 8 bits" % (gate_off, gate_on(8)))
for duty in (0.1, 0.5, 0.8, 0.9):
    cost = duty * gate_on(8) + (1 - duty) * gate_off
    print("enable high %3.0f%% of cycles: break-even %5.1f bits" % (100 * duty, cost / ((1 - duty) * flop_cycle)))
for bits in (4, 6, 8, 16):
    saved = bits * flop_cycle - gate_off
    print("%2d bits pay while the enable is high under %.0f%% of cycles" % (bits, 100 * saved / (saved + gate_on(bits))))
sys.exit(0)
