#!/usr/bin/env python3
"""Simulator arguments for the scan shift bench, from the chain list and the stitched netlist."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_s?df\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
SCAN_DATA = re.compile(r"\.SCD\(([^()]*)\)")


def fail(message):
    print(f"scan_shift: {message}", file=sys.stderr)
    sys.exit(1)


def read_chains(path):
    chains = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the chain list: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "chain":
            if len(words) != 6 or not words[1].isdigit() or not words[5].isdigit():
                fail(f"{path}:{number}: unparsed chain line: {line}")
            index, clock, length = int(words[1]), words[2], int(words[5])
            if index != len(chains) or words[3] != f"scan_in[{index}]" or words[4] != f"scan_out[{index}]":
                fail(f"{path}:{number}: chain {index} out of order or on other ports")
            chains.append({"clock": clock, "length": length, "registers": []})
        elif len(words) == 1 and chains:
            chains[-1]["registers"].append(words[0])
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
    if not chains:
        fail(f"{path} lists no chains")
    for index, chain in enumerate(chains):
        if len(chain["registers"]) != chain["length"]:
            fail(f"chain {index} gives a length of {chain['length']} and names {len(chain['registers'])} registers")
    return chains


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    registers = {}
    plain = []
    for match in INSTANCE.finditer(text):
        name = match.group(2).lstrip("\\")
        if not match.group(1).startswith("sg13g2_sdf"):
            plain.append(f"{name} ({match.group(1)})")
        elif name in registers:
            fail(f"register {name} appears twice in {path}")
        else:
            registers[name] = match
    if plain:
        fail(f"{len(plain)} flip-flops of {path} have no scan input, such as {plain[:3]}")
    if not registers:
        fail(f"{path} holds no scan flip-flops")
    return text, registers


# Every scan flip-flop of the netlist must be on exactly one chain
def cross_check(chains, registers):
    listed = {}
    for index, chain in enumerate(chains):
        for name in chain["registers"]:
            if name in listed:
                fail(f"{name} is on chains {listed[name]} and {index}")
            listed[name] = index
    missing = sorted(set(listed) - set(registers))
    unlisted = sorted(set(registers) - set(listed))
    if missing:
        fail(f"{len(missing)} registers of the chain list are not in the netlist, such as {missing[:3]}")
    if unlisted:
        fail(f"{len(unlisted)} scan flip-flops of the netlist are on no chain, such as {unlisted[:3]}")


# Edits of a bad case: 'swap CHAIN DEPTH CHAIN DEPTH' exchanges two scan data inputs, 'cut CHAIN DEPTH' opens one
def apply_case(path, chains, text, registers):
    edits = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the case: {error}")

    def scan_data(chain, depth):
        if not (0 <= chain < len(chains) and 0 <= depth < chains[chain]["length"]):
            fail(f"{path}: no register at depth {depth} of chain {chain}")
        match = registers[chains[chain]["registers"][depth]]
        pin = SCAN_DATA.search(match.group(3))
        if pin is None:
            fail(f"{match.group(2)} has no SCD connection")
        start = match.start(3) + pin.start(1)
        return start, start + len(pin.group(1)), pin.group(1)

    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#") or words[0] == "expect":
            continue
        if words[0] == "swap" and len(words) == 5:
            first = scan_data(int(words[1]), int(words[2]))
            second = scan_data(int(words[3]), int(words[4]))
            edits += [(first[0], first[1], second[2]), (second[0], second[1], first[2])]
        elif words[0] == "cut" and len(words) == 3:
            start, end, _ = scan_data(int(words[1]), int(words[2]))
            edits.append((start, end, ""))
        else:
            fail(f"{path}: unparsed edit: {line}")
    if not edits:
        fail(f"{path} holds no edit")

    # From the end backwards, so that earlier offsets stay valid
    for start, end, net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--case")
    parser.add_argument("--edited")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    chains = read_chains(options.chains)
    text, registers = read_netlist(options.netlist)
    cross_check(chains, registers)

    netlist = options.netlist
    if options.case:
        if not options.edited:
            fail("a case needs --edited")
        with open(options.edited, "w") as stream:
            stream.write(apply_case(options.case, chains, text, registers))
        netlist = options.edited

    with open(options.out, "w") as stream:
        for path in options.models + [netlist, options.bench]:
            stream.write(path + "\n")
        stream.write(f"+chains={len(chains)} +seed={options.seed}\n")
        for index, chain in enumerate(chains):
            stream.write(f"+chain{index}_length={chain['length']} +chain{index}_clock={chain['clock']}\n")

    total = sum(chain["length"] for chain in chains)
    print(f"scan_shift: {len(chains)} chains of {total} registers, which are all the flip-flops of {options.netlist}")


if __name__ == "__main__":
    main()
