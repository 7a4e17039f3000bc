#!/usr/bin/env python3
# ============================================================================
# scan_check.py
# Recorded scan shift compared with the stitched chains
# ============================================================================

import argparse
import re
import sys

SLICES = 8
SLICE_CHAINS = 4
SHORTEST_WINDOW = 64


def fail(message):
    print(f"scan: FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Chain reports
# ----------------------------------------------------------------------------
def read_report(path):
    chains = {}
    unused = set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        found = re.match(r"# scan_out\[(\d+)\] unused", line)
        if found:
            unused.add(int(found.group(1)))
            continue
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 7 or not fields[0].isdigit():
            fail(f"unparsed line in {path}: {line}")
        chains[int(fields[0])] = (int(fields[4]), int(fields[5]))
    if not chains:
        fail(f"{path} lists no chain")
    return chains, unused


def expected_chains(level, report, slice_report):
    chains, unused = read_report(report)
    if level == "top":
        slice_chains, slice_unused = read_report(slice_report)
        if slice_unused or sorted(slice_chains) != list(range(SLICE_CHAINS)):
            fail(f"{slice_report} does not list slice chains 0 to {SLICE_CHAINS - 1}")
        for index in range(SLICES * SLICE_CHAINS):
            if index in chains:
                fail(f"{report} lists chain {index}, which belongs to a slice")
            chains[index] = slice_chains[index % SLICE_CHAINS]
    return chains, unused


# ----------------------------------------------------------------------------
# Shift record
# ----------------------------------------------------------------------------
def read_record(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if len(lines) < 2 or lines[-1] != "end":
        fail(f"{path} is incomplete")
    header = re.fullmatch(r"chains (\d+) cycles (\d+)", lines[0])
    if not header:
        fail(f"unparsed header in {path}: {lines[0]}")
    count, cycles = int(header.group(1)), int(header.group(2))
    inputs = [[] for _ in range(count)]
    outputs = [[] for _ in range(count)]
    for cycle, line in enumerate(lines[1:-1]):
        fields = line.split()
        if len(fields) != 3 or fields[0] != str(cycle):
            fail(f"unparsed line in {path}: {line}")
        for index in range(count):
            driven = bit(fields[1], index, count)
            if driven is None:
                fail(f"unknown scan_in[{index}] in cycle {cycle}")
            inputs[index].append(driven)
            outputs[index].append(bit(fields[2], index, count))
    if len(inputs[0]) != cycles:
        fail(f"{path} holds {len(inputs[0])} cycles, {cycles} announced")
    return inputs, outputs


def bit(text, index, count):
    digits = text.rjust((count + 3) // 4, "0")
    digit = digits[len(digits) - 1 - index // 4]
    if digit not in "0123456789abcdef":
        return None
    return (int(digit, 16) >> (index % 4)) & 1


# ----------------------------------------------------------------------------
# Measured length
# ----------------------------------------------------------------------------
# The measured length is the shortest delay at which every bit that left
# scan_out equals the bit shifted in that many cycles earlier, plain or
# inverted. Unknown bits match nothing.
def measure(inputs, outputs):
    cycles = len(inputs)
    for delay in range(1, cycles - SHORTEST_WINDOW + 1):
        for inverted in (0, 1):
            if all(outputs[t] is not None and outputs[t] == inputs[t - delay] ^ inverted
                   for t in range(delay, cycles)):
                return delay, inverted
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["slice", "top"])
    parser.add_argument("record")
    parser.add_argument("report")
    parser.add_argument("slice_report", nargs="?")
    arguments = parser.parse_args()
    if arguments.level == "top" and not arguments.slice_report:
        fail("the top needs the slice's chain report")

    chains, unused = expected_chains(arguments.level, arguments.report, arguments.slice_report)
    inputs, outputs = read_record(arguments.record)
    if sorted(set(chains) | unused) != list(range(len(inputs))):
        fail(f"reports cover chains {sorted(set(chains) | unused)}, the bench has {len(inputs)}")

    longest = max(length for length, _ in chains.values())
    if len(inputs[0]) < longest + SHORTEST_WINDOW:
        fail(f"{len(inputs[0])} cycles recorded, {longest + SHORTEST_WINDOW} needed")

    failed = 0
    print(f"scan: {'chain':>5} {'expected':>8} {'inv':>3} {'measured':>8} {'inv':>3}  result")
    for index in range(len(inputs)):
        if index in unused:
            constant = all(value == 0 for value in outputs[index])
            print(f"scan: {index:5d} {'unused':>8} {'-':>3} {'tied 0' if constant else 'moving':>8} {'-':>3}  "
                  f"{'pass' if constant else 'FAIL'}")
            failed += not constant
            continue
        length, inverted = chains[index]
        result = measure(inputs[index], outputs[index])
        measured, measured_inverted = result if result else ("none", "-")
        good = result == (length, inverted)
        print(f"scan: {index:5d} {length:8d} {inverted:3d} {measured:>8} {measured_inverted:>3}  "
              f"{'pass' if good else 'FAIL'}")
        failed += not good

    if failed:
        fail(f"{failed} of {len(inputs)} chains")
    print(f"scan: PASS {len(inputs)} chains, {len(inputs[0])} cycles")


if __name__ == "__main__":
    main()
