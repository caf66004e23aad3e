#!/usr/bin/env python3
# ============================================================================
# hold_buffers_delay_cells.py
# Partition's smallest buffers turned into delay cells
# ============================================================================

# Every sg13g2_buf_1 of the finished partition becomes sg13g2_dlygate4sd3_1,
# as a hold repair that had run wild would leave it. Both cells have pins
# A and X, so the DEF still reads.
from damage import build_file, rewrite

DEF = build_file("rake_carrier/7_finish.def")


def swap(line):
    if line.lstrip().startswith("- ") and " sg13g2_buf_1 + " in line:
        return line.replace(" sg13g2_buf_1 + ", " sg13g2_dlygate4sd3_1 + ", 1)
    return line


changed = rewrite(DEF, swap)
if changed < 1000:
    raise SystemExit(f"damage not applied: only {changed} buffers swapped")
print(f"damaged: {changed} sg13g2_buf_1 cells swapped for sg13g2_dlygate4sd3_1")
