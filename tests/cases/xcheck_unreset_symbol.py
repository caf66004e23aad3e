#!/usr/bin/env python3
# ============================================================================
# xcheck_unreset_symbol.py
# Symbol output bit left unreset and never loaded
# ============================================================================

# The flip-flop of sym_data[0] in the top's synthesized netlist gets
# RESET_B tied high and its own output as D, so it keeps its power-up
# value through every symbol.
from damage import build_file, expect, rewrite

NETLIST = build_file("rake_top/synth.v")
FLOP = "\\u_sym_arbiter.sym_data[0]$"
inside = []


def hold(line):
    stripped = line.strip()
    if stripped.startswith("sg13g2_") and stripped.split()[1].startswith(FLOP):
        inside.append(stripped.split()[1])
    elif inside and stripped.startswith(".D("):
        return line[: line.index(".D(")] + ".D(sym_data[0]),\n"
    elif inside and stripped.startswith(".RESET_B("):
        inside.clear()
        return line[: line.index(".RESET_B(")] + ".RESET_B(1'b1)\n"
    elif stripped.startswith(");"):
        inside.clear()
    return line


expect(rewrite(NETLIST, hold), 2, "D and RESET_B of the sym_data[0] flip-flop")
