#!/usr/bin/env python3
# ============================================================================
# flat_timing_boundary_part.py
# Top's part of one boundary net lost
# ============================================================================

# In the stitched slow SPEF of the top, the net on u_carrier3/scan_out[0]
# loses every capacitor on the top's own nodes, as a read that keeps only
# the partition's part would leave it. Its resistors stay, so that the
# net is still whole and timed. The partition pin's own capacitance stays
# too.
from damage import build_file, rewrite

PIN = "u_carrier3/scan_out[0]"
SECTIONS = ("*CONN", "*CAP", "*RES", "*END")
SPEF = build_file("rake_top/flat/7_finish_slow.spef")
TABLE = build_file("rake_top/flat/7_finish_slow.tsv")

net_name = None
with open(TABLE) as table:
    for line in table:
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 4 and PIN in fields[1].split(","):
            net_name = fields[0]
if net_name is None:
    raise SystemExit(f"damage not applied: {TABLE} lists no net on {PIN}")

# The net's token, the partition pin's node and the top's own cells
instance, _, pin = PIN.partition("/")
token = net_name
instance_token = instance
path_roots = set()
names = {}
with open(SPEF) as source:
    for line in source:
        if line.startswith("*D_NET"):
            break
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
            names[fields[0]] = fields[1]
            if fields[1] == net_name:
                token = fields[0]
            if fields[1] == instance:
                instance_token = fields[0]
            if "/" in fields[1]:
                path_roots.add(fields[1].split("/")[0])
join_node = f"{instance_token}:{pin}"

# The top's part: every node that the top's cell pins reach through the
# net's resistors without passing the partition pin
connections, resistors = [], []
with open(SPEF) as source:
    inside = False
    section = None
    for line in source:
        fields = line.split()
        if line.startswith("*D_NET"):
            if inside:
                break
            inside = fields[1] == token
        elif inside and fields and fields[0] in SECTIONS:
            section = fields[0]
        elif inside and section == "*CONN":
            connections.append(fields[1])
        elif inside and section == "*RES":
            resistors.append(fields[1:3])
def top_cell(node):
    owner = node.rpartition(":")[0]
    name = names.get(owner, owner)
    return "/" not in name and name not in path_roots


reached = set()
waiting = [node for node in connections if top_cell(node)]
while waiting:
    node = waiting.pop()
    if node in reached or node == join_node:
        continue
    reached.add(node)
    for first, second in resistors:
        if node in (first, second):
            waiting.append(second if node == first else first)
if not reached:
    raise SystemExit(f"damage not applied: no top cell on {net_name} ({PIN})")

inside = False
section = None


def remove(line):
    global inside, section
    fields = line.split()
    if line.startswith("*D_NET"):
        inside = fields[1] == token
        return line
    if not inside:
        return line
    if fields and fields[0] in SECTIONS:
        section = fields[0]
        inside = section != "*END"
        return line
    if section == "*CAP" and fields[1] in reached:
        return ""
    return line


removed = rewrite(SPEF, remove)
if removed == 0:
    raise SystemExit(f"damage not applied: no capacitor of {net_name} ({PIN}) found in {SPEF}")
print(f"damaged: {removed} capacitors on {len(reached)} top nodes of {net_name} ({PIN}) removed from {SPEF}")
