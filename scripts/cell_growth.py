#!/usr/bin/env python3
# ============================================================================
# cell_growth.py
# Cells added by each layout stage, by kind
# ============================================================================
"""Count the cells of a level's stage DEFs by the repair that added them.

Usage: cell_growth.py LEVEL_DIR LEF... [--config CFG] [--stages S1,S2,...] [--roots N]
"""

import argparse
import collections
import os
import re
import sys

STAGES = ["1_floorplan", "2_scan", "4_place", "5_cts", "6_route", "6_eco", "7_finish"]

# ----------------------------------------------------------------------------
# Kinds
# ----------------------------------------------------------------------------
# Cells of the synthesized netlist keep their names through every stage. A
# new cell takes the first kind whose rule matches its name or master. A
# buffer or inverter that repair added is then traced back through other
# such cells to the net that synthesis left, and counts as part of a fanout
# tree where that net drove more loads than the fanout limit.
SYNTHESIZED = "synthesized"
NAMED_KINDS = [
    ("antenna diodes", lambda name, master: master.startswith("sg13g2_antenna")),
    ("tie cells",      lambda name, master: master.startswith("sg13g2_tie")),
    ("clock tree",     lambda name, master: re.match(r"(clkbuf|clkload|clock_schedule|test_clock_delay)", name)),
    ("hold buffers",   lambda name, master: name.startswith("hold")),
    ("port buffers",   lambda name, master: re.fullmatch(r"(input|output)\d+", name)),
    ("lockup latches", lambda name, master: name.startswith("scan_lockup")),
]
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")
FANOUT_TREE = "fanout trees"
REPAIR_BUFFERS = "other repair buffers"
REMAPPED = "remapped logic"
KINDS = [SYNTHESIZED] + [kind for kind, _ in NAMED_KINDS] + [FANOUT_TREE, REPAIR_BUFFERS, REMAPPED]
TRACED = {FANOUT_TREE, REPAIR_BUFFERS, "port buffers", "hold buffers"}


def read_lefs(paths):
    """Size and output pins of every macro in the LEF files."""
    area, outputs = {}, collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro and len(words) >= 4:
                    area[macro] = float(words[1]) * float(words[3])
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return area, outputs


def read_def(path):
    """Components (name to master) and nets (name to list of (inst, pin))."""
    components, nets = {}, {}
    section, current = None, None
    with open(path) as design:
        for line in design:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                words = stripped.split()
                components[words[1]] = words[2]
            elif section == "nets":
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    nets[current] = []
                if current is not None:
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped):
                        nets[current].append((inst, pin))
                if stripped.endswith(";"):
                    current = None
    return components, nets


def named_kind(name, master, synthesized):
    if name in synthesized:
        return SYNTHESIZED
    for kind, rule in NAMED_KINDS:
        if rule(name, master):
            return kind
    return REPAIR_BUFFERS if BUFFER.match(master) else REMAPPED


def classify(components, nets, outputs, synthesized, fanout_of, fanout_limit):
    """Kind of every cell, and the synthesized net behind each flow buffer."""
    driver_of, input_net = {}, {}
    for net, pins in nets.items():
        for inst, pin in pins:
            master = components.get(inst)
            if master is None:
                continue
            if pin in outputs.get(master, ()):
                driver_of[net] = inst
            elif pin == "A":
                input_net[inst] = net
    kinds = {name: named_kind(name, master, synthesized) for name, master in components.items()}
    roots = {}
    for name, kind in kinds.items():
        if kind not in TRACED:
            continue
        net = input_net.get(name)
        for _ in range(1000):
            driver = driver_of.get(net)
            if driver is None or kinds.get(driver) not in TRACED:
                break
            net = input_net.get(driver)
        roots[name] = net
        if kind == REPAIR_BUFFERS and fanout_of.get(net, 0) > fanout_limit:
            kinds[name] = FANOUT_TREE
    return kinds, roots


