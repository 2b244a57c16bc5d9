#!/usr/bin/env python3
"""Chain lengths for the array's scan flush, traced through its netlist to the blocks, and an optional broken copy."""

import argparse
import re

from prepare import CHAINS, cut_chain, fail, read_chains, read_netlist

BLOCK = "lph"
CUT_BLOCK = "lph_cut"

# Cells that may sit between an array scan pin and a block pin: input A, output X or Y
PASS_CELL = re.compile(r"sg13g2_(buf_\d+|dlygate4sd[123]_1|inv_\d+)$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N"}
BLOCK_OUTPUTS = {"pix_ready", "code_valid", "code_sol", "code_data", "code_block", "code_slot", "reg_ack", "reg_err",
                 "reg_rdata", "chain_e_strobe", "chain_e_slot", "chain_e_index", "chain_e_overflow", "scan_out"}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--report", required=True, help="chain report of the block's placement stage")
parser.add_argument("--block-netlist", required=True, help="stitched netlist of the block")
parser.add_argument("--array-netlist", required=True, help="netlist of the routed array")
parser.add_argument("--rtl", required=True, help="RTL of the array, which gives each instance its scan pins")
parser.add_argument("--args", required=True, help="argument file written for the simulator")
parser.add_argument("--map", required=True, help="where the chain map goes")
parser.add_argument("--cut-array-chain", type=int, help="array chain whose block chain is cut in the broken copy")
parser.add_argument("--cut-folder", help="where the broken copies of both netlists go")
options = parser.parse_args()

chains = read_chains(options.report)
block_text = read_netlist(options.block_netlist, chains)

# Scan pins of each instance in the RTL
with open(options.rtl) as rtl:
    rtl_text = rtl.read()
intended = {}
for found in re.finditer(rf"^\s*{BLOCK}\s+(\w+)\s*\((.*?)\);", rtl_text, re.M | re.S):
    instance, connections = found.groups()
    for pin in ("scan_in", "scan_out"):
        slice_found = re.search(rf"\.{pin}\s*\(\s*{pin}\[(\d+):(\d+)\]\s*\)", connections)
        if slice_found is None:
            fail(f"{options.rtl}: {instance}.{pin} is not a slice of the array's {pin}")
        high, low = int(slice_found.group(1)), int(slice_found.group(2))
        if high - low + 1 != CHAINS:
            fail(f"{options.rtl}: {instance}.{pin} is {high - low + 1} bits wide, expected {CHAINS}")
        for chain in range(CHAINS):
            port = f"{pin}[{low + chain}]"
            if port in intended:
                fail(f"{options.rtl}: {port} goes to two instances")
            intended[port] = (instance, chain)
instances = sorted({instance for instance, _ in intended.values()})
ports = len(instances) * CHAINS
if not instances or any(f"{pin}[{bit}]" not in intended for pin in ("scan_in", "scan_out") for bit in range(ports)):
    fail(f"{options.rtl}: the instances' scan pins do not cover scan_in and scan_out 0 to {ports - 1}")

# Array netlist: every cell's pins as lists of nets, least significant bit first
with open(options.array_netlist) as netlist:
    array_text = netlist.read()
cells = {}
loads = {}
for found in re.finditer(r"^\s*(\w+)\s+(\w+)\s*\((\s*\..*?)\);", array_text, re.M | re.S):
    cell_type, name, connections = found.groups()
    pins = {}
    for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
        bits = [net.strip() for net in nets.strip("{}").split(",")] if nets else []
        pins[pin] = bits[::-1]
    cells[name] = (cell_type, pins)
    for pin, bits in pins.items():
        if pin in (BLOCK_OUTPUTS if cell_type == BLOCK else OUTPUT_PINS):
            continue
        for bit, net in enumerate(bits):
            loads.setdefault(net, []).append((name, pin, bit))
for instance in instances:
    if cells.get(instance, ("",))[0] != BLOCK:
        fail(f"{options.array_netlist}: no {BLOCK} instance {instance}")


