#!/usr/bin/env python3
# ============================================================================
# floorplan_flipped_sram.py
# Deskew SRAM flipped to face its neighbour's back
# ============================================================================

# g_deskew[2] stands R0 with its pins south across the 150 um channel. As
# MX (FS in DEF) its pins face g_deskew[3], 10 um away.
from damage import build_file, expect, rewrite

DEF = build_file("rake_carrier/4_place.def")
MACRO = "- u_combiner.g_deskew\\[2\\].u_sram.u_macro "


def flip(line):
    if line.lstrip().startswith(MACRO) and line.rstrip().endswith(") N ;"):
        return line.rstrip()[: -len("N ;")] + "FS ;\n"
    return line


expect(rewrite(DEF, flip), 1, "orientation of u_combiner.g_deskew[2] from N to FS")
