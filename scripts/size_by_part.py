#!/usr/bin/env python3
"""Count a routed DEF's instances by the part of the flow that added them.

usage: size_by_part.py LEVEL DEF

Parts are told apart by master (macros, taps, fill) and by the instance
names that placement, repair, the tree builder and the ECO stage give their
cells. Every other instance is synthesised logic. Prints an RST table.
"""
import re
import sys
from collections import Counter

PARTS = [
    ("synthesised logic", None),
    ("logic restructured by timing repair", r"remap"),
    ("bus repeaters and slew buffers", r"(load_slew|max_length|wire|rebuffer|split)\d"),
    ("hold cells", r"(hold|eco_hold)\d"),
    ("port buffers", r"(input|output)\d"),
    ("clock trees", r"(clkbuf_|cts|.*_shift_delay)"),
    ("scan buffers", r"(scan_exit|eco_scan_delay|eco_scan_drive)\d|scan_(port|in)_buffer_\d"),
    ("taps", None),
    ("macros", None),
]


def part_of(name, master):
    if re.match(r"(FILLER|DECAP)", master):
        return None
    if master.startswith("TAPCELL"):
        return "taps"
    if master == "d2d_link" or master.startswith("fakeram") or master.startswith("fakeregfile"):
        return "macros"
    leaf = name.replace("\\", "")
    for part, pattern in PARTS:
        if pattern and re.match(pattern, leaf):
            return part
    return "synthesised logic"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    level, def_path = sys.argv[1:]
    counts = Counter()
    fill = 0
    declared = None
    seen = 0
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if not match:
                continue
            seen += 1
            part = part_of(*match.groups())
            if part is None:
                fill += 1
            else:
                counts[part] += 1
    if declared is None or seen != declared:
        sys.exit(f"size_by_part: {def_path}: read {seen} components of {declared}")

    total = sum(counts.values())
    print(f".. list-table:: Routed {level}, instances by part (scripts/size_by_part.py)")
    print("   :header-rows: 1")
    print()
    print("   * - Part")
    print("     - Instances")
    for part, _ in PARTS:
        print(f"   * - {part}")
        print(f"     - {counts[part]:,}")
    print("   * - total, fill and decap cells not counted")
    print(f"     - {total:,}")
    print("   * - without taps and macros")
    print(f"     - {total - counts['taps'] - counts['macros']:,}")
    print(f"\n{fill:,} fill and decap cells")


if __name__ == "__main__":
    main()
