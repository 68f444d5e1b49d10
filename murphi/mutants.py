#!/usr/bin/env python3
# ============================================================================
# mutants.py : each model rule removed in turn must give its counterexample
# ============================================================================

import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "model" / "mutants"
THREADS = "4"
TIMEOUT = 900

LIVENESS = "liveness property"

# name, model, expected message, text, replacement (or tuples of each)
MUTANTS = [
    # slot model: egress order and offers
    ("claim_order", "ccr_slot", LIVENESS,
     "  CLAIM_ORDER : false;", "  CLAIM_ORDER : true;"),
    ("crossed_order", "ccr_slot", LIVENESS,
     "  COMMON_ORDER : true;", "  COMMON_ORDER : false;"),
    ("announcement_lost", "ccr_slot", LIVENESS,
     "  RESULT_TAKES_ANNOUNCED : true;", "  RESULT_TAKES_ANNOUNCED : false;"),
    ("search_finds_taken", "ccr_slot", "port took a slot that does not want it",
     "         & !take_of(o, q, t);", "         ;"),

    ("take_of_taken", "ccr_slot", "a take names a slot that the port has not taken, other than the slot announced",
     "        t.untaken[p] := wants(o, o.grant.slot, p);", "        t.untaken[p] := false;"),

    ("first_flit_hold", "ccr_slot", "first flit joined a slot that is owned or complete",
     "           | (q.row = 0 & o.grant.valid & o.grant.first & o.grant.slot = q.slot);",
     "           ;"),

    # slot model: table writes
    ("input_registers", "ccr_slot", "group rewritten while a chunk decoded against its old entry",
     "  CHECK_INPUT_REGISTERS : true;", "  CHECK_INPUT_REGISTERS : false;"),
    ("moved_head", "ccr_slot", "group rewritten while a chunk decoded against its old entry",
     "      if l.moved & l.moved_group = g then", "      if false then"),
    ("decode_at_entry", "ccr_slot", "flit decoded before its link's table write",
     "  DECODE_AFTER_WRITE : true;", "  DECODE_AFTER_WRITE : false;"),
    ("two_writes_in_check", "ccr_slot", "valid entries never share a slot",
     "  ONE_WRITE_IN_CHECK : true;", "  ONE_WRITE_IN_CHECK : false;"),

    # slot model: slot rules
    ("no_eligibility_refresh", "ccr_slot", "first flit joined a slot that is owned or complete",
     "      s.request[p].eligible := eligible(o, p, o.request[p]);", ""),

    # bank model: half rows
    ("verdict_both_halves", "ccr_bank_pipe", "egress sent a flit",
     "      v.half[1] := 2 * row + 1 < t.written;", "      v.half[1] := true;"),
    ("write_through_low_half", "ccr_bank_pipe", "lane half carries another flit",
     "      w.half[h] := true;\n      w.half[1 - h] := false;\n"
     "      w.value[h] := o.grant.value;\n      w.flit[h] := o.grant.index;",
     "      w.half[0] := true;\n      w.half[1] := false;\n"
     "      w.value[0] := o.grant.value;\n      w.flit[0] := o.grant.index;"),
    ("readable_whole_row", "ccr_bank_pipe", LIVENESS,
     "  elsif flit < t.written then",
     "  elsif (s = REDUCE_SLOT & flit < t.written) | 2 * row + 1 < t.written then"),
    ("last_without_length", "ccr_bank_pipe", "ended the slot before its last flit",
     "    v.last := t.closed & top + 1 = t.length;", "    v.last := t.closed;"),
    ("shard_sram_by_bit_0", "ccr_bank_pipe", "shard write and write-back on one SRAM",
     "       & o.add.index = sram_of(row_of(GATHER_SLOT, r.index)) then",
     "       & o.add.index = r.index % 2 then"),

    # bank model: window, forwarding and ports
    ("first_flit_hold_and_newer_row", "ccr_bank_pipe", "first flit joined a slot that is owned or complete",
     ("      if o.grant.valid & o.grant.slot = REDUCE_SLOT & o.grant.index = r.index then",
      "    if r.index = 0 & o.grant.valid & o.grant.index = 0 & o.grant.slot = r.slot then"),
     ("      if false then", "    if false then")),
    ("window_of_one_grant", "ccr_bank_pipe", "operand is not the last written value",
     "      if o.read.valid & o.read.index = r.index then", "      if false then"),
    ("no_round_bypass", "ccr_bank_pipe", "operand is not the last written value",
     "      if o.round.valid & o.round.index = o.read.index then", "      if false then"),
    ("no_write_back_bypass", "ccr_bank_pipe", "operand is not the last written value",
     "      elsif o.last_wb.valid & o.last_wb.index = o.read.index then", "      elsif false then"),
    ("no_write_port_hold", "ccr_bank_pipe", "shard write and write-back on one SRAM",
     "    if r.slot = GATHER_SLOT & o.add.valid\n",
     "    if false & r.slot = GATHER_SLOT & o.add.valid\n"),
    ("no_bank_eligibility_refresh", "ccr_bank_pipe", "first flit joined a slot that is owned or complete",
     "      elsif o.request[p].valid then\n        t.eligible := eligible(p, t, o.slot[t.slot]);",
     "      elsif o.request[p].valid then\n        t.eligible := t.eligible;"),
    ("pull_over_reduce_read", "ccr_bank_pipe", "operand is not the last written value",
     "           & ((x.row < TRAILER & sram_of(x.row) = k & !reduce_read)",
     "           & ((x.row < TRAILER & sram_of(x.row) = k)"),
]


def run(name, model, expected, texts, replacements):
    source = (ROOT / "murphi" / f"{model}.m").read_text()
    if isinstance(texts, str):
        texts, replacements = (texts,), (replacements,)
    for text, replacement in zip(texts, replacements):
        if source.count(text) != 1:
            return f"{name}: text to replace found {source.count(text)} times", False
        source = source.replace(text, replacement)
    work = BUILD / name
    work.mkdir(parents=True, exist_ok=True)
    (work / f"{model}.m").write_text(source)
    subprocess.run(["rumur", "--quiet", "--threads", THREADS, "--pack-state", "off",
                    "--deadlock-detection", "off", "--output", str(work / f"{model}.c"),
                    str(work / f"{model}.m")], check=True)
    subprocess.run(["cc", "-O2", "-mcx16", "-o", str(work / model), str(work / f"{model}.c"),
                    "-lpthread"], check=True)
    start = time.time()
    try:
        result = subprocess.run([str(work / model)], capture_output=True, text=True,
                                timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        return f"{name}: no verdict in {TIMEOUT} s", False
    (work / f"{model}.log").write_text(result.stdout + result.stderr)
    seconds = time.time() - start
    states = next((line.strip().split()[0] for line in result.stdout.splitlines()
                   if "states," in line), "?")
    caught = result.returncode != 0 and expected in result.stdout
    verdict = "caught" if caught else "survived"
    return f"{name:28s} {model:14s} {verdict:8s} {states:>9s} states {seconds:6.0f} s", caught


def main():
    names = set(sys.argv[1:])
    chosen = [mutant for mutant in MUTANTS if not names or mutant[0] in names]
    failures = 0
    for mutant in chosen:
        line, caught = run(*mutant)
        print(line, flush=True)
        failures += not caught
    print(f"{len(chosen) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
