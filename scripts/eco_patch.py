#!/usr/bin/env python3
"""Functional patch between two synthesized netlists of one design.

Registers, clock gates and macros are matched by instance name. Synthesis maps an unchanged cone
differently from run to run, so nets are compared by function: the logic between registers and ports is
simulated on a few thousand patterns, and a SAT proof settles each equal pair. A sequential cell whose
inputs are not proved equal to the old ones, or that exists only in the new netlist, is changed. Its new
fan-in cone is written out as the cells to add, stopping wherever a net is proved equal to one of the old
netlist, which the layout already carries. The patch is a JSON file that the layout's ECO stage applies.
"""

import argparse
import hashlib
import json
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(sg13g2_dfrbp_|sg13g2_sdfrbp_|sg13g2_slgcp_|sg13g2_lgcp_|sg13g2_dl[hl]|RM_IHPSG13_)")
TIES = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
FUNCTIONS = {}
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
DRIVE = re.compile(r"_\d+$")
SCAN_TWIN = {"sg13g2_sdfrbp_1": "sg13g2_dfrbp_1", "sg13g2_sdfrbp_2": "sg13g2_dfrbp_1"}


def read_directions(liberty_files):
    """Pin directions and output functions of every cell, from Liberty."""
    directions = defaultdict(dict)
    for path in liberty_files:
        cell = None
        pin = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if found and cell and pin:
                directions[cell][pin] = found.group(1)
            found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if found and cell and pin:
                FUNCTIONS[(cell, pin)] = found.group(1)
    return directions


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    header, _, body = text.partition(";")
    ports = {}
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        found = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
        if found:
            direction = found.group(1)
            for name in found.group(5).split(","):
                name = unescape(name)
                if found.group(2):
                    high, low = int(found.group(3)), int(found.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = direction
                else:
                    ports[name] = direction
            continue
        if statement.startswith("wire") or statement.startswith("endmodule"):
            continue
        if statement.startswith("assign"):
            raise SystemExit(f"{path}: assign statements are not handled: {statement[:80]}")
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            raise SystemExit(f"{path}: statement not read: {statement[:80]}")
        master, name, connections = found.group(1), unescape(found.group(2)), found.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", connections):
            if net.startswith("{"):
                # A bus pin, most significant bit first
                bits = [unescape(bit) for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    if bit:
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                continue
            net = unescape(net)
            if net:
                pins[pin] = net
        cells[name] = (master, pins)
    return ports, cells


class Netlist:
    def __init__(self, path, directions):
        self.ports, self.cells = read_netlist(path)
        self.directions = directions
        self.driver = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    if net in self.driver:
                        raise SystemExit(f"net {net} has two drivers")
                    self.driver[net] = ("cell", name, pin)
        self.signatures = {}
        self.inverse = {}

    def direction(self, master, pin):
        known = self.directions.get(master)
        if known is None:
            raise SystemExit(f"no Liberty direction for cell {master}")
        if pin in known:
            return known[pin]
        bus = re.sub(r"\[\d+\]$", "", pin)
        if bus in known:
            return known[bus]
        raise SystemExit(f"no Liberty direction for {master}/{pin}")

    def inputs(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if self.direction(master, pin) == "input"}

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def signature(self, net):
        """Structural signature of a net, iteratively to keep deep cones off the call stack."""
        if net in self.signatures:
            return self.signatures[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            text = None
            if re.fullmatch(r"1'b[01]", current):
                text = "const " + current[-1]
            elif current not in self.driver:
                text = "undriven " + current
            else:
                source = self.driver[current]
                if source[0] == "port":
                    text = "port " + source[1]
                else:
                    _, name, pin = source
                    master = self.cells[name][0]
                    if master in TIES:
                        text = "const " + TIES[master]
                    elif self.is_sequential(name):
                        text = f"seq {name} {pin}"
                    elif BUFFER.match(master) or INVERTER.match(master):
                        # Buffers, delay cells and inverter pairs are transparent, since synthesis and
                        # repair place them differently from run to run.
                        source_net = self.inputs(name)["A"]
                        if source_net not in self.signatures:
                            stack.append(source_net)
                            continue
                        source = self.signatures[source_net]
                        if BUFFER.match(master):
                            self.signatures[current] = source
                        elif source in self.inverse:
                            self.signatures[current] = self.inverse[source]
                        else:
                            inverted = hashlib.sha1(("inv " + source).encode()).hexdigest()[:20]
                            self.inverse[inverted] = source
                            self.signatures[current] = inverted
                        stack.pop()
                        continue
                    else:
                        inputs = sorted(self.inputs(name).items())
                        missing = [input_net for _, input_net in inputs if input_net not in self.signatures]
                        if missing:
                            stack.extend(missing)
                            continue
                        parts = [f"{pin_name}={self.signatures[input_net]}" for pin_name, input_net in inputs]
                        text = f"{DRIVE.sub('', master)} {pin} " + " ".join(parts)
            self.signatures[current] = hashlib.sha1(text.encode()).hexdigest()[:20]
            stack.pop()
        return self.signatures[net]


PATTERNS = 4096


def leaf_value(key):
    """Random patterns of a register output or input port, the same in both netlists."""
    seed = int.from_bytes(hashlib.sha1(key.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    eighth = PATTERNS // 8
    value = generator.getrandbits(PATTERNS // 2)
    # Biased eighths (ones at 1/16, 1/4, 3/4 and 15/16) reach sparse decodes, such as one address of sixteen bits.
    for words, invert in ((4, False), (2, False), (2, True), (4, True)):
        part = (1 << eighth) - 1
        for _ in range(words):
            part &= generator.getrandbits(eighth)
        if invert:
            part ^= (1 << eighth) - 1
        value = (value << eighth) | part
    return value


def evaluator(master, pin):
    function = FUNCTIONS.get((master, pin))
    if function is None:
        raise SystemExit(f"no Liberty function for {master}/{pin}")
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b0\b", "0", expression)
    expression = re.sub(r"\b1\b", "MASK", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
    return names, compile(expression.strip(), f"{master}/{pin}", "eval")


class Simulation:
    def __init__(self, netlist):
        self.netlist = netlist
        self.values = {}
        self.mask = (1 << PATTERNS) - 1
        self.compiled = {}

    def leaf(self, key):
        return leaf_value(key) & self.mask

    def value(self, net):
        if net in self.values:
            return self.values[net]
        netlist = self.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if re.fullmatch(r"1'b[01]", current):
                result = self.mask if current[-1] == "1" else 0
            elif current not in netlist.driver:
                raise SystemExit(f"net {current} has no driver")
            else:
                source = netlist.driver[current]
                if source[0] == "port":
                    result = self.leaf("port " + source[1])
                else:
                    _, name, pin = source
                    master = netlist.cells[name][0]
                    if netlist.is_sequential(name):
                        if pin == "Q_N":
                            result = ~self.leaf(f"seq {name} Q") & self.mask
                        else:
                            result = self.leaf(f"seq {name} {pin}")
                    else:
                        inputs = netlist.inputs(name)
                        missing = [input_net for input_net in inputs.values() if input_net not in self.values]
                        if missing:
                            stack.extend(missing)
                            continue
                        key = (master, pin)
                        if key not in self.compiled:
                            self.compiled[key] = evaluator(master, pin)
                        names, code = self.compiled[key]
                        scope = {name_: self.values[inputs[name_]] for name_ in names}
                        scope["MASK"] = self.mask
                        result = eval(code, {}, scope) & self.mask
            self.values[current] = result
            stack.pop()
        return self.values[net]


def leaf_name(text):
    return "n_" + hashlib.sha1(text.encode()).hexdigest()[:16]


def write_logic(netlist, side, outputs):
    """The logic between registers and ports as assignments: register outputs and ports in, the given nets out.

    Internal nets get names of their own side, so that the proof pairs only the outputs and the leaves.
    """
    def verilog_name(text, leaf=False):
        return leaf_name(text) if leaf else "n_" + side + "_" + hashlib.sha1(text.encode()).hexdigest()[:16]

    needed = set()
    pending = list(outputs.values())
    leaves = {}
    assigns = []
    while pending:
        net = pending.pop()
        if net in needed:
            continue
        needed.add(net)
        if re.fullmatch(r"1'b[01]", net):
            assigns.append(f"  assign {verilog_name(net)} = {net};")
            continue
        source = netlist.driver[net]
        if source[0] == "port":
            leaves[leaf_name("port " + source[1])] = None
            assigns.append(f"  assign {verilog_name(net)} = {leaf_name('port ' + source[1])};")
            continue
        _, name, pin = source
        master = netlist.cells[name][0]
        if netlist.is_sequential(name):
            if pin == "Q_N":
                leaf = leaf_name(f"seq {name} Q")
                assigns.append(f"  assign {verilog_name(net)} = ~{leaf};")
            else:
                leaf = leaf_name(f"seq {name} {pin}")
                assigns.append(f"  assign {verilog_name(net)} = {leaf};")
            leaves[leaf] = None
            continue
        inputs = netlist.inputs(name)
        expression = FUNCTIONS[(master, pin)]
        expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: verilog_name(inputs[m.group(1)]), expression)
        expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        expression = re.sub(r"(?<![\w'])0(?![\w'])", "1'b0", expression)
        expression = re.sub(r"(?<![\w'])1(?![\w'])", "1'b1", expression)
        assigns.append(f"  assign {verilog_name(net)} = {expression};")
        pending.extend(inputs.values())
    return leaves, assigns, verilog_name


def prove(old, new, pairs, folder, jobs):
    """Names of the pairs {name: (old net, new net)} that a SAT proof shows equal, in parallel chunks.

    The miter takes each pair as equal while proving the others, so a chunk's proofs stand only once
    none of its pairs is left unproven: a chunk with unproven pairs is proved again without them.
    """
    names = sorted(pairs)
    chunks = {index: names[index::jobs] for index in range(min(jobs, len(names)))}
    proved = set()
    for round_number in range(20):
        if not chunks:
            return proved
        runs = []
        for index, chunk in chunks.items():
            chunk_folder = os.path.join(folder, f"chunk{index}")
            write_miter(old, new, {name: pairs[name] for name in chunk}, chunk_folder)
            log = os.path.join(chunk_folder, "prove.log")
            runs.append((index, chunk, log, subprocess.Popen(
                ["yosys", "-q", "-l", "prove.log", "prove.ys"], cwd=chunk_folder,
                stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)))
        again = {}
        for index, chunk, log, run in runs:
            _, errors = run.communicate()
            if run.returncode != 0:
                raise SystemExit(f"equivalence proof failed to run, see {log}: {errors[-400:]}")
            text = open(log).read()
            summary = re.search(r"Found (\d+) \$equiv cells in miter:\s*Of those cells (\d+) are proven and (\d+) are unproven",
                                text)
            if not summary:
                raise SystemExit(f"no proof summary in {log}")
            total, good, bad = (int(group) for group in summary.groups())
            unproven = set(re.findall(r"Unproven \$equiv \S+: \\o_(\w+)_gold \\o_\w+_gate", text))
            if total != len(chunk) or len(unproven) != bad or good + bad != total:
                raise SystemExit(f"{log}: {total} points, {good} proven, {bad} unproven, {len(unproven)} read, "
                                 f"for {len(chunk)} pairs")
            if unproven:
                rest = [name for name in chunk if name not in unproven]
                if rest:
                    again[index] = rest
            else:
                proved |= set(chunk)
        chunks = again
    raise SystemExit("proofs did not settle within 20 rounds")


def write_miter(old, new, pairs, folder):
    os.makedirs(folder, exist_ok=True)
    old_leaves, old_assigns, old_name = write_logic(old, "gold", {k: v[0] for k, v in pairs.items()})
    new_leaves, new_assigns, new_name = write_logic(new, "gate", {k: v[1] for k, v in pairs.items()})
    leaves = sorted(set(old_leaves) | set(new_leaves))
    outputs = sorted(pairs)
    with open(os.path.join(folder, "logic.v"), "w") as verilog:
        for module, assigns, side, verilog_name in (("gold", old_assigns, 0, old_name),
                                                    ("gate", new_assigns, 1, new_name)):
            verilog.write(f"module {module}(" + ", ".join(leaves + [f"o_{k}" for k in outputs]) + ");\n")
            for leaf in leaves:
                verilog.write(f"  input {leaf};\n")
            for k in outputs:
                verilog.write(f"  output o_{k};\n")
            wires = {line.split()[1] for line in assigns}
            for name in sorted(wires - set(leaves)):
                verilog.write(f"  wire {name};\n")
            verilog.write("\n".join(assigns) + "\n")
            for k in outputs:
                verilog.write(f"  assign o_{k} = {verilog_name(pairs[k][side])};\n")
            verilog.write("endmodule\n")
    with open(os.path.join(folder, "prove.ys"), "w") as commands:
        commands.write("read_verilog logic.v\nproc\nopt_clean\nequiv_make gold gate miter\nhierarchy -top miter\n"
                       "equiv_simple\nequiv_status\n")


def tcl_reference(reference):
    kind = next(iter(reference))
    if kind == "cell":
        return "{cell {%s} %s}" % (reference["cell"], reference["pin"])
    return "{%s {%s}}" % (kind, reference[kind])


def write_tcl(patch, path):
    """The patch as Tcl lists, for the layout's ECO stage."""
    with open(path, "w") as out:
        out.write("# Generated by scripts/eco_patch.py from the two synthesized netlists\n")
        out.write("set eco_gates {\n")
        for gate in patch["gates"]:
            pins = " ".join(f"{pin} {tcl_reference(reference)}" for pin, reference in gate["pins"].items())
            out.write(f"  {{{{{gate['name']}}} {gate['master']} {{{pins}}}}}\n")
        out.write("}\nset eco_sequential {\n")
        for entry in patch["sequential"]:
            inputs = " ".join(f"{pin} {tcl_reference(reference)}" for pin, reference in entry["inputs"].items())
            outputs = " ".join(f"{pin} {{{net}}}" for pin, net in entry.get("outputs", {}).items())
            added = 1 if entry["added"] else 0
            out.write(f"  {{{{{entry['name']}}} {entry['master']} {added} {{{inputs}}} {{{outputs}}}}}\n")
        out.write("}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="netlist of the routed layout")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True, help="folder for the proofs")
    parser.add_argument("--out", required=True, help="patch file (JSON)")
    parser.add_argument("--jobs", type=int, default=4, help="proofs run side by side")
    parser.add_argument("--inserted-outputs", nargs="*", default=[],
                        help="output ports that the layout drives and the RTL ties, such as the scan outputs")
    args = parser.parse_args()

    directions = read_directions(args.liberty)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    if old.ports != new.ports:
        raise SystemExit("the ports differ, which a functional ECO on a frozen outline cannot follow")
    old_sim = Simulation(old)
    new_sim = Simulation(new)

    # Sequential inputs and outputs: simulation finds the changed ones, a proof clears the rest
    points = {}
    added = []
    for name in sorted(new.cells):
        if not new.is_sequential(name):
            continue
        if name not in old.cells:
            added.append(name)
            continue
        old_master = SCAN_TWIN.get(old.cells[name][0], old.cells[name][0])
        if DRIVE.sub("", old_master) != DRIVE.sub("", new.cells[name][0]):
            raise SystemExit(f"{name} changed its cell from {old.cells[name][0]} to {new.cells[name][0]}")
        old_inputs = old.inputs(name)
        for pin, net in new.inputs(name).items():
            points[(name, pin)] = (old_inputs.get(pin), net)
    for port, direction in new.ports.items():
        if direction == "output" and not any(port.startswith(prefix) for prefix in args.inserted_outputs):
            points[(port, "port")] = (port, port)
    differing = {key for key, (old_net, new_net) in points.items()
                 if old_net is None or old_sim.value(old_net) != new_sim.value(new_net)}
    # Equal structure needs no proof.
    alike = {key for key, (old_net, new_net) in points.items()
             if key not in differing and old.signature(old_net) == new.signature(new_net)}
    open_points = sorted(set(points) - differing - alike)
    to_prove = {f"p{index}": points[key] for index, key in enumerate(open_points)}
    proved = prove(old, new, to_prove, os.path.join(args.work, "points"), args.jobs)
    keys = {f"p{index}": key for index, key in enumerate(open_points)}
    unproved = {keys[label] for label in to_prove if label not in proved}
    changed = defaultdict(dict)
    for name, pin in sorted(differing | unproved):
        if pin == "port":
            raise SystemExit(f"output port {name} changed its source, which no register change explains")
        changed[name][pin] = points[(name, pin)][1]
    for name in added:
        changed[name] = new.inputs(name)
    removed = sorted(name for name in old.cells if old.is_sequential(name) and name not in new.cells)

    # Candidate old nets for every net in the changed cones, by simulated value, each proved
    old_by_value = {}
    for net in sorted(old.driver):
        source = old.driver[net]
        if source[0] == "cell" and old.cells[source[1]][0] in TIES:
            continue
        value = old_sim.value(net)
        preferred = source[0] == "cell" and not BUFFER.match(old.cells[source[1]][0])
        if value not in old_by_value or (preferred and not old_by_value[value][1]):
            old_by_value[value] = (net, preferred)
    cone = set()
    pending = [net for pins in changed.values() for net in pins.values()]
    while pending:
        net = pending.pop()
        if net in cone or re.fullmatch(r"1'b[01]", net):
            continue
        cone.add(net)
        source = new.driver[net]
        if source[0] == "cell" and not new.is_sequential(source[1]) and new.cells[source[1]][0] not in TIES:
            pending.extend(new.inputs(source[1]).values())
    old_by_signature = {}
    for net in sorted(old.driver):
        old_by_signature.setdefault(old.signature(net), net)
    candidates = {}
    reuse = {}
    for net in sorted(cone):
        if new.signature(net) in old_by_signature:
            reuse[net] = old_by_signature[new.signature(net)]
            continue
        match = old_by_value.get(new_sim.value(net))
        if match:
            candidates[f"c{len(candidates)}"] = (match[0], net)
    proved_nets = prove(old, new, candidates, os.path.join(args.work, "nets"), args.jobs)
    reuse.update({candidates[label][1]: candidates[label][0] for label in proved_nets})

    # Cells to add, and a reference for every net the patch reads
    references = {}
    gates = {}

    def old_reference(net):
        source = old.driver[net]
        if source[0] == "port":
            return {"port": source[1]}
        return {"cell": source[1], "pin": source[2]}

    def reference(net):
        if net in references:
            return references[net]
        if re.fullmatch(r"1'b[01]", net):
            references[net] = {"const": net[-1]}
            return references[net]
        source = new.driver[net]
        if source[0] == "port":
            references[net] = {"port": source[1]}
        elif new.cells[source[1]][0] in TIES:
            references[net] = {"const": TIES[new.cells[source[1]][0]]}
        elif new.is_sequential(source[1]):
            references[net] = {"cell": source[1], "pin": source[2]}
        elif net in reuse:
            references[net] = old_reference(reuse[net])
        else:
            references[net] = {"new": net}
            gates[source[1]] = None
            pending.extend(new.inputs(source[1]).values())
        return references[net]

    pending = [net for pins in changed.values() for net in pins.values()]
    while pending:
        reference(pending.pop())

    patch = {
        "registers_changed": sorted(name for name in changed if name not in added),
        "registers_added": added,
        "registers_removed": removed,
        "gates": [],
        "sequential": [],
    }
    for name in sorted(gates):
        master, pins = new.cells[name]
        patch["gates"].append({
            "name": name, "master": master,
            "pins": {pin: reference(net) if new.direction(master, pin) == "input" else {"new": net}
                     for pin, net in sorted(pins.items())}})
    for name in sorted(changed):
        master, pins = new.cells[name]
        entry = {"name": name, "master": master, "added": name in added,
                 "inputs": {pin: reference(net) for pin, net in sorted(changed[name].items())}}
        if name in added:
            entry["outputs"] = {pin: net for pin, net in sorted(pins.items())
                                if new.direction(master, pin) == "output"}
        patch["sequential"].append(entry)
    with open(args.out, "w") as out:
        json.dump(patch, out, indent=1, sort_keys=True)
    write_tcl(patch, os.path.splitext(args.out)[0] + ".tcl")

    # Bounds for the layout: the release's cells in the replaced cones, with the antenna diodes on their nets,
    # and the signal pins of the patch's cells
    replaced = set()
    pending = [points[(name, pin)][0] for name, pins in changed.items() if name not in added for pin in pins]
    while pending:
        net = pending.pop()
        source = old.driver.get(net) if net else None
        if not source or source[0] != "cell" or source[1] in replaced or old.is_sequential(source[1]):
            continue
        replaced.add(source[1])
        pending.extend(old.inputs(source[1]).values())
    replaced_nets = {net for name in replaced for net in old.cells[name][1].values()}
    diodes = {name for name, (master, pins) in old.cells.items()
              if master == "sg13g2_antennanp" and set(pins.values()) & replaced_nets}
    pins = sum(len(new.cells[gate["name"]][1]) for gate in patch["gates"])
    pins += sum(len(new.cells[name][1]) + 2 for name in added)
    patch["bounds"] = {"patch_cells": len(gates) + len(added), "replaced_cells": len(replaced),
                       "replaced_diodes": len(diodes), "patch_pins": pins}
    with open(args.out, "w") as out:
        json.dump(patch, out, indent=1, sort_keys=True)

    by_master = defaultdict(int)
    for gate in patch["gates"]:
        by_master[gate["master"]] += 1
    print(f"points {len(points)}: {len(differing)} differ in simulation, {len(alike)} alike in structure, "
          f"{len(to_prove) - len(unproved)} proved equal, {len(unproved)} not proved")
    print(f"registers changed {len(patch['registers_changed'])}, added {len(added)}, removed {len(removed)}")
    print(f"cone nets {len(cone)}: {len(reuse) - len(proved_nets)} alike in structure, "
          f"{len(proved_nets)} of {len(candidates)} candidates proved equal to old nets")
    print(f"cells to add {len(gates)}: " + ", ".join(f"{m} {n}" for m, n in sorted(by_master.items())))
    print(f"patch cells {len(gates) + len(added)} with {pins} signal pins (scan pins of the added flops counted); "
          f"release cells in the replaced cones {len(replaced)}, antenna diodes on their nets {len(diodes)}")
    for name in patch["registers_changed"]:
        print(f"  changed {name}: {' '.join(sorted(changed[name]))}")
    for name in added:
        print(f"  added {name}")
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(10000)
    sys.exit(main())
