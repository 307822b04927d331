"""Read back one level's hand-off views and check that they describe the same block."""
import hashlib
import re
import sys
from pathlib import Path

CORNERS = ("ss", "tt", "ff")
DIRECTIONS = {"input": "input", "output": "output", "inout": "inout", "INPUT": "input", "OUTPUT": "output",
              "INOUT": "inout"}


def netlist_ports(path, level):
    text = path.read_text()
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(level), text, re.S)
    if not match:
        raise SystemExit(f"{path}: no module {level}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(1), re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def lef_pins(path, level):
    text = path.read_text()
    match = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(level), re.escape(level)), text, re.M | re.S)
    if not match:
        raise SystemExit(f"{path}: no macro {level}")
    signals, supplies = {}, {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", match.group(1), re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        kind = use.group(1) if use else "SIGNAL"
        if kind in ("POWER", "GROUND"):
            supplies[name] = kind
        else:
            signals[name] = DIRECTIONS.get(direction.group(1), "none") if direction else "none"
    return signals, supplies


def liberty_pins(path, level):
    text = path.read_text()
    start = text.find('cell ("%s")' % level)
    if start < 0:
        raise SystemExit(f"{path}: no cell {level}")
    pins = {}
    for name, direction in re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text[start:]):
        pins[name] = direction
    return pins


def structure_names(path):
    names = set()
    with open(path, "rb") as stream:
        while header := stream.read(4):
            length = int.from_bytes(header[:2], "big")
            if length < 4:
                break
            body = stream.read(length - 4)
            if header[2] == 0x06:
                names.add(body.rstrip(b"\0").decode())
    return names


def compare(faults, label, found, expected):
    for name in sorted(expected.keys() - found.keys()):
        faults.append(f"{label}: port {name} is missing")
    for name in sorted(found.keys() - expected.keys()):
        faults.append(f"{label}: pin {name} is no port of the netlist")
    for name in sorted(found.keys() & expected.keys()):
        if found[name] != expected[name]:
            faults.append(f"{label}: {name} is {found[name]}, the netlist's port is {expected[name]}")


def main():
    level, folder = sys.argv[1], Path(sys.argv[2])
    faults = []

    # NETLIST
    ports = netlist_ports(folder / f"{level}.v", level)
    print(f"{level}: {len(ports)} ports in the netlist")

    # ABSTRACT
    signals, supplies = lef_pins(folder / f"{level}.lef", level)
    compare(faults, "LEF", signals, ports)
    if supplies != {"VDD": "POWER", "VSS": "GROUND"}:
        faults.append(f"LEF: supply pins are {supplies}, not VDD and VSS")
    print(f"LEF: {len(signals)} signal pins, supplies {', '.join(sorted(supplies))}")

    # TIMING VIEWS
    for corner in CORNERS:
        pins = liberty_pins(folder / f"{level}_{corner}.lib", level)
        compare(faults, f"Liberty {corner.upper()}", pins, ports)
        print(f"Liberty {corner.upper()}: {len(pins)} pins")

    # PARASITICS AND CONSTRAINTS
    for corner in CORNERS:
        head = (folder / f"{level}_{corner}.spef").read_text()[:2000]
        if f'*DESIGN "{level}"' not in head:
            faults.append(f"SPEF {corner.upper()}: the design is not {level}")
    for mode in ("func", "shift"):
        text = (folder / f"{level}_{mode}.sdc").read_text()
        if "create_clock -name clk " not in text:
            faults.append(f"SDC {mode}: no clock clk")

    # LAYOUT
    if level not in structure_names(folder / f"{level}.gds"):
        faults.append(f"GDS: no cell {level}")

    # MANIFEST
    listed = 0
    for line in (folder / "MANIFEST").read_text().splitlines()[1:]:
        digest, name = line.split()
        listed += 1
        if hashlib.sha256((folder / name).read_bytes()).hexdigest() != digest:
            faults.append(f"MANIFEST: {name} has another SHA-256")
    if listed != 11:
        faults.append(f"MANIFEST: {listed} files listed, not 11")

    for fault in faults[:20]:
        print("FAULT", fault)
    verdict = "PASSED" if not faults else f"FAILED, {len(faults)} faults"
    print(f"HANDOFF {level}: {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
