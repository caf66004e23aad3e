#!/usr/bin/env python3
# ============================================================================
# ir_sum.py
# Static IR drop of both levels, summed per rail
# ============================================================================
"""Usage: ir_sum.py SIGNOFF_FOLDER [PENDING_FILE]

Reads the worst static drop of each supply net from the IR logs of the top
(SIGNOFF_FOLDER/rake_top/ir/NET.log) and of the partition
(SIGNOFF_FOLDER/rake_carrier/ir/NET.log), each as a share of the supply,
and judges their sum against 3%. The partition's worst drop is counted on top of the top's worst,
wherever each lies. An item listed in the pending file under ir_sum.NET is
reported as open. Exits 1 on any failure, including a missing log, an
unparsed figure or a net found at one level only.
"""

import pathlib
import re
import sys

LEVELS = ("rake_top", "rake_carrier")
NETS = ("VDD", "VSS")
LIMIT_PERCENT = 3.0

FIGURES = {
    "worst_v": re.compile(r"^Worstcase IR drop\s*:\s*(\S+)\s*V\s*$"),
    "percent": re.compile(r"^Percentage drop\s*:\s*(\S+)\s*%\s*$"),
}


def read_pending(path):
    keys = set()
    if path is None or not path.exists():
        return keys
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and not line.startswith("#") and ":" not in fields[0]:
            keys.add(fields[0])
    return keys


def read_drop(log):
    if not log.exists():
        raise RuntimeError(f"missing IR log {log}")
    figures = {}
    for line in log.read_text().splitlines():
        for name, pattern in FIGURES.items():
            match = pattern.match(line.strip())
            if match:
                if name in figures:
                    raise RuntimeError(f"{log} gives {name} twice")
                figures[name] = float(match.group(1))
    missing = set(FIGURES) - set(figures)
    if missing:
        raise RuntimeError(f"no {', '.join(sorted(missing))} in {log}")
    return figures["worst_v"], figures["percent"]


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__)
        return 2
    folder = pathlib.Path(sys.argv[1])
    pending = read_pending(pathlib.Path(sys.argv[2]) if len(sys.argv) == 3 else None)

    failed = 0
    for net in NETS:
        key = f"ir_sum.{net}"
        try:
            drops = {level: read_drop(folder / level / "ir" / f"{net}.log") for level in LEVELS}
        except RuntimeError as error:
            print(f"FAIL {key}: {error}")
            failed += 1
            continue
        percent = sum(share for _, share in drops.values())
        parts = ", ".join(f"{level} {1000 * drop:.3f} mV" for level, (drop, _) in drops.items())
        verdict = "PASS" if percent <= LIMIT_PERCENT else ("OPEN" if key in pending else "FAIL")
        print(f"{verdict} {key}: {percent:.3f}% ({parts}; at most {LIMIT_PERCENT}%)")
        failed += verdict == "FAIL"
    print(f"IR-drop sum: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
