#!/usr/bin/env python3
# ============================================================================
# scan_shift_spoil.py : broken netlist or chain order for the self-test
# ============================================================================

import argparse
import os
import re
import sys


def plain_name(name):
    return name.replace("\\", "").strip()


def read_order(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    stages = {}
    for line in lines[1:]:
        chain, position, name = line.split("\t")
        stages[(int(chain), int(position))] = name
    return lines[0], stages


def si_net(text, name):
    match = re.search(re.escape(name) + r"\s*\([^;]*?\.SI\(([^)]*)\)", text)
    if not match:
        sys.exit(f"no SI pin found on {name}")
    return match


def set_si(text, name, net):
    match = si_net(text, name)
    return text[:match.start(1)] + net + text[match.end(1):]


def netlist_name(name):
    plain = plain_name(name)
    return plain if re.fullmatch(r"[A-Za-z_][\w$]*", plain) else "\\" + plain + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--recipe", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--out-netlist", required=True)
    parser.add_argument("--out-order", required=True)
    args = parser.parse_args()

    with open(args.recipe) as handle:
        spoils = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    if not spoils:
        sys.exit(f"{args.recipe} holds no spoil")

    with open(args.netlist) as handle:
        text = handle.read()
    original = text
    header, stages = read_order(args.order)

    # ---------------------------------------------------------------- spoils
    for words in spoils:
        action, numbers = words[0], [int(word) for word in words[1:]]
        if action == "bypass":
            chain, position = numbers
            skipped = netlist_name(stages[(chain, position - 1)])
            target = netlist_name(stages[(chain, position)])
            text = set_si(text, target, si_net(text, skipped).group(1))
        elif action == "cross":
            chain_a, chain_b, position = numbers
            name_a = netlist_name(stages[(chain_a, position)])
            name_b = netlist_name(stages[(chain_b, position)])
            net_a = si_net(text, name_a).group(1)
            net_b = si_net(text, name_b).group(1)
            text = set_si(set_si(text, name_a, net_b), name_b, net_a)
        elif action == "swap":
            chain, position = numbers
            first = stages[(chain, position)]
            stages[(chain, position)] = stages[(chain, position + 1)]
            stages[(chain, position + 1)] = first
        else:
            sys.exit(f"unknown spoil {action}")
        print(f"spoiled with {' '.join(words)}")

    # An unchanged netlist is linked, so that its simulation build is reused.
    os.makedirs(os.path.dirname(os.path.abspath(args.out_netlist)), exist_ok=True)
    if os.path.lexists(args.out_netlist):
        os.remove(args.out_netlist)
    if text == original:
        os.symlink(os.path.abspath(args.netlist), args.out_netlist)
    else:
        with open(args.out_netlist, "w") as handle:
            handle.write(text)
    with open(args.out_order, "w") as handle:
        handle.write(header + "\n")
        for (chain, position), name in sorted(stages.items()):
            handle.write(f"{chain}\t{position}\t{name}\n")


if __name__ == "__main__":
    main()
