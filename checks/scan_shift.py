#!/usr/bin/env python3
"""Scan shift on a netlist"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

CHAINS = 8
CLOCKS = {"clk", "ring_clk"}
TESTBENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
TIMEOUT_S = 900

FLOP = re.compile(r"^\s*(sg13g2_(?:s?e?df|dll|dlh)\w*)\s+\\?(\S+)")
# Spare flops are placed after stitching with a tied clock, so no chain holds them
SPARE_PREFIX = "spare_"
EMPTY_CELL = re.compile(r"^\s*sg13g2_(?:fill|decap)_\d+\s+\S+\s*\(\s*\)\s*;\s*$")


def read_chains(path):
    """Chain number, clock and length from the stitcher's report; None on anything unparsed"""
    chains = {}
    errors = []
    header = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[:3] == ["chain", "clock", "length"]:
                header = True
                continue
            if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
                errors.append(f"{path}:{number}: unparsed line: {line.strip()}")
                continue
            chains[int(fields[0])] = (fields[1], int(fields[2]), fields[3], fields[4])
    if not header:
        errors.append(f"{path}: no header line")
    if sorted(chains) != list(range(CHAINS)):
        errors.append(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for chain, (clock, length, _, _) in sorted(chains.items()):
        if clock not in CLOCKS or length < 1:
            errors.append(f"{path}: chain {chain} has clock {clock} and length {length}")
    return chains, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the stitcher")
    parser.add_argument("--simulator", required=True, help="gate-level simulator command, top included")
    parser.add_argument("--work", required=True, help="folder for the copy and the log")
    parser.add_argument("--spares-on-chains", default="",
                        help="comma-separated spare flops that a trial change stitches into chains")
    args = parser.parse_args()

    passed = 0
    failed = 0
    start = time.time()
    os.makedirs(args.work, exist_ok=True)

    # Read the chains
    chains, errors = read_chains(args.chains)
    for error in errors:
        print(f"FAIL chains: {error}")
    if errors:
        print(f"0 passed, {len(errors)} failed")
        return 1
    total = sum(length for _, length, _, _ in chains.values())
    print(f"scan shift: {CHAINS} chains, {total} flops in {args.chains}")

    # Count the flops, spares apart, and drop the empty fill cells from a copy
    flops = {}
    spares = []
    copy = os.path.join(args.work, "netlist_sim.v")
    with open(args.netlist) as source, open(copy, "w") as sink:
        for line in source:
            if EMPTY_CELL.match(line):
                continue
            match = FLOP.match(line)
            if match and match.group(2).startswith(SPARE_PREFIX):
                spares.append(match.group(2))
            elif match:
                flops[match.group(1)] = flops.get(match.group(1), 0) + 1
            sink.write(line)
    found = sum(flops.values())
    kinds = ", ".join(f"{count} {cell}" for cell, count in sorted(flops.items()))
    listed = [name for name in args.spares_on_chains.split(",") if name]
    unknown = sorted(set(listed) - set(spares))
    stitched = len(listed) - len(unknown)
    apart = f"{len(spares) - stitched} spare flops on no chain and not shifted"
    if stitched:
        apart += f", {stitched} listed spares counted into the chains for a trial change"
    if unknown:
        print(f"FAIL flops: listed spares not in {args.netlist}: {', '.join(unknown[:3])}")
        failed += 1
    elif found + stitched == total:
        print(f"PASS flops: {found} of the design in {args.netlist} ({kinds}), as many as the chains hold"
              f"{' with the listed spares' if stitched else ''}; {apart}")
        passed += 1
    else:
        print(f"FAIL flops: {found} of the design in {args.netlist} ({kinds}), but the chains hold {total}; {apart}")
        failed += 1

    # Shift every chain in the simulator
    plusargs = []
    for chain, (clock, length, _, _) in sorted(chains.items()):
        plusargs += [f"+length{chain}={length}", f"+clock{chain}={clock}"]
    command = shlex.split(args.simulator) + [copy, TESTBENCH] + plusargs
    log_path = os.path.join(args.work, "simulation.log")
    print(f"scan shift: simulating {args.netlist}, log in {log_path}")
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(word) for word in command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = None
    with open(log_path) as log:
        lines = log.read().splitlines()

    # Take each chain's verdict from the testbench
    verdicts = {}
    closing = None
    for line in lines:
        match = re.search(r"\b(PASS|FAIL) chain (\d+): (.*)", line)
        if match:
            verdicts[int(match.group(2))] = (match.group(1), match.group(3))
        match = re.fullmatch(r"(\d+) passed, (\d+) failed", line.strip())
        if match:
            closing = (int(match.group(1)), int(match.group(2)))
    for chain in range(CHAINS):
        clock, length, first, last = chains[chain]
        if chain not in verdicts:
            print(f"FAIL chain {chain}: no verdict from the testbench")
            failed += 1
        elif verdicts[chain][0] == "PASS":
            print(f"PASS chain {chain}: {verdicts[chain][1]}")
            passed += 1
        else:
            print(f"FAIL chain {chain}: {verdicts[chain][1]} (from {first} to {last})")
            failed += 1

    # Trust no pass from a run that ended badly
    chain_passes = sum(1 for verdict, _ in verdicts.values() if verdict == "PASS")
    if status is None:
        print(f"FAIL simulation: timed out after {TIMEOUT_S} s")
        failed += 1
    elif closing is None:
        print(f"FAIL simulation: exit {status} without a closing line, see {log_path}")
        for line in lines[-10:]:
            print(f"  {line}")
        failed += 1
    elif closing != (chain_passes, CHAINS - chain_passes) or (status == 0) != (chain_passes == CHAINS):
        print(f"FAIL simulation: exit {status} and '{closing[0]} passed, {closing[1]} failed' "
              f"against {chain_passes} chains passed")
        failed += 1

    print(f"scan shift: took {time.time() - start:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
