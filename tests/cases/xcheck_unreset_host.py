#!/usr/bin/env python3
# ============================================================================
# xcheck_unreset_host.py
# Host reset synchronizer's clear tied off
# ============================================================================

# Both stages of u_host_reset in the top's synthesized netlist get RESET_B
# tied high, so rst_host_n never clears the host domain.
from damage import build_file, expect, rewrite

NETLIST = build_file("rake_top/synth.v")
inside = []


def untie(line):
    stripped = line.strip()
    if stripped.startswith("sg13g2_") and "\\u_host_reset.u_sync.stage" in stripped:
        inside.append(stripped.split()[1])
    elif inside and stripped.startswith(".RESET_B("):
        inside.clear()
        return line[: line.index(".RESET_B(")] + ".RESET_B(1'b1)\n"
    elif stripped.startswith(");"):
        inside.clear()
    return line


expect(rewrite(NETLIST, untie), 2, "RESET_B of u_host_reset.u_sync stages")
