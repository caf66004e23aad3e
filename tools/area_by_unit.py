#!/usr/bin/env python3
# ============================================================================
# area_by_unit.py
# Cell area by unit from a per-module cell report
# ============================================================================

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--unit", action="append", default=[], metavar="MODULE")
parser.add_argument("--fold", action="append", default=[], metavar="PARENT/CHILD")
parser.add_argument("--top", required=True)
arguments = parser.parse_args()

# ----------------------------------------------------------------------------
# Module blocks
# ----------------------------------------------------------------------------
text = open(arguments.report).read()
pieces = re.split(r"^=== (.+?) ===$", text, flags=re.M)
modules = {}
children = {}
whole = None

for name, body in zip(pieces[1::2], pieces[2::2]):
    if name == "design hierarchy":
        whole = re.search(r"^\s+(\d+)\s+([\d.]+)\s+cells$", body, flags=re.M)
        continue
    usage = collections.Counter()
    area = collections.Counter()
    for match in re.finditer(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)$", body, flags=re.M):
        count, cell_area, cell = int(match.group(1)), float(match.group(2)), match.group(3)
        if cell == "cells":
            continue
        usage[cell] += count
        area[cell] += cell_area
    modules[name] = (usage, area)
    listed = re.search(r"submodules\n((?:\s+1\s+-\s+\S+\n)+)", body)
    children[name] = re.findall(r"-\s+(\S+)", listed.group(1)) if listed else []

if arguments.top not in modules:
    sys.exit(f"area_by_unit: no block for {arguments.top} in {arguments.report}")


# Variants carry a parameter hash (__1a2b) or a copy number ($1)
def base(name):
    return re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", name)


def kind(cell):
    if cell.startswith("RM_"):
        return "macro"
    if re.match(r"sg13g2_s?df", cell):
        return "flop"
    if re.match(r"sg13g2_dl", cell):
        return "latch"
    return "other"


# ----------------------------------------------------------------------------
# Attribution
# ----------------------------------------------------------------------------
units = [arguments.top] + arguments.unit
folds = {tuple(item.split("/")) for item in arguments.fold}
totals = {unit: collections.Counter() for unit in units}
instances = collections.Counter()


def visit(name, owner):
    unit = base(name)
    if unit in units and (base(owner), unit) not in folds:
        owner = name
        instances[unit] += 1
    if name not in modules:
        sys.exit(f"area_by_unit: no block for {name} in {arguments.report}")
    usage, area = modules[name]
    total = totals[base(owner)]
    for cell, count in usage.items():
        if kind(cell) == "macro":
            total["macros"] += count
            total["macro_area"] += area[cell]
            continue
        total["cells"] += count
        total["area"] += area[cell]
        total[kind(cell)] += count
    for child in children[name]:
        visit(child, owner)


visit(arguments.top, arguments.top)

# Every cell must land in exactly one unit
counted_cells = sum(totals[unit]["cells"] + totals[unit]["macros"] for unit in units)
counted_area = sum(totals[unit]["area"] + totals[unit]["macro_area"] for unit in units)
if not whole or int(whole.group(1)) != counted_cells or abs(float(whole.group(2)) - counted_area) > 1.0:
    sys.exit(f"area_by_unit: units hold {counted_cells} cells and {counted_area:.0f} um2, "
             f"the design {whole.group(1) if whole else 'no total'}")

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
cell_area = sum(totals[unit]["area"] for unit in units)
cells = sum(totals[unit]["cells"] for unit in units)
print(f"{'unit':24s} {'inst':>4s} {'cells':>7s} {'flops':>6s} {'latches':>7s} "
      f"{'area_um2':>9s} {'share':>6s} {'cells_each':>10s} {'um2_each':>9s}")
for unit in units:
    total = totals[unit]
    count = max(instances[unit], 1)
    print(f"{unit:24s} {instances[unit]:4d} {total['cells']:7d} {total['flop']:6d} {total['latch']:7d} "
          f"{total['area']:9.0f} {100 * total['area'] / cell_area:5.1f}% "
          f"{total['cells'] / count:10.0f} {total['area'] / count:9.0f}")
print(f"{'total':24s} {'':4s} {cells:7d} {sum(totals[u]['flop'] for u in units):6d} "
      f"{sum(totals[u]['latch'] for u in units):7d} {cell_area:9.0f} {100.0:5.1f}%")
print(f"macros {sum(totals[u]['macros'] for u in units)} "
      f"macro_area_um2 {sum(totals[u]['macro_area'] for u in units):.0f}")
