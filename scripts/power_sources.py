#!/usr/bin/env python3
"""Writes the top's supply feed points: on the M7 straps, every fifth strap
pair (43.2 um) and every 40 um up the die, where the compute die's upper grid
lands. The strap geometry is the top grid's (flow/celle_d2d_pdn.tcl)."""
import sys

DIE_WIDTH = 897.97
DIE_HEIGHT = 183.06
OFFSET, WIDTH, SPACING, PITCH = 2.0, 0.544, 0.128, 8.64

def points(first):
    out = []
    k = 0
    while True:
        x = first + k * PITCH
        if x > DIE_WIDTH - 1.0:
            break
        for y in range(20, int(DIE_HEIGHT), 40):
            out.append(f'["M7", {x:.3f}, {y:.1f}]')
        k += 5
    return out

vdd = points(OFFSET + WIDTH / 2)
vss = points(OFFSET + WIDTH + SPACING + WIDTH / 2)
sys.stdout.write("# supply feed points, written by scripts/power_sources.py\n")
sys.stdout.write("[power]\n")
sys.stdout.write("sources.VDD = [" + ", ".join(vdd) + "]\n")
sys.stdout.write("sources.VSS = [" + ", ".join(vss) + "]\n")
