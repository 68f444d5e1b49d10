#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift simulation of the netlist against chain records
# ============================================================================

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

SNAPSHOTS = 32
MIN_COMPARED = 64
REPORT_LIMIT = 5

# The netlist takes Verilator about 200 s to convert whatever the settings.
# Cells stay out of line and the C++ is compiled without optimization, which
# takes the compile from about 11 minutes to about 2 and the run from 3 s to 14 s.
VERILATOR_SPEED = ["--inline-mult", "1", "-fno-dfg", "--output-split", "20000",
                   "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0"]


class CheckError(Exception):
    pass


def plain_name(name):
    return name.replace("\\", "").strip()


# ---------------------------------------------------------------- chain records
def read_table(path, columns):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    if not lines or lines[0].split("\t")[:len(columns)] != columns:
        raise CheckError(f"{path} does not start with the header {' '.join(columns)}")
    rows = [line.split("\t") for line in lines[1:]]
    for row in rows:
        if len(row) < len(columns):
            raise CheckError(f"{path}: short row {row}")
    return rows


def read_chains(chains_path, order_path):
    chains = {}
    for row in read_table(chains_path, ["chain", "length", "inverted", "scan_in", "scan_out"]):
        chain = int(row[0])
        length = int(row[1])
        inverted = int(row[2])
        if row[3] != f"scan_in[{chain}]" or row[4] != f"scan_out[{chain}]":
            raise CheckError(f"chain {chain} names ports {row[3]} and {row[4]}")
        if inverted != length % 2:
            raise CheckError(f"chain {chain}: inverted {inverted} does not match length {length}")
        if chain in chains:
            raise CheckError(f"chain {chain} recorded twice")
        chains[chain] = {"length": length, "inverted": inverted, "stages": {}}
    if not chains:
        raise CheckError(f"{chains_path} records no chain")
    if sorted(chains) != list(range(len(chains))):
        raise CheckError(f"chain numbers are not 0 to {len(chains) - 1}")

    seen = set()
    for row in read_table(order_path, ["chain", "position", "instance"]):
        chain = int(row[0])
        position = int(row[1])
        name = plain_name(row[2])
        if chain not in chains:
            raise CheckError(f"order names unknown chain {chain}")
        if name in seen:
            raise CheckError(f"{name} appears twice in the order")
        seen.add(name)
        chains[chain]["stages"][position] = name
    for chain, record in chains.items():
        if sorted(record["stages"]) != list(range(1, record["length"] + 1)):
            raise CheckError(f"chain {chain}: order positions do not run 1 to {record['length']}")
    return chains


# ---------------------------------------------------------------- netlist scan flops
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)


