#!/usr/bin/env python3
"""Writes the top's supply feed points into its sign-off configuration: on the
M7 straps of the routed DEF, every fifth strap of each supply (43.2 um) and
every 40 um up the die, where the compute die's upper grid lands.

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
        # a strap cut short beside a partition takes the points that lie on it
        points = [f'["M7", {x:.3f}, {y:.1f}]' for x in sorted(spans)[::5] for y in range(20, int(height), 40)
                  if any(low <= y <= high for low, high in spans[x])]
        lines.append(f"sources.{net} = [" + ", ".join(points) + "]")
    block = "# supply feed points, written by scripts/power_sources.py from the routed DEF\n[power]\n" + "\n".join(lines) + "\n"
    toml = open(toml_path).read()
    marker = re.search(r"# supply feed points, written by scripts/power_sources.py.*?\n\[power\]\nsources\.VDD = .*?\nsources\.VSS = .*?\n", toml, re.S)
    if not marker:
        raise SystemExit("power sources: no [power] block of this script in the configuration")
    open(toml_path, "w").write(toml[:marker.start()] + block + toml[marker.end():])
    print(f"power sources: {len(lines)} supplies written into {toml_path}")

main()
