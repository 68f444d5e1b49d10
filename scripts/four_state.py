#!/usr/bin/env python3
# ============================================================================
# four_state.py : Icarus four-state run of the ccr netlist
# ============================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time

CONTROL_OUTPUTS = "ig_credit[7:0] eg_valid[7:0] mgmt_error mgmt_idle"

# Traffic in the testbench: each link returns its 8 credits after reset, the
# two table writes, the reduce flit and the shard give four more, the one-rank
# result leaves port 0 with its trailer and the shard reaches port 1 alone.
EXPECTED = {
    "ingress_credits": 8 * 8 + 4,
    "egress": [2, 1, 0, 0, 0, 0, 0, 0],
    "error": "0",
    "idle": "1",
}

SUMMARY = re.compile(
    r"^FOUR STATE cycles (\d+) checked (\d+) unknown_control (\d+) unknown_data (\d+) "
    r"first_known (-?\d+) ingress_credits (\d+) egress ((?:\d+ ){8})error (\S) idle (\S)\s*$")


class CheckError(Exception):
    pass


def build(args):
    command = ["iverilog", "-g2012", "-s", "four_state_tb", "-o", os.path.join(args.work, "four_state.vvp"),
               args.netlist] + args.models + [args.testbench]
    digest = hashlib.sha256(" ".join(command).encode())
    for source in [args.netlist] + args.models + [args.testbench]:
        with open(source, "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).digest())
    stamp_path = os.path.join(args.work, "build.stamp")
    if os.path.isfile(stamp_path) and os.path.isfile(command[5]):
        with open(stamp_path) as handle:
            if handle.read() == digest.hexdigest():
                return None

    start = time.time()
    with open(os.path.join(args.work, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CheckError(f"iverilog failed, see {args.work}/build.log")
    with open(stamp_path, "w") as handle:
        handle.write(digest.hexdigest())
    return time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--plusargs", default="")
    args = parser.parse_args()

    try:
        for source in [args.netlist, args.testbench] + args.models:
            if not os.path.isfile(source):
                raise CheckError(f"missing file {source}")
        os.makedirs(args.work, exist_ok=True)
        build_time = build(args)

        start = time.time()
        label = re.sub(r"[^A-Za-z0-9]+", "_", args.plusargs).strip("_")
        log_path = os.path.join(args.work, f"run_{label}.log" if label else "run.log")
        with open(log_path, "w") as log:
            result = subprocess.run(["vvp", "-n", os.path.join(args.work, "four_state.vvp")] + args.plusargs.split(),
                                    stdout=log, stderr=subprocess.STDOUT)
        run_time = time.time() - start
        with open(log_path) as handle:
            lines = handle.read().splitlines()
        if result.returncode != 0:
            raise CheckError(f"vvp exited with {result.returncode}, see {log_path}")
        summaries = [SUMMARY.match(line) for line in lines if line.startswith("FOUR STATE")]
        if len(summaries) != 1 or summaries[0] is None:
            raise CheckError(f"no summary line parsed from {log_path}")
    except (CheckError, OSError) as error:
        print(f"FOUR STATE FAIL: check could not run: {error}")
        return 1

    for line in lines:
        if line.startswith("UNKNOWN"):
            print(f"  {line}")

    fields = summaries[0].groups()
    cycles, checked, unknown_control, unknown_data, first_known, credits = (int(value) for value in fields[:6])
    egress = [int(value) for value in fields[6].split()]
    error, idle = fields[7], fields[8]

    failures = []
    if checked < 100:
        failures.append(f"only {checked} cycles checked")
    if unknown_control:
        failures.append(f"{unknown_control} cycles with an unknown control output")
    if credits != EXPECTED["ingress_credits"]:
        failures.append(f"{credits} ingress credits, expected {EXPECTED['ingress_credits']}")
    if egress != EXPECTED["egress"]:
        failures.append(f"egress flits {egress}, expected {EXPECTED['egress']}")
    if error != EXPECTED["error"] or idle != EXPECTED["idle"]:
        failures.append(f"mgmt_error {error} mgmt_idle {idle} at the end, expected 0 and 1")

    build_text = "reused" if build_time is None else f"{build_time:.0f} s"
    figures = (f"18 control outputs ({CONTROL_OUTPUTS}) checked on {checked} of {cycles} cycles, "
               f"first all known at cycle {first_known}, {sum(egress)} egress flits with {unknown_data} unknown "
               f"in sideband or data, build {build_text}, run {run_time:.1f} s")
    for failure in failures:
        print(f"  {failure}")
    if failures:
        print(f"FOUR STATE FAIL: {'; '.join(failures)}; {figures}")
        return 1
    print(f"FOUR STATE PASS: {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
