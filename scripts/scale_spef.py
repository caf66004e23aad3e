#!/usr/bin/env python3
# ============================================================================
# scale_spef.py
# Corner copy of an extracted SPEF
# ============================================================================
"""Usage: scale_spef.py INPUT OUTPUT FACTOR

Writes a copy of a SPEF with every resistance, capacitance (coupling ones
too) and net total multiplied by FACTOR, for the slow corner's maximum and
the fast corner's minimum RC.
"""

import sys


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    section = None
    scaled = 0
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            text = line.strip()
            if text.startswith("*D_NET"):
                fields = text.split()
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                section = None
            elif text.startswith("*CAP"):
                section = "cap"
            elif text.startswith("*RES"):
                section = "res"
            elif text.startswith("*"):
                section = None
            elif section and text and text[0].isdigit():
                fields = text.split()
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                scaled += 1
            out.write(line)
    if scaled == 0:
        print(f"scale_spef: no resistance or capacitance in {source}")
        return 1
    print(f"scale_spef: {scaled} values of {source} scaled by {factor}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
