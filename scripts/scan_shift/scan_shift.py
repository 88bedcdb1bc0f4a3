#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Scan shift simulation of every chain of a netlist
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, HERE)

import netlist_chains  # noqa: E402

LEVELS = {
    "lane": {"top": "bsd_lane", "chains": 2, "tb_top": 0},
    "top":  {"top": "bsd_top", "chains": 18, "tb_top": 1},
}

TESTBENCH = os.path.join(ROOT, "tb", "bsd_scan_tb.sv")
SRAM_MODEL = os.path.join(ROOT, "scripts", "reset_xsim", "fakeram_256x64.v")

# Stream of the testbench: 16 zeros, the marker, 16 zeros, then 0011
MARKER = 16
PATTERN_AT = 33
WINDOW = 2 * MARKER + 1

# Shift cycles beyond the longest chain counted in the netlist
MARGIN = PATTERN_AT + 128

# Verilator has two states, so an unknown value shows as a difference
# between runs from different starts of every register.
STARTS = [
    ("ones", ["+verilator+rand+reset+1"]),
    ("seed 1", ["+verilator+rand+reset+2", "+verilator+seed+1"]),
    ("seed 2", ["+verilator+rand+reset+2", "+verilator+seed+2"]),
]

BUILD_SECONDS = 1200
RUN_SECONDS = 300


def stream_bit(cycle):
    if cycle == MARKER:
        return 1
    if cycle < PATTERN_AT:
        return 0
    return 1 if (cycle - PATTERN_AT) % 4 >= 2 else 0


# ============================================================================
# Netlist
# ============================================================================

def cut_link(netlist, flop, out):
    """Copy of a flat netlist with the scan input of one flop tied low."""
    with open(netlist) as handle:
        text = handle.read()
    escaped = re.escape(flop)
    pattern = re.compile(r"(\s\\?" + escaped + r"\s*\([^;]*?\.SI\()([^)]*)(\))", re.DOTALL)
    text, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
    if count != 1:
        sys.exit(f"FAIL: scan input of {flop} not found for the cut")
    with open(out, "w") as handle:
        handle.write(text)


# ============================================================================
# Simulation
# ============================================================================

def run(command, log, seconds, cores):
    if cores:
        command = ["taskset", "-c", cores] + command
    with open(log, "w") as handle:
        try:
            process = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            return f"timed out after {seconds} s"
    if process.returncode != 0:
        return f"exit status {process.returncode}"
    return None


def read_record(path, chains):
    outputs = [[] for _ in range(chains)]
    with open(path) as handle:
        header = handle.readline().split()
        if header[:2] != ["chains", str(chains)]:
            raise ValueError(f"{path}: unexpected header {' '.join(header)}")
        for number, line in enumerate(handle):
            fields = line.split()
            if len(fields) != 3 or int(fields[0]) != number or len(fields[2]) != chains:
                raise ValueError(f"{path}: unreadable line {number + 2}")
            for index in range(chains):
                outputs[index].append(fields[2][chains - 1 - index])
    return outputs


