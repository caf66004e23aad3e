#!/usr/bin/env python3
# ============================================================================
# strip_scan.py
# Netlist copy without scan outputs, for equivalence
# ============================================================================
"""Usage: strip_scan.py NETLIST OUTPUT TOP [PARTITION]

Writes a copy of a flat layout netlist in which the top module's scan_out
port becomes an internal wire, and the scan_in pins of every instance of
PARTITION are tied low, as they are in the RTL. The copy is proved against
a reference from which scan_out was removed too. Exits 1 when the port or a
partition's pin is not found, so that a changed netlist format cannot pass
unnoticed.
"""

import re
import sys


def strip_port(text, top):
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        raise RuntimeError(f"module {top} not found")
    ports = [port.strip() for port in header.group(1).split(",")]
    if "scan_out" not in ports:
        raise RuntimeError(f"module {top} has no port scan_out")
    ports.remove("scan_out")
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+\[\d+:0\]\s+scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
    if count != 1:
        raise RuntimeError("no declaration of output scan_out")
    return text


def tie_partition_inputs(text, partition):
    instance = re.compile(r"^\s*" + re.escape(partition) + r"\s+(\S+)\s*\(", re.M)
    pieces = []
    position = 0
    tied = 0
    for match in instance.finditer(text):
        end = text.index(");", match.end())
        body = text[match.end():end]
        pin = re.search(r"\.scan_in\s*\(", body)
        if pin is None:
            raise RuntimeError(f"instance {match.group(1)} has no scan_in pin")
        depth = 1
        cursor = pin.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(body[cursor], 0)
            cursor += 1
        body = body[:pin.start()] + ".scan_in(8'h00)" + body[cursor:]
        pieces.append(text[position:match.end()] + body)
        position = end
        tied += 1
    pieces.append(text[position:])
    return "".join(pieces), tied


def main():
    if len(sys.argv) not in (4, 5):
        print(__doc__)
        return 2
    netlist, output, top = sys.argv[1:4]
    partition = sys.argv[4] if len(sys.argv) == 5 else None
    try:
        text = strip_port(open(netlist).read(), top)
        if partition:
            text, tied = tie_partition_inputs(text, partition)
            if tied == 0:
                raise RuntimeError(f"no instance of {partition}")
            print(f"strip_scan: scan_in tied low on {tied} instances of {partition}")
    except RuntimeError as error:
        print(f"strip_scan: {error}")
        return 1
    with open(output, "w") as handle:
        handle.write(text)
    print(f"strip_scan: scan_out of {top} made internal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
