#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan shift simulation of a level's routed netlist
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 8
PARTITION = "rake_carrier"
SCAN_BENCH = ROOT / "tb" / "rake_scan_tb.sv"

# Scan flip-flops, plain flip-flops and lockup latches of the kit
SCAN_FLOP = re.compile(r"^\s*(sg13g2_sdf\w+)\s+\S+\s*\(", re.M)
PLAIN_FLOP = re.compile(r"^\s*(sg13g2_df\w+)\s+\S+\s*\(", re.M)
LOCKUP = re.compile(r"^\s*sg13g2_dllrq_\w+\s+\S+\s*\(", re.M)
PARTITION_INSTANCE = re.compile(r"^\s*rake_carrier\s+\S+\s*\(", re.M)


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Kit models
# ----------------------------------------------------------------------------
def kit_models():
    """Cell and SRAM models of the kit, as library files."""
    pdk_root = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    reference = pdk_root / "ihp-sg13g2" / "libs.ref"
    cells = reference / "sg13g2_stdcell" / "verilog"
    srams = reference / "sg13g2_sram" / "verilog"
    primitives = cells / "sg13g2_udp.v"
    libraries = [
        cells / "sg13g2_stdcell.v",
        srams / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        srams / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        srams / "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
        srams / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    ]
    for path in [primitives] + libraries:
        if not path.is_file():
            raise CheckError(f"kit model {path} not found")
    lines = ["+define+FUNCTIONAL", str(primitives)]
    lines += [f"-v {path}" for path in libraries]
    return lines


# ----------------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------------
def run_simulator(file_list, log_path, timeout):
    """Runs the simulator on a file list. Returns its exit code and output."""
    command = os.environ.get("SIMULATOR", "").strip()
    if not command:
        raise CheckError("SIMULATOR is not set (tools/simulate.mk defines it)")
    arguments = shlex.split(command) + ["-f", str(file_list)]
    (log_path.parent / (log_path.name + ".cmd")).write_text(shlex.join(arguments) + "\n")
    start = time.monotonic()
    try:
        result = subprocess.run(arguments, cwd=ROOT, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"simulator command not found: {arguments[0]}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulator ran past {timeout} s")
    seconds = time.monotonic() - start
    log_path.write_text(result.stdout)
    return result.returncode, result.stdout, seconds


def show_tail(text, lines=20):
    for line in text.splitlines()[-lines:]:
        print(f"    {line}")


# ----------------------------------------------------------------------------
# Chain report and netlist
# ----------------------------------------------------------------------------
def read_chains(path):
    """Flops, lockup latches and partitions of every chain in a report."""
    if not path.is_file():
        raise CheckError(f"chain report {path} not found")
    chains = {}
    pattern = re.compile(r"^chain\s+(\d+)\s+flops\s+(\d+)\s+lockups\s+(\d+)\s+partitions\s+(\d+)")
    for line in path.read_text().splitlines():
        found = pattern.match(line)
        if found:
            chain, flops, lockups, partitions = (int(value) for value in found.groups())
            chains[chain] = {"flops": flops, "lockups": lockups, "partitions": partitions}
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path} lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


def module_text(netlist, module):
    """Text of one module of a netlist."""
    if not netlist.is_file():
        raise CheckError(f"netlist {netlist} not found")
    text = netlist.read_text()
    found = re.search(rf"^\s*module\s+{re.escape(module)}\b.*?^\s*endmodule", text, re.M | re.S)
    if not found:
        raise CheckError(f"{netlist} has no module {module}")
    return found.group(0)


def count_cells(netlist, module):
    text = module_text(netlist, module)
    return {
        "partitions": len(PARTITION_INSTANCE.findall(text)),
        "scan": len(SCAN_FLOP.findall(text)),
        "plain": len(PLAIN_FLOP.findall(text)),
        "lockups": len(LOCKUP.findall(text)),
    }


