#!/usr/bin/env python3
"""Compare a run of two bench tests with runs of each test alone.

Usage: bench_pair.py PAIR_LOG FIRST_LOG SECOND_LOG
       bench_pair.py --list DESIGN_JSON [DESIGN_JSON ...]

With --list, it prints a line for each run of two tests in the first design's
bench: a name, the run's plusargs, and those of each test alone, separated by
tabs. It fails when the designs' benches have different runs, or when none has
two tests.

PAIR_LOG is the verbose log of a run of two tests ("+test=A ... +then=B"),
FIRST_LOG and SECOND_LOG the verbose logs of A alone and B alone, each with its
own seed. Between the tests the bench resets both domains as at power-on and
prints "restart: both domains reset as at power-on" once both clocks stand in
the phase of time 0.

The check passes when
- the pair's lines before the "done ... follows" note equal A's lines, and
- the pair's lines after the restart note equal B's lines, once the cycle
  numbers are counted from the restart,
and all three logs end in BENCH PASS. Compared are the lines that the bench
prints with a cycle number ("cycle N: ...") and its error lines; the closing
SUMMARY, MODEL, NOTE and FIGURE lines add up over the whole run, and are left
out. A log without those lines, or a pair without both notes, fails.
"""

import re
import sys

CYCLE_LINE = re.compile(r"^cycle (\d+): (.*)$")
# Absolute cycle numbers inside the text: "raised at 1217", "at cycle 88".
AT_NUMBER = re.compile(r"\b(at|at cycle|cycle) (\d+)\b")
FOLLOWS = re.compile(r"^test \S+ seed \d+ done, test \S+ seed \d+ follows$")
RESTART = "restart: both domains reset as at power-on"


def read(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    if not any(line == "BENCH PASS" for line in lines):
        sys.exit(f"FAIL {path}: the run did not end in BENCH PASS")
    return lines


def compared(lines, offset=0):
    """The lines that are compared, with cycle numbers less OFFSET."""
    out = []
    for line in lines:
        match = CYCLE_LINE.match(line)
        if match:
            number = int(match.group(1)) - offset
            text = AT_NUMBER.sub(
                lambda m: f"{m.group(1)} {int(m.group(2)) - offset}", match.group(2))
            out.append(f"cycle {number}: {text}")
        elif line.startswith("ERROR") or "BENCH FAIL" in line:
            out.append(line)
    return out


def first_difference(name, got, want):
    for index in range(max(len(got), len(want))):
        left = got[index] if index < len(got) else "(no line)"
        right = want[index] if index < len(want) else "(no line)"
        if left != right:
            return (f"FAIL {name}: line {index + 1} of {len(want)} differs\n"
                    f"  pair:  {left}\n  alone: {right}")
    return None


def split_run(plusargs):
    """The plusargs of each test of a run of two, or None for a run of one."""
    values = {}
    for token in plusargs.split():
        match = re.match(r"^\+(\w+)=(\S+)$", token)
        if not match or match.group(1) in values:
            sys.exit(f"FAIL: cannot read '{token}' in '{plusargs}'")
        values[match.group(1)] = match.group(2)
    unknown = set(values) - {"test", "seed", "then", "then_seed"}
    if unknown or "test" not in values:
        sys.exit(f"FAIL: cannot read '{plusargs}'")
    if "then" not in values:
        return None
    seed = values.get("seed")
    then_seed = values.get("then_seed", seed)
    first = f"+test={values['test']}" + (f" +seed={seed}" if seed else "")
    second = f"+test={values['then']}" + (f" +seed={then_seed}" if then_seed else "")
    name = "_".join(part for part in (values["test"], seed, values["then"], then_seed) if part)
    return name, first, second


def list_pairs(paths):
    import json
    runs = []
    for path in paths:
        with open(path, encoding="utf-8") as handle:
            runs.append(json.load(handle)["bench"]["plusargs"])
    for path, other in zip(paths[1:], runs[1:]):
        if other != runs[0]:
            sys.exit(f"FAIL: the bench runs of {path} differ from those of {paths[0]}")
    pairs = [(plusargs, split_run(plusargs)) for plusargs in runs[0]]
    pairs = [(plusargs, split) for plusargs, split in pairs if split]
    if not pairs:
        sys.exit(f"FAIL: {paths[0]} has no run of two tests")
    for plusargs, (name, first, second) in pairs:
        print(f"{name}\t{plusargs}\t{first}\t{second}")


def main():
    if len(sys.argv) >= 3 and sys.argv[1] == "--list":
        list_pairs(sys.argv[2:])
        return
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    pair = read(sys.argv[1])
    first = read(sys.argv[2])
    second = read(sys.argv[3])

    follows = [i for i, line in enumerate(pair)
               if CYCLE_LINE.match(line) and FOLLOWS.match(CYCLE_LINE.match(line).group(2))]
    restarts = [i for i, line in enumerate(pair)
                if CYCLE_LINE.match(line) and CYCLE_LINE.match(line).group(2) == RESTART]
    if len(follows) != 1 or len(restarts) != 1 or restarts[0] < follows[0]:
        sys.exit(f"FAIL {sys.argv[1]}: expected one 'follows' note and then one restart note, "
                 f"found {len(follows)} and {len(restarts)}")
    offset = int(CYCLE_LINE.match(pair[restarts[0]]).group(1))

    faults = []
    for name, got, want in (
            ("first test", compared(pair[:follows[0]]), compared(first)),
            ("second test", compared(pair[restarts[0] + 1:], offset), compared(second))):
        fault = first_difference(name, got, want)
        if fault:
            faults.append(fault)
        elif not want:
            faults.append(f"FAIL {name}: no line to compare")
        else:
            print(f"{name}: {len(want)} lines equal")
    if faults:
        print("\n".join(faults))
        print("BENCH PAIR FAILED")
        sys.exit(1)
    print(f"BENCH PAIR PASSED (restart at cycle {offset})")


if __name__ == "__main__":
    main()
