#!/usr/bin/env python3
# ============================================================================
# reset_skew.py
# Host reset with skewed reset trees, on the top's RTL
# ============================================================================

import argparse
import json
import sys
from pathlib import Path

from scan_shift import ROOT, CheckError, kit_models, run_simulator, show_tail

TOP = "rake_top"
DEFINE = "RAKE_TB_RESET_SKEW"
PLUSARGS = ("+test=resets", "+reset=host")


def file_list_lines():
    description = json.loads((ROOT / "designs" / f"{TOP}.json").read_text())
    bench = description["bench"]
    lines = [f"--timescale {bench['timescale']}", f"+define+{DEFINE}"] + kit_models()
    for folder in (description.get("inc") or []) + (bench.get("inc") or []):
        lines.append(f"+incdir+{ROOT / folder}")
    lines += [str(ROOT / path) for path in description["files"]]
    lines += [str(ROOT / path) for path in bench["files"]]
    lines += list(PLUSARGS)
    return lines


def main():
    parser = argparse.ArgumentParser(description="rst_host_n with one reset tree of the host link ahead of the other")
    parser.add_argument("--build", type=Path, default=ROOT / "build")
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()

    out = options.build / TOP / "reset_skew"
    out.mkdir(parents=True, exist_ok=True)
    file_list = out / "reset_skew.f"
    file_list.write_text("\n".join(file_list_lines()) + "\n")
    log = out / "reset_skew.log"
    try:
        code, output, seconds = run_simulator(file_list, log, options.timeout)
    except CheckError as error:
        print(f"FAIL reset_skew.{TOP}: {error}")
        return 1
    print(f"simulator exit {code} after {seconds:.0f} s, log {log}")

    cases = [line.strip() for line in output.splitlines() if "rst_host_n with the" in line]
    passed = code == 0 and "BENCH PASS" in output and "BENCH FAIL" not in output
    if len(cases) != 12:
        print(f"FAIL reset_skew.{TOP}: {len(cases)} of 12 skew cases ran")
        show_tail(output)
        return 1
    if not passed:
        print(f"FAIL reset_skew.{TOP}: the bench did not pass (exit {code})")
        show_tail(output)
        return 1
    print(f"PASS reset_skew.{TOP}: 12 of 12 skew cases, host tree and core tree first")
    return 0


if __name__ == "__main__":
    sys.exit(main())
