#!/usr/bin/env python3
# ============================================================================
# ir_sum_partition_drop.py
# Partition's VDD drop raised to 2.95%
# ============================================================================

# With the top's 0.06% the sum of both levels is 3.01%, over the 3% that
# the levels share.
from damage import build_file, expect, rewrite

LOG = build_file("signoff/rake_carrier/ir/VDD.log")


def raise_drop(line):
    if line.startswith("Worstcase IR drop"):
        return "Worstcase IR drop: 3.54e-02 V\n"
    if line.startswith("Percentage drop"):
        return "Percentage drop  : 2.95 %\n"
    return line


expect(rewrite(LOG, raise_drop), 2, "worst-case and percentage drop of the partition's VDD")
