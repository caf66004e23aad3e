#!/usr/bin/env python3
# ============================================================================
# clocks_late_sram_clock.py
# One scheduled SRAM clock net loaded heavily
# ============================================================================

# The net from the first schedule buffer to its SRAM clock pin gets 400
# times its capacitance and 20 times its resistance at both corners, as a
# long detour would give it. That pin's clock then arrives after the
# registers' instead of ahead of them, whatever its intent.
from damage import build_file, rewrite

NET = "clock_schedule_0_net"
SCALE = 400.0
RESISTANCE_SCALE = 20.0

for corner in ("slow", "fast"):
    spef = build_file(f"rake_carrier/7_finish_{corner}.spef")
    name = NET
    with open(spef) as source:
        for line in source:
            fields = line.split()
            if len(fields) == 2 and fields[1] == NET and fields[0].startswith("*"):
                name = fields[0]
                break
            if line.startswith("*D_NET"):
                break
    inside = False
    section = None

    def load(line):
        global inside, section
        fields = line.split()
        if line.startswith("*"):
            section = fields[0] if fields else None
        if line.startswith("*D_NET"):
            inside = fields[1] == name
            if inside:
                return f"*D_NET {name} {float(fields[2]) * SCALE:g}\n"
            return line
        if inside and line.startswith("*END"):
            inside = False
        if inside and section == "*CAP" and len(fields) == 3 and fields[0].isdigit():
            return f"{fields[0]} {fields[1]} {float(fields[2]) * SCALE:g}\n"
        if inside and section == "*RES" and len(fields) == 4 and fields[0].isdigit():
            return f"{' '.join(fields[:3])} {float(fields[3]) * RESISTANCE_SCALE:g}\n"
        return line

    changed = rewrite(spef, load)
    if changed < 2:
        raise SystemExit(f"damage not applied: {NET} ({name}) not found in {spef}")
    print(f"damaged: {NET} ({name}) in {spef}, {changed} lines scaled")
