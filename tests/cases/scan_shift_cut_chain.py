#!/usr/bin/env python3
# ============================================================================
# scan_shift_cut_chain.py
# One scan flip-flop's chain input tied low
# ============================================================================

# The first scan flip-flop in the partition's routed netlist takes 0 on SCD
# instead of the chain, which cuts one chain in two.
from damage import build_file, rewrite

NETLIST = build_file("rake_carrier/7_finish.v")
cut = []


def tie(line):
    stripped = line.strip()
    if not cut and stripped.startswith(".SCD(") and stripped.endswith("),"):
        cut.append(stripped)
        return line[: line.index(".SCD(")] + ".SCD(1'b0),\n"
    return line


rewrite(NETLIST, tie)
if not cut:
    raise SystemExit("damage not applied: no SCD connection found")
print(f"damaged: {cut[0]} tied to 1'b0 in {NETLIST}")
