#!/usr/bin/env python3
# ============================================================================
# sram_liberty.py
# SRAM Liberty copy without its power groups
# ============================================================================
import re
import sys

POWER_GROUP = re.compile(r'^\s*(internal_power|leakage_power)\s*\(\s*\)\s*\{')
LEAKAGE_VALUE = re.compile(r'^\s*cell_leakage_power\s*:')


def strip(lines):
    kept = []
    removed = 0
    depth = 0
    for number, line in enumerate(lines, 1):
        if depth:
            depth += line.count('{') - line.count('}')
            if depth < 0:
                sys.exit(f"sram_liberty: unbalanced braces at line {number}")
            continue
        if POWER_GROUP.match(line):
            removed += 1
            depth = line.count('{') - line.count('}')
            continue
        if LEAKAGE_VALUE.match(line):
            removed += 1
            continue
        kept.append(line)
    if depth:
        sys.exit("sram_liberty: a power group is not closed at the end of the file")
    return kept, removed


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: sram_liberty.py KIT_LIBERTY COPY")
    source, target = sys.argv[1:]
    with open(source) as handle:
        lines = handle.readlines()

    kept, removed = strip(lines)
    text = ''.join(kept)

    # The copy must still be one library with one cell, and hold no energy
    if not re.search(r'^\s*library\s*\(', text, re.M) or len(re.findall(r'^\s*cell\s*\(', text, re.M)) != 1:
        sys.exit(f"sram_liberty: {source} is not a library of one cell")
    if removed == 0 or re.search(r'\b(rise_power|fall_power|leakage_power)\s*\(', text):
        sys.exit(f"sram_liberty: power groups of {source} not found or not all removed")

    with open(target, 'w') as handle:
        handle.write(text)
    print(f"sram_liberty: {target} written, {removed} power groups and values removed")


if __name__ == '__main__':
    main()
