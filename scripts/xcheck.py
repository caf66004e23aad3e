#!/usr/bin/env python3
# ============================================================================
# xcheck.py
# Four-state check of rake_top's outputs after reset
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

from scan_shift import ROOT, PARTITION, CheckError, kit_models, run_simulator, show_tail

TOP = "rake_top"
XCHECK_BENCH = [ROOT / "tb" / "rake_tb_host.sv", ROOT / "tb" / "rake_xcheck_tb.sv"]
SIGNALS = ("sym_valid", "sym_data", "host_in_ready", "host_out_valid", "host_out_data", "scan_out_in_reset")
VIEWS = ("rtl", "synth", "final")


def design_sources(level):
    """RTL files and include folders of a level's design description."""
    description = json.loads((ROOT / "designs" / f"{level}.json").read_text())
    lines = [f"+incdir+{ROOT / folder}" for folder in description.get("inc") or []]
    lines += [str(ROOT / path) for path in description["files"]]
    return lines


# ----------------------------------------------------------------------------
# File lists by view
# ----------------------------------------------------------------------------
# rtl    the top and partition RTL
# synth  the top's synthesized netlist, the partition as RTL
# final  both routed netlists
def view_sources(view, build, options):
    if view == "rtl":
        return design_sources(TOP)
    top_netlist = Path(options.netlist or build / TOP / ("synth.v" if view == "synth" else "7_finish.v"))
    if not top_netlist.is_file():
        raise CheckError(f"netlist {top_netlist} not found")
    if view == "synth":
        return [f"-v {top_netlist.resolve()}"] + design_sources(PARTITION)
    partition_netlist = Path(options.partition_netlist or build / PARTITION / "7_finish.v")
    if not partition_netlist.is_file():
        raise CheckError(f"netlist {partition_netlist} not found")
    return ["+nospecify", f"-v {top_netlist.resolve()}", f"-v {partition_netlist.resolve()}"]


def check_view(view, build, out, options):
    """Runs one view. Returns a list of problems, empty when it passed."""
    file_list = out / f"xcheck_{view}.f"
    lines = kit_models() + view_sources(view, build, options) + [str(path) for path in XCHECK_BENCH]
    file_list.write_text("\n".join(lines) + "\n")

    log = out / f"xcheck_{view}.log"
    code, output, seconds = run_simulator(file_list, log, options.timeout)
    print(f"{view}: simulator exit {code} after {seconds:.0f} s, log {log}")

    problems = []
    pattern = re.compile(r"^SIGNAL (\S+) checks (\d+) unknown (\d+) (\S+)$")
    judged = []
    for line in output.splitlines():
        found = pattern.match(line.strip())
        if found:
            name, checks, unknown, verdict = found.groups()
            judged.append(name)
            print(f"{view}: {name:18s} checks {int(checks):6d}  unknown {int(unknown):6d}  {verdict}")
            if int(checks) == 0:
                problems.append(f"{name} never valid in the run")
            elif int(unknown) != 0:
                problems.append(f"{name} unknown in {unknown} of {checks} samples")
            elif verdict != "PASS":
                problems.append(f"{name} judged {verdict}")
        elif line.startswith(("SYMBOLS", "LONGCODE", "RESPONSES", "RUN")):
            print(f"{view}: {line.strip().lower()}")
    for name in SIGNALS:
        if name not in judged:
            problems.append(f"{name} has no result")
    if code != 0 or "XCHECK PASS" not in output:
        problems.append(f"simulation did not end with XCHECK PASS (exit {code})")
        show_tail(output)
    return problems


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Four-state check of the top's outputs after reset")
    parser.add_argument("views", nargs="*", metavar="VIEW", help="rtl, synth or final (default: all three)")
    parser.add_argument("--build", default="build", help="build folder of the levels")
    parser.add_argument("--netlist", help="top netlist in place of the view's own")
    parser.add_argument("--partition-netlist", help="partition netlist for the final view")
    parser.add_argument("--out", help="folder for the file lists and logs")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each view")
    options = parser.parse_args()

    views = options.views or list(VIEWS)
    for view in views:
        if view not in VIEWS:
            parser.error(f"unknown view {view}")
    build = (ROOT / options.build).resolve()
    out = Path(options.out or build / TOP / "xcheck").resolve()
    out.mkdir(parents=True, exist_ok=True)

    passed = 0
    for view in views:
        try:
            problems = check_view(view, build, out, options)
        except CheckError as error:
            problems = [str(error)]
        for problem in problems:
            print(f"{view}: FAIL: {problem}")
        print(f"{view}: {'FAIL' if problems else 'PASS'}")
        passed += not problems

    print(f"{passed} passed, {len(views) - passed} failed")
    return 0 if passed == len(views) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)