def compare_counts(name, chains, cells):
    """Every flip-flop of the netlist must be on a chain of the report."""
    flops = sum(chain["flops"] for chain in chains.values())
    lockups = sum(chain["lockups"] for chain in chains.values())
    print(f"{name}: {cells['scan']} scan flip-flops, {cells['plain']} plain, "
          f"{cells['lockups']} lockup latches; report {flops} flops, {lockups} lockups")
    problems = []
    if cells["plain"]:
        problems.append(f"{name} has {cells['plain']} flip-flops without scan")
    if cells["scan"] != flops:
        problems.append(f"{name} has {cells['scan']} scan flip-flops, the report chains {flops}")
    if cells["lockups"] != lockups:
        problems.append(f"{name} has {cells['lockups']} lockup latches, the report {lockups}")
    for chain, entry in chains.items():
        if entry["partitions"] != cells["partitions"]:
            problems.append(f"chain {chain} runs through {entry['partitions']} partitions, "
                            f"{name} places {cells['partitions']}")
    return problems


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a routed netlist")
    parser.add_argument("level", choices=[PARTITION, "rake_top"])
    parser.add_argument("--build", default="build", help="build folder of the levels")
    parser.add_argument("--netlist", help="netlist of the level (default: its 7_finish.v)")
    parser.add_argument("--partition-netlist", help="netlist of the partition, for the top")
    parser.add_argument("--out", help="folder for the file list and log")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds")
    options = parser.parse_args()

    build = (ROOT / options.build).resolve()
    level = options.level
    netlist = Path(options.netlist or build / level / "7_finish.v").resolve()
    out = Path(options.out or build / level / "scan_shift").resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Chain lengths
    # A top chain runs through the top's own flops and then the same chain
    # of every partition in turn. Lockup latches add no stage.
    chains = read_chains(build / level / "reports" / "scan_chains.txt")
    problems = compare_counts(level, chains, count_cells(netlist, level))
    lengths = [chains[chain]["flops"] for chain in range(CHAINS)]
    netlists = [netlist]
    if level != PARTITION:
        partition_netlist = Path(options.partition_netlist or build / PARTITION / "7_finish.v").resolve()
        partition_chains = read_chains(build / PARTITION / "reports" / "scan_chains.txt")
        problems += compare_counts(PARTITION, partition_chains, count_cells(partition_netlist, PARTITION))
        for chain in range(CHAINS):
            lengths[chain] += chains[chain]["partitions"] * partition_chains[chain]["flops"]
        netlists.append(partition_netlist)

    # File list and plusargs
    file_list = out / "scan_shift.f"
    lines = kit_models()
    lines += [f"-v {path}" for path in netlists]
    if level != PARTITION:
        lines.append("+define+RAKE_SCAN_TOP")
    lines.append("+nospecify")
    lines.append(str(SCAN_BENCH))
    lines.append(f"+seed={options.seed}")
    lines += [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    file_list.write_text("\n".join(lines) + "\n")

    print(f"{level}: shifting {CHAINS} chains of {min(lengths)} to {max(lengths)} flops, netlist {netlist}")
    code, output, seconds = run_simulator(file_list, out / "scan_shift.log", options.timeout)
    print(f"{level}: simulator exit {code} after {seconds:.0f} s, log {out / 'scan_shift.log'}")

    # Results
    pattern = re.compile(r"^CHAIN (\d+) length (\d+) measured (-?\d+) random (\d+) zeros (\d+) ones (\d+) "
                         r"unknown (\d+).*\b(PASS|FAIL)$")
    results = {}
    for line in output.splitlines():
        found = pattern.match(line.strip())
        if found:
            chain = int(found.group(1))
            results[chain] = found
    passed = 0
    for chain in range(CHAINS):
        found = results.get(chain)
        if not found:
            print(f"chain {chain}  FAIL  no result")
            continue
        length, measured, random, zeros, ones, unknown = (int(value) for value in found.groups()[1:7])
        verdict = found.group(8)
        if length != lengths[chain] or measured != lengths[chain]:
            verdict = "FAIL"
        print(f"chain {chain}  length {lengths[chain]:5d}  measured {measured:5d}  wrong bits: "
              f"random {random}  zeros {zeros}  ones {ones}  unknown {unknown}  {verdict}")
        passed += verdict == "PASS"

    if code != 0 or "SCAN PASS" not in output:
        problems.append(f"simulation did not end with SCAN PASS (exit {code})")
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems and passed == CHAINS:
        show_tail(output)
    print(f"{passed} passed, {CHAINS - passed} failed")
    return 0 if passed == CHAINS and not problems else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)
