#!/usr/bin/env python3
# ============================================================================
# check_route.py
# Router markers, antennas and slack of a routed level
# ============================================================================
"""Usage: check_route.py LEVEL BUILD_FOLDER [PENDING_FILE]

Reads reports/6_eco_metrics.txt (router markers and antenna nets after the
ECO stage) and reports/7_finish_metrics.txt of the
level and judges each item. An item listed in the pending file under the key
route.LEVEL.ITEM is reported as open. Exits 1 on any failure, including a
missing report or an unparsed line.
"""

import pathlib
import sys

# Items and the bound each must meet
BOUNDS = {
    "router_violations": ("max", 0),
    "antenna_nets":      ("max", 0),
    "setup_slack_ns":    ("min", 0.0),
    "setup_tns_ns":      ("min", 0.0),
    "hold_slack_ns":     ("min", 0.0),
}
REPORTS = ("6_eco_metrics.txt", "7_finish_metrics.txt")


def read_pending(path):
    keys = set()
    if path is None or not path.exists():
        return keys
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and not line.startswith("#") and ":" not in fields[0]:
            keys.add(fields[0])
    return keys


def read_figures(folder):
    figures = {}
    for name in REPORTS:
        path = folder / "reports" / name
        if not path.exists():
            raise RuntimeError(f"missing report {path}")
        for line in path.read_text().splitlines():
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2 or fields[0] not in BOUNDS:
                raise RuntimeError(f"unparsed line in {path}: {line!r}")
            figures[fields[0]] = float(fields[1])
    missing = set(BOUNDS) - set(figures)
    if missing:
        raise RuntimeError(f"no figure for {', '.join(sorted(missing))}")
    return figures


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__)
        return 2
    level = sys.argv[1]
    folder = pathlib.Path(sys.argv[2])
    pending = read_pending(pathlib.Path(sys.argv[3]) if len(sys.argv) == 4 else None)
    try:
        figures = read_figures(folder)
    except RuntimeError as error:
        print(f"FAIL route.{level}: {error}")
        return 1

    failed = 0
    for item, (kind, bound) in BOUNDS.items():
        value = figures[item]
        ok = value <= bound if kind == "max" else value >= bound
        key = f"route.{level}.{item}"
        verdict = "PASS" if ok else ("OPEN" if key in pending else "FAIL")
        limit = f"at most {bound}" if kind == "max" else f"at least {bound}"
        print(f"{verdict} {key}: {value:g} ({limit})")
        failed += verdict == "FAIL"
    print(f"route check of {level}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
