#!/usr/bin/env python3
"""Chain lengths for the scan flush bench, checked against the netlist, and an optional broken copy."""

import argparse
import re
import sys

CHAINS = 9
CFG_CHAIN = 8


def fail(message):
    sys.exit(f"scan flush: {message}")


def read_chains(path):
    with open(path) as report:
        lines = report.read().split("\n")
    if lines[0].split() != ["chain", "clock", "flops", "first", "last"]:
        fail(f"{path}: unexpected header {lines[0]!r}")
    chains = {}
    for line in lines[1:]:
        if not line.strip():
            continue
        index, clock, flops, first, last = line.split()
        chains[int(index)] = {
            "clock": clock,
            "flops": int(flops),
            "first": first.replace("\\", ""),
            "last": last.replace("\\", ""),
        }
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for index, chain in chains.items():
        expected = "cfg_clk" if index == CFG_CHAIN else "clk"
        if chain["clock"] != expected:
            fail(f"chain {index} runs on {chain['clock']}, expected {expected}")
    return chains


def find_flop(text, name):
    found = re.search(r"^\s*sg13g2_sdf\w+\s+\\?" + re.escape(name) + r"\s+\((.*?)\);", text, re.M | re.S)
    if found is None:
        fail(f"flop {name} is not in the netlist")
    return found


def read_netlist(path, chains):
    with open(path) as netlist:
        text = netlist.read()

    # Every scan flop of the netlist has to sit on exactly one chain, so the lengths must add up.
    scan_flops = len(re.findall(r"^\s*sg13g2_sdf\w+\s", text, re.M))
    stitched = sum(chain["flops"] for chain in chains.values())
    if scan_flops != stitched:
        fail(f"{scan_flops} scan flops in the netlist, {stitched} in the chain report")

    for chain in chains.values():
        find_flop(text, chain["first"])
        find_flop(text, chain["last"])
    return text


def cut_chain(text, chains, index):
    flop = chains[index]["last"]
    found = find_flop(text, flop)
    pins, count = re.subn(r"\.SCD\([^()]*\)", ".SCD()", found.group(1))
    if count != 1:
        fail(f"flop {flop} has {count} scan inputs")
    return text[:found.start(1)] + pins + text[found.end(1):], flop


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="chain report of the placement stage")
    parser.add_argument("--netlist", required=True, help="stitched netlist")
    parser.add_argument("--args", required=True, help="argument file written for the simulator")
    parser.add_argument("--cut-chain", type=int, help="chain whose last flop loses its scan input")
    parser.add_argument("--cut-netlist", help="where the broken copy goes")
    options = parser.parse_args()

    chains = read_chains(options.report)
    text = read_netlist(options.netlist, chains)

    with open(options.args, "w") as arguments:
        for index in range(CHAINS):
            arguments.write(f"+chain_length_{index}={chains[index]['flops']}\n")
    print(f"{CHAINS} chains, {sum(chain['flops'] for chain in chains.values())} scan flops")

    # broken copy
    if options.cut_chain is not None:
        if not options.cut_netlist:
            fail("--cut-chain needs --cut-netlist")
        broken, flop = cut_chain(text, chains, options.cut_chain)
        with open(options.cut_netlist, "w") as copy:
            copy.write(broken)
        print(f"scan input of {flop} (chain {options.cut_chain}) cut")


if __name__ == "__main__":
    main()
