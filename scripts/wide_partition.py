#!/usr/bin/env python3
# ============================================================================
# wide_partition.py
# Partition testbench on a twelve-finger build
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

from scan_shift import ROOT, CheckError, kit_models, run_simulator, show_tail

LEVEL = "rake_carrier"
FINGERS = 12

# With ten fingers or more a chip-queue SRAM serves four fingers and takes
# each finger's write once every 128 cycles, a schedule that the five
# fingers built never use. These parts of the boundaries run depend on it.
PARTS = ("order", "stop", "disable")

# File, and the one declaration in it that sets the finger count
WIDENED = {
    "rtl/rake_carrier.sv": r"(parameter\s+int\s+FINGERS\s*=\s*)5\b",
    "tb/rake_carrier_tb.sv": r"(localparam\s+int\s+FINGERS\s*=\s*)5\b",
}


def widened_copy(relative, pattern, folder):
    """A copy of a source with the finger count set to FINGERS."""
    text = (ROOT / relative).read_text()
    widened, count = re.subn(pattern, rf"\g<1>{FINGERS}", text)
    if count != 1:
        raise CheckError(f"{relative}: {count} finger-count declarations where 1 was expected")
    copy = folder / Path(relative).name
    copy.write_text(f"// Copy of {relative} with FINGERS = {FINGERS}, written by scripts/wide_partition.py\n" + widened)
    return copy


def file_list_lines(folder, part):
    description = json.loads((ROOT / "designs" / f"{LEVEL}.json").read_text())
    bench = description["bench"]
    copies = {relative: widened_copy(relative, pattern, folder) for relative, pattern in WIDENED.items()}
    lines = [f"--timescale {bench['timescale']}"] + kit_models()
    for include in (description.get("inc") or []) + (bench.get("inc") or []):
        lines.append(f"+incdir+{ROOT / include}")
    for relative in description["files"] + bench["files"]:
        lines.append(str(copies.get(relative, ROOT / relative)))
    if set(copies) - set(description["files"] + bench["files"]):
        raise CheckError("a widened source is not in the design's file lists")
    lines += ["+test=boundaries", f"+part={part}", f"+period_ns={description['clocks'][0]['period_ns']}"]
    return lines


def main():
    parser = argparse.ArgumentParser(description=f"boundaries parts of the partition bench with FINGERS = {FINGERS}")
    parser.add_argument("--build", type=Path, default=ROOT / "build")
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()

    out = options.build / LEVEL / "wide"
    out.mkdir(parents=True, exist_ok=True)
    failed = 0
    for part in PARTS:
        try:
            file_list = out / f"{part}.f"
            file_list.write_text("\n".join(file_list_lines(out, part)) + "\n")
            log = out / f"{part}.log"
            code, output, seconds = run_simulator(file_list, log, options.timeout)
        except CheckError as error:
            print(f"FAIL wide.{LEVEL}.{part}: {error}")
            failed += 1
            continue
        found = re.search(r"FIGURE fingers_per_carrier (\d+)", output)
        lines = output.strip().splitlines()
        passed = code == 0 and lines and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in output
        if not found or int(found.group(1)) != FINGERS:
            print(f"FAIL wide.{LEVEL}.{part}: the bench did not find {FINGERS} fingers, log {log}")
            show_tail(output)
            failed += 1
        elif not passed:
            print(f"FAIL wide.{LEVEL}.{part}: the bench did not pass (exit {code}, {seconds:.0f} s), log {log}")
            show_tail(output)
            failed += 1
        else:
            print(f"PASS wide.{LEVEL}.{part}: boundaries part {part} with FINGERS = {FINGERS} in {seconds:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
