#!/usr/bin/env python3
# ============================================================================
# scan_missing_lockup.py
# Top scan chain 3 without its first lockup latch
# ============================================================================

# The latch scan_lockup_3_0 joins the host domain's last flip-flop of chain
# 3 to the sample domain's first. Its loads are moved onto its input net,
# so the chain passes from clk_host to clk_smp directly.
import re

from damage import build_file, expect, rewrite

DEF = build_file("rake_top/4_place.def")
LATCH = "scan_lockup_3_0"
PIN = re.compile(r"\( (\S+) (\S+) \)")

loads = None
with open(DEF) as source:
    for line in source:
        if f"( {LATCH} Q )" in line:
            loads = [pin for pin in PIN.findall(line) if pin[0] != LATCH]
            break
if not loads:
    raise SystemExit(f"no loads of {LATCH}/Q found")
moved = " ".join(f"( {inst} {pin} )" for inst, pin in loads)


def bypass(line):
    if f"( {LATCH} D )" in line:
        return line.replace(f"( {LATCH} D )", moved)
    if f"( {LATCH} Q )" in line:
        for inst, pin in loads:
            line = line.replace(f" ( {inst} {pin} )", "")
        return line
    return line


expect(rewrite(DEF, bypass), 2, f"nets at {LATCH}, loads {moved}")