def leaf_loads(components, nets, outputs):
    """Loads of every net, through the buffers and inverters on it."""
    output_net, loads = {}, {}
    for net, pins in nets.items():
        loads[net] = []
        for inst, pin in pins:
            master = components.get(inst)
            if master is None:
                continue
            if pin in outputs.get(master, ()):
                output_net[inst] = net
            else:
                loads[net].append(inst)
    counted = {}

    def count(net, depth=0):
        if net in counted:
            return counted[net]
        total = 0
        for inst in loads.get(net, []):
            if BUFFER.match(components[inst]) and inst in output_net and depth < 100:
                total += count(output_net[inst], depth + 1)
            else:
                total += 1
        counted[net] = total
        return total

    return {net: count(net) for net in nets}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level_dir")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--stages", default=",".join(STAGES))
    parser.add_argument("--config", help="the level's layout settings, for SCAN_FLOP_MAP")
    parser.add_argument("--fanout-limit", type=int, default=8)
    parser.add_argument("--roots", type=int, default=12,
                        help="nets of the synthesized netlist with the most flow buffers")
    args = parser.parse_args()

    area, outputs = read_lefs(args.lefs)
    scan_twin = {}
    if args.config:
        with open(args.config) as config:
            found = re.search(r"set ::env\(SCAN_FLOP_MAP\)\s*\{([^}]*)\}", config.read())
        if found:
            masters = found.group(1).split()
            scan_twin = dict(zip(masters[0::2], masters[1::2]))
    stages = [stage for stage in args.stages.split(",")
              if os.path.exists(os.path.join(args.level_dir, stage + ".def"))]
    if not stages:
        sys.exit("cell_growth: no stage DEF in %s" % args.level_dir)

    reference, reference_nets = read_def(os.path.join(args.level_dir, stages[0] + ".def"))
    reference = {name: master for name, master in reference.items() if not master.startswith("RM_")}
    missing = {master for master in reference.values() if master not in area}
    if missing:
        sys.exit("cell_growth: no LEF size for %s" % " ".join(sorted(missing)))
    # Loads of each net once the scan swap has joined scan_en, counted
    # through the buffers that synthesis placed, which placement drops
    scan_stage = os.path.join(args.level_dir, "2_scan.def")
    if os.path.exists(scan_stage):
        _, reference_nets = read_def(scan_stage)
    fanout_of = leaf_loads(reference, reference_nets, outputs)

    # ------------------------------------------------------------------------
    # Counts and areas by stage
    # ------------------------------------------------------------------------
    table = collections.OrderedDict()
    for stage in stages:
        components, nets = read_def(os.path.join(args.level_dir, stage + ".def"))
        components = {name: master for name, master in components.items()
                      if not master.startswith(("RM_", "sg13g2_fill", "sg13g2_decap"))}
        kinds, roots = classify(components, nets, outputs, reference, fanout_of, args.fanout_limit)
        counts = collections.Counter()
        areas = collections.Counter()
        scan_area = resize_area = 0.0
        for name, master in components.items():
            kind = kinds[name]
            counts[kind] += 1
            areas[kind] += area[master]
            if kind == SYNTHESIZED:
                plain = reference[name]
                twin = scan_twin.get(plain, plain) if master != plain else plain
                scan_area += area[twin] - area[plain]
                resize_area += area[master] - area[twin]
        removed = sum(1 for name in reference if name not in components)
        table[stage] = (counts, areas, scan_area, resize_area, removed)

    width = 12
    print("%-24s" % "Cells" + "".join("%*s" % (width, stage) for stage in stages))
    for kind in KINDS:
        if any(table[stage][0][kind] for stage in stages):
            print("%-24s" % kind + "".join("%*d" % (width, table[stage][0][kind]) for stage in stages))
    print("%-24s" % "synthesized removed" + "".join("%*d" % (width, table[stage][4]) for stage in stages))
    print("%-24s" % "total" + "".join("%*d" % (width, sum(table[stage][0].values())) for stage in stages))
    print()
    print("%-24s" % "Area (um2)" + "".join("%*s" % (width, stage) for stage in stages))
    print("%-24s" % "synthesized as netlist" + "".join(
        "%*.0f" % (width, table[stage][1][SYNTHESIZED] - table[stage][2] - table[stage][3]) for stage in stages))
    print("%-24s" % "scan swap" + "".join("%*.0f" % (width, table[stage][2]) for stage in stages))
    print("%-24s" % "resizing" + "".join("%*.0f" % (width, table[stage][3]) for stage in stages))
    for kind in KINDS[1:]:
        if any(table[stage][0][kind] for stage in stages):
            print("%-24s" % kind + "".join("%*.0f" % (width, table[stage][1][kind]) for stage in stages))
    print("%-24s" % "total" + "".join("%*.0f" % (width, sum(table[stage][1].values())) for stage in stages))

    # ------------------------------------------------------------------------
    # Nets behind the flow buffers of the last stage
    # ------------------------------------------------------------------------
    count = collections.Counter(roots.values())
    by_kind = collections.defaultdict(collections.Counter)
    for name, net in roots.items():
        by_kind[net][kinds[name]] += 1
    print()
    print("Synthesized nets with the most flow buffers (%s)" % stages[-1])
    for net, number in count.most_common(args.roots):
        split = ", ".join("%s %d" % item for item in by_kind[net].most_common())
        print("%6d  %-44s %6d loads  (%s)" % (number, net, fanout_of.get(net, -1), split))


if __name__ == "__main__":
    main()
