#!/usr/bin/env python3
"""Writes the top's supply feed points into its sign-off configuration: where
the compute die's upper grid lands, every 40 um in both directions, each on
the nearest M7 strap of the supply in the routed DEF.

usage: power_sources.py DEF TOML   (rewrites the [power] block of TOML)
"""
import re
import sys

def straps(def_text, net):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    block = def_text[def_text.index("SPECIALNETS"):]
    start = re.search(rf"^\s*- {net}\b", block, re.M)
    if not start:
        raise SystemExit(f"power sources: no special net {net} in the DEF")
    body = block[start.end():]
    body = body[:body.index(";")]
    spans = {}
    for x1, y1, x2, y2 in re.findall(r"M7 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", body):
        if x1 == x2:
            spans.setdefault(int(x1) / units, []).append((int(y1) / units, int(y2) / units))
    if not spans:
        raise SystemExit(f"power sources: no vertical M7 strap of {net} in the DEF")
    return spans, units

def main():
    def_path, toml_path = sys.argv[1], sys.argv[2]
    text = open(def_path).read()
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    lines = []
    for net in ("VDD", "VSS"):
        spans, units = straps(text, net)
        height = int(die.group(4)) / units
        # each landing point of the 40 um grid takes the nearest strap that
        # runs through its row; a strap cut short beside a partition is passed by
        width = int(die.group(3)) / units
        points = []
        for landing_x in range(20, int(width), 40):
            for y in range(20, int(height), 40):
                through = [x for x in spans if any(low <= y <= high for low, high in spans[x])]
                if through:
                    x = min(through, key=lambda strap: abs(strap - landing_x))
                    points.append(f'["M7", {x:.3f}, {y:.1f}]')
        lines.append(f"sources.{net} = [" + ", ".join(points) + "]")
    block = "# supply feed points, written by scripts/power_sources.py from the routed DEF\n[power]\n" + "\n".join(lines) + "\n"
    toml = open(toml_path).read()
    marker = re.search(r"# supply feed points, written by scripts/power_sources.py.*?\n\[power\]\nsources\.VDD = .*?\nsources\.VSS = .*?\n", toml, re.S)
    if not marker:
        raise SystemExit("power sources: no [power] block of this script in the configuration")
    open(toml_path, "w").write(toml[:marker.start()] + block + toml[marker.end():])
    print(f"power sources: {len(lines)} supplies written into {toml_path}")

main()