def netlist_flops(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing netlist {path}")
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^\s*module\s+ccr\b", text, re.M):
        raise CheckError(f"{path} has no module ccr")
    flops = []
    for statement in text.split(";"):
        if ".SI(" not in statement:
            continue
        match = INSTANCE.match(statement)
        if not match or ".QN(" not in match.group(3):
            raise CheckError(f"cannot parse scan flop statement: {statement.strip()[:120]}")
        flops.append(match.group(2))
    if not flops:
        raise CheckError(f"{path} has no scan flop")
    return flops


def write_if_changed(path, text):
    if os.path.isfile(path):
        with open(path) as handle:
            if handle.read() == text:
                return
    with open(path, "w") as handle:
        handle.write(text)


def write_probes(path, flops):
    lines = [
        "// ============================================================================",
        "// scan_shift_probes.svh : written by scripts/scan_shift.py from the netlist",
        "// ============================================================================",
        "",
        f"localparam int FLOPS = {len(flops)};",
        f"localparam int PROBE_WORDS = {(len(flops) + 4095) // 4096};",
        "",
        "wire [PROBE_WORDS*4096-1:0] probe;",
        "",
        "assign probe[PROBE_WORDS*4096-1:FLOPS] = '0;",
    ]
    for index, name in enumerate(flops):
        lines.append(f"assign probe[{index}] = dut.{name} .QN;")
    write_if_changed(path, "\n".join(lines) + "\n")


# ---------------------------------------------------------------- build and run
def build(args, work, cycles):
    """Build once per netlist, models and testbench, keyed by their contents."""
    probes = os.path.join(work, "scan_shift_probes.svh")
    options = [
        "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-j", str(args.threads),
        "--x-initial", "unique", "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb",
    ] + VERILATOR_SPEED + [f"-GCYCLES={cycles}", f"-GSNAPSHOTS={SNAPSHOTS}"]
    digest = hashlib.sha256(" ".join(options).encode())
    for source in [args.netlist] + args.models + [args.testbench, probes]:
        with open(source, "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).digest())
    build_dir = os.path.join(args.cache, digest.hexdigest()[:16])
    binary = os.path.join(build_dir, "scan_shift_tb")
    if os.path.isfile(binary):
        return binary, None

    start = time.time()
    os.makedirs(build_dir, exist_ok=True)
    shutil.copy(probes, build_dir)
    command = ["verilator"] + options + [
        "-I" + build_dir, "-Mdir", os.path.join(build_dir, "obj"), "-o", "../scan_shift_tb.tmp",
        args.netlist] + args.models + [args.testbench]
    with open(os.path.join(build_dir, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(binary + ".tmp"):
        raise CheckError(f"Verilator build failed, see {build_dir}/build.log")
    os.rename(binary + ".tmp", binary)
    shutil.rmtree(os.path.join(build_dir, "obj"))
    return binary, time.time() - start


def run(binary, work, seed):
    dump = os.path.join(work, "shift.dump")
    if os.path.exists(dump):
        os.remove(dump)
    start = time.time()
    with open(os.path.join(work, "run.log"), "w") as log:
        result = subprocess.run([binary, f"+dump={dump}",
                                 f"+verilator+seed+{seed}", "+verilator+rand+reset+2"],
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CheckError(f"simulation exited with {result.returncode}, see {work}/run.log")
    return dump, time.time() - start


# ---------------------------------------------------------------- dump
def read_dump(path, chain_count, flop_count):
    if not os.path.isfile(path):
        raise CheckError(f"simulation wrote no {path}")
    scan_in = [0] * chain_count
    scan_out = [0] * chain_count
    snapshots = {}
    cycles = None
    last = 0
    ended = False
    with open(path) as handle:
        header = handle.readline().split()
        if len(header) != 6 or header[0] != "flops" or int(header[1]) != flop_count:
            raise CheckError(f"dump header {header} does not match {flop_count} flops")
        cycles = int(header[3])
        for line in handle:
            fields = line.split()
            if fields[0] == "cycle":
                cycle = int(fields[1])
                if cycle != last + 1:
                    raise CheckError(f"dump skips from cycle {last} to {fields[1]}")
                last = cycle
                value_in = int(fields[3], 16)
                value_out = int(fields[5], 16)
                for chain in range(chain_count):
                    scan_in[chain] |= ((value_in >> chain) & 1) << (cycle - 1)
                    scan_out[chain] |= ((value_out >> chain) & 1) << (cycle - 1)
            elif fields[0] == "snap":
                snapshots[int(fields[1])] = int(fields[2], 16)
            elif fields[0] == "end":
                ended = int(fields[1]) == cycles == last
            else:
                raise CheckError(f"unparsed dump line {line.strip()[:80]}")
    if not ended:
        raise CheckError(f"dump ends early at cycle {last} of {cycles}")
    if len(snapshots) != SNAPSHOTS:
        raise CheckError(f"dump holds {len(snapshots)} snapshots, not {SNAPSHOTS}")
    return cycles, scan_in, scan_out, snapshots


# ---------------------------------------------------------------- checks
def measure_lags(bits_in, bits_out, cycles):
    """Lags d at which scan_out at cycle t equals scan_in at t - d, or its inverse."""
    full = (1 << cycles) - 1
    found = []
    for lag in range(1, cycles - MIN_COMPARED + 1):
        mask = full & ~((1 << lag) - 1)
        difference = (bits_out ^ (bits_in << lag)) & mask
        if difference == 0:
            found.append((lag, 0))
        elif difference == mask:
            found.append((lag, 1))
    return found


def bit(value, cycle):
    return (value >> (cycle - 1)) & 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cache", required=True)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        for model in args.models + [args.testbench]:
            if not os.path.isfile(model):
                raise CheckError(f"missing model {model}")
        chains = read_chains(args.chains, args.order)
        flops = netlist_flops(args.netlist)

        index = {plain_name(name): position for position, name in enumerate(flops)}
        recorded = {name for record in chains.values() for name in record["stages"].values()}
        missing = sorted(recorded - set(index))
        unchained = sorted(set(index) - recorded)
        if missing:
            raise CheckError(f"{len(missing)} recorded stages not in the netlist, first {missing[0]}")
        if unchained:
            raise CheckError(f"{len(unchained)} netlist scan flops on no chain, first {unchained[0]}")

        os.makedirs(args.work, exist_ok=True)
        write_probes(os.path.join(args.work, "scan_shift_probes.svh"), flops)
        longest = max(record["length"] for record in chains.values())
        cycles = 2 * longest + MIN_COMPARED
        binary, build_time = build(args, args.work, cycles)
        dump, run_time = run(binary, args.work, args.seed)
        cycles, scan_in, scan_out, snapshots = read_dump(dump, 16, len(flops))
    except (CheckError, OSError, ValueError) as error:
        print(f"SCAN SHIFT FAIL: check could not run: {error}")
        return 1

    failures = []
    report = [f"{'chain':>5} {'recorded':>8} {'measured':>8} {'inverted':>8} {'stage errors':>12}"]
    if len(chains) != 16:
        failures.append(f"{len(chains)} chains recorded, the netlist has 16 scan_out bits")
    for chain, record in sorted(chains.items()):
        if chain >= 16:
            continue
        lags = measure_lags(scan_in[chain], scan_out[chain], cycles)
        measured = "none" if not lags else ",".join(str(lag) for lag, _ in lags)
        polarity = "-" if len(lags) != 1 else str(lags[0][1])
        if len(lags) != 1:
            failures.append(f"chain {chain}: scan_out follows scan_in at lags [{measured}]")
        elif lags[0] != (record["length"], record["inverted"]):
            failures.append(f"chain {chain}: measured length {lags[0][0]} inverted {lags[0][1]}, "
                            f"recorded {record['length']} inverted {record['inverted']}")

        errors = []
        for position, name in sorted(record["stages"].items()):
            for cycle, snapshot in sorted(snapshots.items()):
                expected = bit(scan_in[chain], cycle - position + 1) ^ (position & 1)
                if (snapshot >> index[name]) & 1 != expected:
                    errors.append((position, name, cycle))
                    break
        if errors:
            position, name, cycle = errors[0]
            failures.append(f"chain {chain}: {len(errors)} stages hold the wrong bit, "
                            f"first position {position} ({name}) after cycle {cycle}")
        report.append(f"{chain:>5} {record['length']:>8} {measured:>8} {polarity:>8} {len(errors):>12}")

    with open(os.path.join(args.work, "scan_shift.rpt"), "w") as handle:
        handle.write("\n".join(report + failures) + "\n")
    print("\n".join(report))
    for failure in failures[:REPORT_LIMIT * 4]:
        print(f"  {failure}")

    lengths = [record["length"] for record in chains.values()]
    build_text = "reused" if build_time is None else f"{build_time:.0f} s"
    figures = (f"{len(chains)} chains, {len(flops)} flops, lengths {min(lengths)} to {max(lengths)}, "
               f"{cycles} shift cycles, {SNAPSHOTS} stage snapshots, build {build_text}, run {run_time:.1f} s")
    if failures:
        print(f"SCAN SHIFT FAIL: {len(failures)} errors; {figures}")
        return 1
    print(f"SCAN SHIFT PASS: {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
