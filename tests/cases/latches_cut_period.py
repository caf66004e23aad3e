#!/usr/bin/env python3
# ============================================================================
# latches_cut_period.py
# Partition clock period cut to 1.5 ns
# ============================================================================

# The table latches then borrow less than their paths need, and the paths
# that leave them miss setup at the slow corner.
from pathlib import Path

from damage import build_file, expect, rewrite

build_file("rake_carrier/7_finish.v")
sdc = Path("constraints/rake_carrier.func.sdc")


def cut(line):
    if line.startswith("set period "):
        return "set period 1.5\n"
    return line


expect(rewrite(sdc, cut), 1, f"clock period in {sdc}")
