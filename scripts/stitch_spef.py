#!/usr/bin/env python3
# ============================================================================
# stitch_spef.py
# One SPEF of the flat top from both levels
# ============================================================================
"""Usage: stitch_spef.py TOP_SPEF PARTITION_SPEF OUTPUT_SPEF OUTPUT_TABLE

Writes the parasitics of the whole flat design at one corner. Every net of
the partition is written under the path of each partition instance, and
every net that crosses a partition's edge becomes one net that holds the
top's part and the partition's part, joined at the partition pin. The
table lists each such net with the capacitance of both parts in pF.
"""

import os
import sys

HEADER_KEYS = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION",
               "*DESIGN_FLOW", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER",
               "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
SHARED_KEYS = ("*DESIGN_FLOW", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER",
               "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
DIRECTIONS = ("I", "O", "B")


class SpefError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
class Net:
    def __init__(self, name, total, where):
        self.name = name
        self.total = total
        self.where = where
        self.conn = []
        self.caps = []
        self.res = []

    def cap_sum(self):
        return sum(cap[-1] for cap in self.caps)


class Spef:
    """A SPEF as far as this design's extraction writes it. Every line is
    parsed, and a line of any other form stops the run."""

    def __init__(self, path, keep_net=None):
        self.path = path
        self.header = {}
        self.header_lines = []
        self.names = {}
        self.ports = {}
        self.kept = []
        self.keep_net = keep_net
        self._read()

    def fail(self, number, message):
        raise SpefError(f"{self.path}:{number}: {message}")

    def name(self, token):
        if token.startswith("*"):
            if token not in self.names:
                raise SpefError(f"{self.path}: {token} is not in the name map")
            return self.names[token]
        return token

    def nets(self):
        """Every net of the file, read again from disk."""
        yield from self._lines(nets_only=True)

    def _read(self):
        for net in self._lines(nets_only=False):
            if self.keep_net and self.keep_net(self, net):
                self.kept.append(net)

    def _lines(self, nets_only):
        section = "header"
        net = None
        with open(self.path) as source:
            for number, line in enumerate(source, 1):
                fields = line.split()
                if not fields:
                    continue
                key = fields[0]

                # Header, name map and ports
                if section == "header":
                    if key in HEADER_KEYS:
                        if not nets_only:
                            self.header[key] = " ".join(fields[1:])
                            self.header_lines.append(line.rstrip("\n"))
                        continue
                    if key == "*NAME_MAP" and len(fields) == 1:
                        section = "names"
                        continue
                    if key == "*PORTS" and len(fields) == 1:
                        section = "ports"
                        continue
                    self.fail(number, f"unknown header line: {line.strip()}")
                if section == "names":
                    if len(fields) == 2 and key.startswith("*") and key[1:].isdigit():
                        if not nets_only:
                            if key in self.names:
                                self.fail(number, f"{key} mapped twice")
                            self.names[key] = fields[1]
                        continue
                    if key == "*PORTS" and len(fields) == 1:
                        section = "ports"
                        continue
                    if key == "*D_NET":
                        section = "nets"
                    else:
                        self.fail(number, f"unknown name map line: {line.strip()}")
                if section == "ports":
                    if len(fields) == 2 and fields[1] in DIRECTIONS and not key.startswith("*"):
                        if not nets_only:
                            self.ports[key] = fields[1]
                        continue
                    if key == "*D_NET":
                        section = "nets"
                    else:
                        self.fail(number, f"unknown port line: {line.strip()}")

                # Nets
                if key == "*D_NET":
                    if net is not None:
                        self.fail(number, f"*D_NET before *END of {net.name}")
                    if len(fields) != 3:
                        self.fail(number, f"unknown *D_NET line: {line.strip()}")
                    net = Net(fields[1], self.number(number, fields[2]), number)
                    section = "net"
                    continue
                if net is None:
                    self.fail(number, f"line outside a net: {line.strip()}")
                if key in ("*CONN", "*CAP", "*RES") and len(fields) == 1:
                    section = key
                    continue
                if key == "*END" and len(fields) == 1:
                    yield net
                    net = None
                    section = "nets"
                    continue
                if section == "*CONN" and key in ("*I", "*P"):
                    net.conn.append(self.connection(number, fields))
                    continue
                if section == "*CAP" and key.isdigit() and len(fields) in (3, 4):
                    net.caps.append((*fields[1:-1], self.number(number, fields[-1])))
                    continue
                if section == "*RES" and key.isdigit() and len(fields) == 4:
                    net.res.append((fields[1], fields[2], self.number(number, fields[3])))
                    continue
                self.fail(number, f"unknown line in net {net.name}: {line.strip()}")
        if net is not None:
            raise SpefError(f"{self.path}: net {net.name} has no *END")
        if section not in ("nets", "names", "ports"):
            raise SpefError(f"{self.path}: ends in its {section}")

    def number(self, number, text):
        try:
            return float(text)
        except ValueError:
            self.fail(number, f"not a number: {text}")

    def connection(self, number, fields):
        """(kind, node, direction, cell), where a port has no cell."""
        if len(fields) < 3 or fields[2] not in DIRECTIONS:
            self.fail(number, f"unknown connection: {' '.join(fields)}")
        cell = None
        if len(fields) == 5 and fields[3] == "*D":
            cell = fields[4]
        elif len(fields) != 3:
            self.fail(number, f"unknown connection attributes: {' '.join(fields)}")
        return (fields[0][1:], fields[1], fields[2], cell)


def split_node(node):
    """(owner, pin or subnode), or (node, None) for a port."""
    owner, delimiter, tail = node.rpartition(":")
    if not delimiter:
        return node, None
    return owner, tail


def plain(name):
    """A name as the timer prints it, without SPEF escapes."""
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
class Stitcher:
    def __init__(self, top_path, partition_path):
        self.partition = Spef(partition_path, keep_net=self.holds_port)
        self.cell = self.partition.header.get("*DESIGN", "").strip('"')
        if not self.cell:
            raise SpefError(f"{partition_path}: no *DESIGN")
        self.port_nets = {}
        for net in self.partition.kept:
            port = self.partition_port(net)
            if port in self.port_nets:
                raise SpefError(f"{partition_path}: port {port} has two nets")
            self.port_nets[port] = net
        missing = sorted(set(self.partition.ports) - set(self.port_nets))
        if missing:
            raise SpefError(f"{partition_path}: port {missing[0]} has no net"
                            f" ({len(missing)} ports without one)")
        self.port_tokens = {net.name: port for port, net in self.port_nets.items()}

        self.top = Spef(top_path, keep_net=lambda spef, net: bool(self.partition_pins(spef, net)))
        for key in SHARED_KEYS:
            if self.top.header.get(key) != self.partition.header.get(key):
                raise SpefError(f"{key} differs: {self.top.header.get(key)!r} in {top_path},"
                                f" {self.partition.header.get(key)!r} in {partition_path}")
        if self.top.header.get("*DIVIDER") != "/" or self.top.header.get("*DELIMITER") != ":":
            raise SpefError("only the divider / and the delimiter : are handled")
        self.join_boundary_nets()
        top_last = max((int(key[1:]) for key in self.top.names), default=0)
        partition_last = max((int(key[1:]) for key in self.partition.names), default=0)
        self.offsets = {instance: top_last + index * partition_last
                        for index, instance in enumerate(self.instances)}
        self.grounded = 0

    @staticmethod
    def holds_port(spef, net):
        return any(kind == "P" for kind, _, _, _ in net.conn)

    def partition_port(self, net):
        ports = [self.partition.name(node) for kind, node, _, _ in net.conn if kind == "P"]
        if len(ports) != 1 or ports[0] not in self.partition.ports:
            raise SpefError(f"{self.partition.path}:{net.where}: net {net.name} holds"
                            f" ports {ports}, and only one known port a net is handled")
        return ports[0]

    def partition_pins(self, spef, net):
        """(instance, pin, node) of each partition pin on a top net."""
        pins = []
        for kind, node, _, cell in net.conn:
            if kind == "I" and cell == self.cell:
                owner, pin = split_node(node)
                pins.append((spef.name(owner), pin, node))
        return pins

    @staticmethod
    def last_subnode(net):
        last = 0
        for element in net.caps + net.res:
            for node in element[:-1]:
                owner, tail = split_node(node)
                if owner == net.name and tail is not None and tail.isdigit():
                    last = max(last, int(tail))
        return last

    def join_boundary_nets(self):
        """Each partition pin's top net, and where the subnodes of the
        partition's part go in it. They are renumbered as subnodes of the
        top net, because the timer counts a coupling capacitor only on a
        node of the net that it is reading."""
        self.instance_tokens = {}
        self.boundary = {}
        self.subnodes = {}
        for net in self.top.kept:
            next_subnode = self.last_subnode(net)
            pins = self.partition_pins(self.top, net)
            for instance, pin, node in pins:
                if pin not in self.port_nets:
                    raise SpefError(f"{self.top.path}:{net.where}: net {net.name} reaches"
                                    f" {instance}/{pin}, which is not a port of {self.partition.path}")
                if (instance, pin) in self.subnodes:
                    raise SpefError(f"{self.top.path}: {instance}/{pin} is on two nets")
                self.instance_tokens.setdefault(instance, split_node(node)[0])
                self.subnodes[(instance, pin)] = (net.name, next_subnode)
                next_subnode += self.last_subnode(self.port_nets[pin])
            self.boundary[net.name] = pins
        if not self.instance_tokens:
            raise SpefError(f"{self.top.path}: no instance of {self.cell}")
        self.instances = sorted(self.instance_tokens)
        for instance in self.instances:
            for port in self.partition.ports:
                if (instance, port) not in self.subnodes:
                    raise SpefError(f"{instance}/{port} has the partition's part but no net in"
                                    f" {self.top.path}")

    # Node names
    def partition_node(self, instance, node, where):
        owner, tail = split_node(node)
        if tail is None:
            port = self.partition.name(owner)
            if port not in self.partition.ports:
                raise SpefError(f"{self.partition.path}: node {node} in net {where} is neither"
                                f" a port nor a pin or subnode")
            return f"{self.instance_tokens[instance]}:{port}"
        if owner in self.port_tokens and tail.isdigit():
            top_net, base = self.subnodes[(instance, self.port_tokens[owner])]
            return f"{top_net}:{base + int(tail)}"
        if owner.startswith("*"):
            if owner not in self.partition.names:
                raise SpefError(f"{self.partition.path}: {owner} is not in the name map (net {where})")
            return f"*{int(owner[1:]) + self.offsets[instance]}:{tail}"
        return f"{instance}/{owner}:{tail}"

    def partition_net_name(self, instance, name):
        if name.startswith("*"):
            if name not in self.partition.names:
                raise SpefError(f"{self.partition.path}: net {name} is not in the name map")
            return f"*{int(name[1:]) + self.offsets[instance]}"
        return f"{instance}/{name}"

    def top_node(self, node, where):
        owner, _ = split_node(node)
        if owner.startswith("*") and owner not in self.top.names:
            raise SpefError(f"{self.top.path}: {owner} is not in the name map (net {where})")
        return node

    # Output
    def write(self, spef_path, table_path):
        rows = []
        spef_next = spef_path + ".next"
        with open(spef_next, "w") as out:
            for line in self.top.header_lines:
                if line.split()[0] == "*PROGRAM":
                    line = '*PROGRAM "stitch_spef.py"'
                out.write(line + "\n")
            out.write("\n*NAME_MAP\n")
            for key, name in self.top.names.items():
                out.write(f"{key} {name}\n")
            for instance in self.instances:
                offset = self.offsets[instance]
                for key, name in self.partition.names.items():
                    out.write(f"*{int(key[1:]) + offset} {instance}/{name}\n")
            out.write("\n*PORTS\n")
            for port, direction in self.top.ports.items():
                out.write(f"{port} {direction}\n")

            for net in self.top.nets():
                if net.name in self.boundary:
                    rows.append(self.write_boundary_net(out, net, self.boundary[net.name]))
                else:
                    self.write_net(out, self.top, net.name, net, lambda node: self.top_node(node, net.name))

            for net in self.partition.nets():
                if net.name in self.port_tokens:
                    continue
                for instance in self.instances:
                    self.write_net(out, self.partition, self.partition_net_name(instance, net.name), net,
                                   lambda node: self.partition_node(instance, node, net.name))

        table_next = table_path + ".next"
        with open(table_next, "w") as table:
            table.write(f"# top\t{self.top.path}\n# partition\t{self.partition.path}\n")
            table.write("net\tpins\ttop_pf\tpartition_pf\n")
            for name, pins, top_cap, partition_cap in rows:
                table.write(f"{plain(name)}\t{plain(','.join(pins))}\t{top_cap:.7g}\t{partition_cap:.7g}\n")
        os.replace(spef_next, spef_path)
        os.replace(table_next, table_path)
        return rows

    def write_boundary_net(self, out, net, pins):
        name = self.top.name(net.name)
        self.check_total(self.top, net, net.cap_sum())
        conn = [entry for entry in net.conn if entry[3] != self.cell]
        ground = {}
        coupling = []
        resistors = []
        top_nodes = set()
        for cap in net.caps:
            if len(cap) == 2:
                node = self.top_node(cap[0], name)
                ground[node] = ground.get(node, 0.0) + cap[1]
            else:
                coupling.append((self.top_node(cap[0], name), self.top_node(cap[1], name), cap[2]))
        for first, second, value in net.res:
            resistors.append((self.top_node(first, name), self.top_node(second, name), value))
            top_nodes.update((first, second))

        partition_cap = 0.0
        for instance, pin, join_node in pins:
            part = self.port_nets[pin]
            self.check_total(self.partition, part, part.cap_sum())
            if net.res and join_node not in top_nodes:
                raise SpefError(f"{self.top.path}: net {name} has no resistor on {join_node}")
            own_pins = {node for kind, node, _, _ in part.conn if kind == "I"}
            for kind, node, direction, cell in part.conn:
                if kind == "I":
                    conn.append((kind, self.partition_node(instance, node, part.name), direction, cell))
            for cap in part.caps:
                node = self.partition_node(instance, cap[0], part.name)
                if len(cap) == 2:
                    ground[node] = ground.get(node, 0.0) + cap[1]
                    continue
                owner, tail = split_node(cap[0])
                if tail is not None and not (owner == part.name and tail.isdigit()):
                    # A partition pin lies on the partition's own net, where
                    # the timer drops a coupling capacitor of the top's net,
                    # so it is grounded at the pin as the timer would
                    # ground it.
                    if cap[0] not in own_pins:
                        raise SpefError(f"{self.partition.path}:{part.where}: coupling capacitor"
                                        f" of net {part.name} on {cap[0]}, which is not on that net")
                    ground[node] = ground.get(node, 0.0) + cap[2]
                    self.grounded += 1
                    continue
                coupling.append((node, self.partition_node(instance, cap[1], part.name), cap[2]))
            part_nodes = set()
            for first, second, value in part.res:
                first = self.partition_node(instance, first, part.name)
                second = self.partition_node(instance, second, part.name)
                resistors.append((first, second, value))
                part_nodes.update((first, second))
            if part.res and join_node not in part_nodes:
                raise SpefError(f"{self.partition.path}: net {part.name} has no resistor on port {pin}")
            partition_cap += part.cap_sum()

        top_cap = net.cap_sum()
        out.write(f"\n*D_NET {net.name} {top_cap + partition_cap:.9g}\n*CONN\n")
        for kind, node, direction, cell in conn:
            out.write(f"*{kind} {node} {direction}" + (f" *D {cell}" if cell else "") + "\n")
        out.write("*CAP\n")
        index = 0
        for node, value in ground.items():
            index += 1
            out.write(f"{index} {node} {value:.9g}\n")
        for first, second, value in coupling:
            index += 1
            out.write(f"{index} {first} {second} {value:.9g}\n")
        out.write("*RES\n")
        for index, (first, second, value) in enumerate(resistors, 1):
            out.write(f"{index} {first} {second} {value:.9g}\n")
        out.write("*END\n")
        return name, [f"{instance}/{pin}" for instance, pin, _ in pins], top_cap, partition_cap

    def write_net(self, out, spef, name, net, node):
        self.check_total(spef, net, net.cap_sum())
        out.write(f"\n*D_NET {name} {net.total:.9g}\n*CONN\n")
        for kind, pin, direction, cell in net.conn:
            out.write(f"*{kind} {node(pin)} {direction}" + (f" *D {cell}" if cell else "") + "\n")
        out.write("*CAP\n")
        for index, cap in enumerate(net.caps, 1):
            nodes = " ".join(node(part) for part in cap[:-1])
            out.write(f"{index} {nodes} {cap[-1]:.9g}\n")
        out.write("*RES\n")
        for index, (first, second, value) in enumerate(net.res, 1):
            out.write(f"{index} {node(first)} {node(second)} {value:.9g}\n")
        out.write("*END\n")

    @staticmethod
    def check_total(spef, net, total):
        # The net's stated total must be the sum of its capacitors.
        if abs(net.total - total) > 1e-9 + 1e-4 * abs(total):
            raise SpefError(f"{spef.path}:{net.where}: net {net.name} states {net.total:g} pF"
                            f" and its capacitors sum to {total:g} pF")


def main():
    if len(sys.argv) != 5:
        print(__doc__)
        return 2
    top, partition, spef, table = sys.argv[1:]
    try:
        stitcher = Stitcher(top, partition)
        rows = stitcher.write(spef, table)
    except (SpefError, OSError) as error:
        print(f"stitch_spef: {error}", file=sys.stderr)
        return 1
    added = max(rows, key=lambda row: row[2])
    print(f"stitch_spef: {len(rows)} nets cross the edge of {len(stitcher.instances)} instances,"
          f" top parts {sum(row[2] for row in rows) * 1000:.2f} fF in all,"
          f" largest {added[2] * 1000:.2f} fF on {added[0]},"
          f" {stitcher.grounded} coupling capacitors grounded at partition pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