def analyse(output):
    """Length, inversion and first fault of one chain's output stream.
    After shift edge c, scan_out shows the bit shifted in at edge c - L + 1."""
    cycles = len(output)
    stream = [str(stream_bit(cycle)) for cycle in range(cycles)]
    window = "".join(stream[:WINDOW])
    inverted = window.translate(str.maketrans("01", "10"))
    text = "".join(output)

    # Every place where the window appears, in either polarity. The start
    # contents can show it too, since a long run of followers shifts out one
    # value many times, so the chain's length is the first lag from which
    # the whole rest of the output is the stream.
    found = []
    for pattern, parity in ((window, 0), (inverted, 1)):
        lag = text.find(pattern)
        while lag >= 0:
            found.append((lag, parity))
            lag = text.find(pattern, lag + 1)
    if not found:
        tail = text[-64:]
        unknown = sum(1 for value in text if value not in "01")
        detail = f"stuck at {tail[-1]}" if len(set(tail)) == 1 else f"last bits {tail[-16:]}"
        if unknown:
            detail += f", {unknown} unknown bits"
        return {"length": None, "parity": None, "error": f"marker not seen in {cycles} cycles ({detail})"}

    def first_fault(lag, parity):
        for cycle in range(cycles - lag):
            if output[cycle + lag] != str(stream_bit(cycle) ^ parity):
                return cycle
        return None

    found.sort()
    matches = [(lag, parity) for lag, parity in found if first_fault(lag, parity) is None]
    if not matches:
        lag, parity = found[0]
        cycle = first_fault(lag, parity)
        return {"length": lag + 1, "parity": parity,
                "error": f"bit {cycle} of the stream came out as {output[cycle + lag]} at cycle {cycle + lag}"}
    lag, parity = matches[0]
    if cycles - lag < WINDOW + 16:
        return {"length": lag + 1, "parity": parity, "error": "too few cycles after the chain filled"}
    return {"length": lag + 1, "parity": parity, "error": None}


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist of the level, then of its hardened blocks")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cores", default="12-13")
    parser.add_argument("--jobs", default="2")
    parser.add_argument("--cut", help="CHAIN:POSITION, tie that flop's scan input low in a copy of the netlist")
    args = parser.parse_args()

    level = LEVELS[args.level]
    os.makedirs(args.out, exist_ok=True)
    start = time.time()
    failures = []

    for path in args.netlist + [TESTBENCH, SRAM_MODEL]:
        if not os.path.isfile(path):
            print(f"FAIL: {path} not found")
            print("SCAN SHIFT FAIL")
            return 1

    # ---- chains counted in the netlist -----------------------------------
    netlists = list(args.netlist)
    try:
        counted, scan_cells = netlist_chains.chains_of(netlists, level["top"], level["chains"])
        if args.cut:
            chain, position = (int(value) for value in args.cut.split(":"))
            flop = counted[chain]["flops"][position]
            netlists[0] = os.path.join(args.out, "cut_netlist.v")
            cut_link(args.netlist[0], flop, netlists[0])
            print(f"cut: scan input of {flop} (chain {chain}, position {position}) tied low in {netlists[0]}")
            counted, scan_cells = netlist_chains.chains_of(netlists, level["top"], level["chains"])
    except (netlist_chains.NetlistError, OSError) as error:
        print(f"FAIL: netlist: {error}")
        print("SCAN SHIFT FAIL")
        return 1
    on_chains = sum(chain["length"] - chain["followers"] for chain in counted)
    if on_chains != scan_cells:
        failures.append(f"{scan_cells - on_chains} of {scan_cells} scan flops are on no chain")
    longest = max([chain["length"] for chain in counted] + [scan_cells // level["chains"]])
    cycles = longest + MARGIN

    # ---- build -----------------------------------------------------------
    models = os.path.join(args.out, "cells.v")
    subprocess.run([sys.executable, os.path.join(HERE, "cell_models.py"), "--simulator", "verilator",
                    "--out", models], check=True, stdout=subprocess.DEVNULL)
    binary_dir = os.path.join(args.out, "obj")
    build = ["verilator", "--binary", "--timing", "-j", args.jobs, "--verilate-jobs", args.jobs,
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN",
             "--x-assign", "unique", "--x-initial", "unique",
             "--top-module", "bsd_scan_tb", f"-GTOP={level['tb_top']}",
             "--Mdir", binary_dir, "-o", "scan_tb",
             "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
             TESTBENCH] + netlists + [models, SRAM_MODEL]
    error = run(build, os.path.join(args.out, "build.log"), BUILD_SECONDS, args.cores)
    if error:
        print(f"FAIL: Verilator build {error}, log {os.path.join(args.out, 'build.log')}")
        print("SCAN SHIFT FAIL")
        return 1
    built = time.time()

    # ---- shift from random starts -----------------------------------------
    results = []
    for label, plusargs in STARTS:
        stem = os.path.join(args.out, "shift_" + label.replace(" ", ""))
        record = stem + ".txt"
        log = stem + ".log"
        command = [os.path.join(binary_dir, "scan_tb"), f"+cycles={cycles}", f"+record={record}"] + plusargs
        error = run(command, log, RUN_SECONDS, args.cores.split("-")[0])
        if error is None:
            with open(log) as handle:
                if "SHIFT DONE" not in handle.read():
                    error = "no SHIFT DONE line"
        if error:
            print(f"FAIL: shift run from start {label}: {error}, log {log}")
            print("SCAN SHIFT FAIL")
            return 1
        try:
            outputs = read_record(record, level["chains"])
            results.append([dict(analyse(output), output=output) for output in outputs])
        except ValueError as error:
            print(f"FAIL: {error}")
            print("SCAN SHIFT FAIL")
            return 1

    # ---- one line per chain ----------------------------------------------
    print(f"{'chain':>5}  {'simulated':>9}  {'netlist':>7}  {'inverts':>7}  result")
    for index in range(level["chains"]):
        netlist = counted[index]
        simulated = [result[index] for result in results]
        problems = []
        if netlist["error"]:
            problems.append(f"netlist: {netlist['error']}")
        errors = [result["error"] for result in simulated]
        if all(errors) and len(set(errors)) == 1:
            problems.append(f"every start: {errors[0]}")
        else:
            for (label, _), error in zip(STARTS, errors):
                if error:
                    problems.append(f"start {label}: {error}")
        length = simulated[0]["length"]
        parity = simulated[0]["parity"]

        # From the cycle at which the chain is full, the output must not
        # depend on the start
        full = max(1, length or (netlist["length"] if not netlist["error"] else longest))
        streams = {"".join(result["output"][full - 1:]) for result in simulated}
        if len(streams) > 1:
            differ = next(cycle for cycle in range(full - 1, cycles)
                          if len({result["output"][cycle] for result in simulated}) > 1)
            problems.append(f"output depends on the start from cycle {differ}, so it is unknown")
        if length is not None and not netlist["error"]:
            if length != netlist["length"]:
                problems.append(f"simulated length {length} against {netlist['length']} flops in the netlist")
            if parity != netlist["inversions"] % 2:
                problems.append(f"simulated inversion {parity} against {netlist['inversions']} inversions in the netlist")
        shown = "-" if length is None else str(length)
        inverts = "-" if parity is None else ("odd" if parity else "even")
        verdict = "PASS" if not problems else "FAIL " + "; ".join(problems)
        print(f"{index:5d}  {shown:>9}  {netlist['length']:7d}  {inverts:>7}  {verdict}")
        if problems:
            failures.append(f"chain {index}")

    finished = time.time()
    print(f"{on_chains} of {scan_cells} scan flops on chains, {cycles} shift cycles, "
          f"build {built - start:.0f} s, runs {finished - built:.0f} s")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("SCAN SHIFT " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