def follow(net, start, stop):
    """Walk from net through buffers until stop(net, load) names the end; returns the end and the cells passed."""
    passed = []
    while True:
        ended = stop(net, None)
        if ended is not None:
            return ended, passed
        found = loads.get(net, [])
        if len(found) != 1:
            fail(f"{start}: net {net} has {len(found)} loads, expected 1")
        name, pin, _ = found[0]
        ended = stop(net, found[0])
        if ended is not None:
            return ended, passed
        cell_type, pins = cells[name]
        if not PASS_CELL.match(cell_type) or pin != "A":
            fail(f"{start}: {cell_type} {name} on the scan path")
        passed.append(cell_type)
        outputs = [pins[output][0] for output in ("X", "Y") if output in pins]
        if len(outputs) != 1:
            fail(f"{start}: {cell_type} {name} has no single output")
        net = outputs[0]


def at_block(net, load):
    if load is not None and cells[load[0]][0] == BLOCK:
        if load[1] != "scan_in":
            fail(f"net {net} enters {load[0]} at {load[1]}")
        return load[0], load[2]
    return None


def at_port(net, load):
    if load is None and re.fullmatch(r"scan_out\[\d+\]", net):
        return net
    return None


def inversions(passed):
    return sum(cell.startswith("sg13g2_inv_") for cell in passed)


# Each array chain: scan_in pin to a block chain, and that block chain's scan_out back to a pin
rows = []
for port in range(ports):
    instance, chain = intended[f"scan_in[{port}]"]
    reached, cells_in = follow(f"scan_in[{port}]", f"scan_in[{port}]", at_block)
    if reached != (instance, chain):
        fail(f"scan_in[{port}] reaches {reached[0]} chain {reached[1]}, expected {instance} chain {chain}")
    out_net = cells[instance][1]["scan_out"][chain]
    out_port, cells_out = follow(out_net, f"{instance} scan_out[{chain}]", at_port)
    if intended.get(out_port) != (instance, chain):
        fail(f"{instance} chain {chain} comes out at {out_port}, which the RTL gives to another chain")
    if out_port != f"scan_out[{port}]":
        fail(f"scan_in[{port}] comes out at {out_port}, expected scan_out[{port}]")
    if (inversions(cells_in) + inversions(cells_out)) % 2:
        fail(f"chain {port} inverts its data")
    rows.append((port, instance, chain, chains[chain]["flops"], len(cells_in), len(cells_out)))

with open(options.map, "w") as chain_map:
    chain_map.write("chain instance block_chain flops cells_in cells_out\n")
    for row in rows:
        chain_map.write(" ".join(str(field) for field in row) + "\n")
with open(options.args, "w") as arguments:
    for port, _, _, flops, _, _ in rows:
        arguments.write(f"+chain_length_{port}={flops}\n")
top_cells = sum(row[4] + row[5] for row in rows)
print(f"{ports} chains through {len(instances)} instances, {top_cells} top-level cells on their paths")

# Broken copy: one instance of a renamed block with the last flop of one chain cut
if options.cut_array_chain is not None:
    if not options.cut_folder:
        fail("--cut-array-chain needs --cut-folder")
    _, instance, chain, _, _, _ = rows[options.cut_array_chain]
    broken, flop = cut_chain(block_text, chains, chain)
    broken, count = re.subn(rf"^module {BLOCK} \(", f"module {CUT_BLOCK} (", broken, flags=re.M)
    if count != 1:
        fail(f"{options.block_netlist}: {count} modules named {BLOCK}")
    with open(f"{options.cut_folder}/{CUT_BLOCK}.v", "w") as copy:
        copy.write(broken)
    array_broken, count = re.subn(rf"^(\s*){BLOCK}(\s+{instance}\s*\()", rf"\1{CUT_BLOCK}\2", array_text, flags=re.M)
    if count != 1:
        fail(f"{options.array_netlist}: {count} instances named {instance}")
    with open(f"{options.cut_folder}/lph_array.v", "w") as copy:
        copy.write(array_broken)
    print(f"scan input of {flop} cut in {instance} (chain {chain}, array chain {options.cut_array_chain})")
