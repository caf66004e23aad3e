#!/usr/bin/env python3
# ============================================================================
# route_violations.py
# Router markers left after the partition's ECO
# ============================================================================

from damage import build_file, expect, rewrite

METRICS = build_file("rake_carrier/reports/6_eco_metrics.txt")


def markers(line):
    if line.split()[:1] == ["router_violations"]:
        return "router_violations 14\n"
    return line


expect(rewrite(METRICS, markers), 1, "router_violations set to 14")
