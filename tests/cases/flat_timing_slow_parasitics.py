#!/usr/bin/env python3
# ============================================================================
# flat_timing_slow_parasitics.py
# Partition's slow-corner capacitance tripled
# ============================================================================

# Every capacitance of the partition's slow SPEF is scaled by 3, which the
# top's flat timing reads into each partition instance.
from damage import build_file, rewrite

SPEF = build_file("rake_carrier/7_finish_slow.spef")
SCALE = 3.0
section = None


def scale(line):
    global section
    fields = line.split()
    if not fields:
        return line
    if fields[0].startswith("*"):
        section = fields[0]
        if section == "*D_NET" and len(fields) == 3:
            return f"*D_NET {fields[1]} {float(fields[2]) * SCALE:g}\n"
        return line
    if section == "*CAP" and len(fields) in (3, 4):
        return " ".join(fields[:-1] + [f"{float(fields[-1]) * SCALE:g}"]) + "\n"
    return line


changed = rewrite(SPEF, scale)
if changed < 1000:
    raise SystemExit(f"damage not applied: only {changed} capacitance lines scaled")
print(f"damaged: {changed} capacitance lines of {SPEF} scaled by {SCALE:g}")
