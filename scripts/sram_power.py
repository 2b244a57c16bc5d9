#!/usr/bin/env python3
"""Count the SRAM accesses in a VCD and price them at the SRAM Liberty's energy per access."""

import argparse
import os
import re
import statistics
import sys

MACRO = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
LIBERTY = "$FLOW_HOME/platforms/ihp-sg13g2/lib/" + MACRO + "_typ_1p20V_25C.lib"
INSTANCES = [
    "u_coef_banks.g_lum[0].u_sram.u_macro",
    "u_coef_banks.g_lum[1].u_sram.u_macro",
    "u_coef_banks.g_lum[2].u_sram.u_macro",
    "u_coef_banks.g_lum[3].u_sram.u_macro",
    "u_coef_banks.g_age[0].u_sram.u_macro",
    "u_coef_banks.g_age[1].u_sram.u_macro",
    "u_line_buffer.g_bank[0].g_half[0].u_sram.u_macro",
    "u_line_buffer.g_bank[0].g_half[1].u_sram.u_macro",
    "u_line_buffer.g_bank[1].g_half[0].u_sram.u_macro",
    "u_line_buffer.g_bank[1].g_half[1].u_sram.u_macro",
]
CONTROLS = ("A_MEN", "A_WEN", "A_REN")
UNITS = {"pf": 1e-12, "ff": 1e-15, "nf": 1e-9, "v": 1.0, "mv": 1e-3,
         "s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def fail(message):
    print("sram_power: " + message, file=sys.stderr)
    sys.exit(1)


# Liberty

def group_body(text, start):
    """Text between the brace that follows start and its partner."""
    opening = text.find("{", start)
    if opening < 0:
        return None
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    return None


def parse_condition(expression, path):
    """Liberty boolean function of the control pins, as a Python function of a state dict."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!&|^()']|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        token = peek()
        if token is None or (expected and token != expected):
            fail(f"{path}: cannot parse when condition '{expression}'")
        position += 1
        return token

    def primary():
        token = peek()
        if token == "!":
            take()
            inner = primary()
            node = lambda state: not inner(state)
        elif token == "(":
            take()
            node = either()
            take(")")
        elif token in CONTROLS:
            take()
            node = lambda state, name=token: state[name]
        else:
            fail(f"{path}: when condition '{expression}' names '{token}', not a control pin")
        while peek() == "'":
            take()
            node = (lambda inner: lambda state: not inner(state))(node)
        return node

    def both():
        node = primary()
        while peek() == "&":
            take()
            left, right = node, primary()
            node = lambda state, left=left, right=right: left(state) and right(state)
        return node

    def either():
        node = both()
        while peek() in ("|", "^"):
            operator = take()
            left, right = node, both()
            if operator == "|":
                node = lambda state, left=left, right=right: left(state) or right(state)
            else:
                node = lambda state, left=left, right=right: left(state) != right(state)
        return node

    function = either()
    if peek() is not None:
        fail(f"{path}: cannot parse when condition '{expression}'")
    return function


def scalar(body, name, path):
    match = re.search(name + r"\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"?([^)\"]*)\"?\s*\)", body)
    if not match:
        fail(f"{path}: internal_power of A_CLK has no {name}")
    numbers = match.group(1).split(",")
    if len(numbers) != 1:
        fail(f"{path}: {name} of A_CLK is a table, not one energy per edge")
    try:
        return float(numbers[0])
    except ValueError:
        fail(f"{path}: cannot read {name} value '{numbers[0]}'")


def read_liberty(path):
    """Energy in joules of each A_CLK edge, as (condition, rise, fall) rows."""
    if not os.path.isfile(path):
        fail(f"no Liberty file {path}")
    with open(path) as file:
        text = re.sub(r"/\*.*?\*/", "", file.read(), flags=re.S)
        text = text.replace("\\\n", " ")

    load = re.search(r"capacitive_load_unit\s*\(\s*([0-9.eE+-]+)\s*,\s*([a-zA-Z]+)\s*\)", text)
    volt = re.search(r"voltage_unit\s*:\s*\"?\s*([0-9.eE+-]+)\s*([a-zA-Z]+)\"?", text)
    if not load or not volt or load.group(2).lower() not in UNITS or volt.group(2).lower() not in UNITS:
        fail(f"{path}: no capacitive_load_unit or voltage_unit to scale the internal power")
    joule = (float(load.group(1)) * UNITS[load.group(2).lower()]
             * (float(volt.group(1)) * UNITS[volt.group(2).lower()]) ** 2)

    cell = re.search(r"cell\s*\(\s*\"?" + MACRO + r"\"?\s*\)", text)
    if not cell:
        fail(f"{path}: no cell {MACRO}")
    cell_body = group_body(text, cell.end())
    clock = re.search(r"pin\s*\(\s*\"?A_CLK\"?\s*\)", cell_body or "")
    clock_body = group_body(cell_body, clock.end()) if clock else None
    if not clock_body:
        fail(f"{path}: no pin A_CLK in {MACRO}")

    rows = []
    for power in re.finditer(r"internal_power\s*\(\s*\)", clock_body):
        body = group_body(clock_body, power.end())
        when = re.search(r"when\s*:\s*\"([^\"]*)\"", body or "")
        if not when:
            fail(f"{path}: an internal_power of A_CLK has no when condition")
        rows.append((when.group(1), parse_condition(when.group(1), path),
                     scalar(body, "rise_power", path) * joule,
                     scalar(body, "fall_power", path) * joule))
    if not rows:
        fail(f"{path}: A_CLK has no internal_power")

    # Every state of the three controls must fall under exactly one condition.
    for code in range(8):
        state = {name: bool(code >> bit & 1) for bit, name in enumerate(CONTROLS)}
        hits = [row[0] for row in rows if row[1](state)]
        if len(hits) != 1:
            fail(f"{path}: state {state} matches {len(hits)} when conditions of A_CLK")
    return rows


# VCD

def read_vcd(path, scope, instances, from_ns, to_ns):
    if not os.path.isfile(path):
        fail(f"no VCD file {path}")
    file = open(path, errors="replace")

    # header
    scale = None
    stack = []
    names = {}
    header = ""
    for line in file:
        header += line
        if "$end" not in line:
            continue
        words = header.split()
        header = ""
        if words[0] == "$timescale":
            match = re.fullmatch(r"([0-9.]+)\s*([a-z]+)", " ".join(words[1:-1]))
            if not match or match.group(2) not in UNITS:
                fail(f"{path}: cannot read the timescale '{' '.join(words[1:-1])}'")
            scale = float(match.group(1)) * UNITS[match.group(2)] / 1e-9
        elif words[0] == "$scope":
            stack.append(words[2])
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var" and words[2] == "1":
            names.setdefault(".".join(stack + [words[4]]), words[3])
        elif words[0] == "$enddefinitions":
            break
    if scale is None:
        fail(f"{path}: no timescale")

    # signals of each instance
    pins = {}
    for instance in instances:
        full = f"{scope}.{instance}" if scope else instance
        codes = {pin: names.get(f"{full}.{pin}") for pin in ("A_CLK",) + CONTROLS}
        missing = [pin for pin, code in codes.items() if code is None]
        if missing:
            fail(f"{path}: no {', '.join(missing)} of SRAM instance {full}")
        pins[instance] = codes
    watched = {code for codes in pins.values() for code in codes.values()}

    # The controls come from registers on the same clock, so each edge takes the values from before
    # its own instant, as the SRAM does.
    value = {code: None for code in watched}
    edges = {instance: [] for instance in instances}
    rises = []
    changes = {}
    time = 0.0

    def settle():
        for instance, codes in pins.items():
            clock = codes["A_CLK"]
            if clock not in changes or changes[clock] == value[clock]:
                continue
            if not from_ns < time <= to_ns:
                continue
            state = tuple(value[codes[pin]] for pin in CONTROLS)
            edges[instance].append((changes[clock], state))
        first_clock = pins[instances[0]]["A_CLK"]
        if changes.get(first_clock) == "1" and value[first_clock] == "0":
            rises.append(time)
        value.update(changes)
        changes.clear()

    for line in file:
        if not line or line[0] in "$ \n":
            continue
        if line[0] == "#":
            settle()
            time = int(line[1:]) * scale
        elif line[0] in "01xXzZ":
            code = line[1:].strip()
            if code in watched:
                changes[code] = line[0].lower()
        elif line[0] in "bBrR":
            parts = line.split()
            if len(parts) == 2 and parts[1] in watched:
                changes[parts[1]] = parts[0][1:].lower()
    settle()
    file.close()
    return edges, rises, time


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("--liberty", default=LIBERTY)
    parser.add_argument("--scope", default="lph_tb.dut", help="hierarchy above the instances")
    parser.add_argument("--instance", action="append", help="SRAM instance (default: the ten of lph)")
    parser.add_argument("--from-ns", type=float, default=0.0)
    parser.add_argument("--to-ns", type=float, default=float("inf"))
    parser.add_argument("--period-ns", type=float, help="period to price at (default: the simulated one)")
    options = parser.parse_args()

    liberty = os.path.expandvars(options.liberty)
    rows = read_liberty(liberty)
    instances = options.instance or INSTANCES
    edges, rises, last = read_vcd(options.vcd, options.scope, instances, options.from_ns, options.to_ns)

    # window and its cycles
    begin = options.from_ns
    end = min(options.to_ns, last)
    if end <= begin:
        fail(f"empty window {begin} to {end} ns")
    steps = [later - earlier for earlier, later in zip(rises, rises[1:])]
    if not steps:
        fail(f"fewer than two clock edges of {instances[0]} in {options.vcd}")
    simulated = statistics.median(steps)
    cycles = (end - begin) / simulated
    period = options.period_ns or simulated

    print(f"VCD       {options.vcd}")
    print(f"Liberty   {liberty}")
    print(f"window    {begin:.3f} to {end:.3f} ns, {cycles:.1f} cycles of {simulated:.3f} ns")
    print(f"priced at {period:.3f} ns")
    for condition, _, rise, fall in rows:
        print(f"  A_CLK when {condition:<24} {rise * 1e12:9.4f} pJ rise {fall * 1e12:7.4f} pJ fall")
    print()
    print(f"{'instance':<50} {'reads':>7} {'writes':>7} {'through':>7} {'nJ':>9} {'mW':>8}")

    total = {"reads": 0, "writes": 0, "through": 0, "energy": 0.0}
    groups = {}
    for instance in instances:
        count = {"reads": 0, "writes": 0, "through": 0, "energy": 0.0}
        rising = 0
        for level, state in edges[instance]:
            if level not in ("0", "1"):
                fail(f"{instance}: A_CLK goes to {level} in the window")
            if None in state or any(bit not in ("0", "1") for bit in state):
                fail(f"{instance}: controls {dict(zip(CONTROLS, state))} at a clock edge in the window")
            pins = {name: bit == "1" for name, bit in zip(CONTROLS, state)}
            if level == "1":
                rising += 1
                if pins["A_MEN"] and pins["A_WEN"]:
                    count["writes"] += 1
                    count["through"] += pins["A_REN"]
                elif pins["A_MEN"] and pins["A_REN"]:
                    count["reads"] += 1
            for _, condition, rise, fall in rows:
                if condition(pins):
                    count["energy"] += rise if level == "1" else fall
        if rising == 0:
            fail(f"{instance}: no rising edge of A_CLK in the window")
        power = count["energy"] / (cycles * period * 1e-9) * 1e3
        print(f"{instance:<50} {count['reads']:>7} {count['writes']:>7} {count['through']:>7} "
              f"{count['energy'] * 1e9:>9.2f} {power:>8.3f}")
        group = groups.setdefault(instance.split(".")[0], {"count": 0, "power": 0.0})
        group["count"] += 1
        group["power"] += power
        for key in ("reads", "writes", "through", "energy"):
            total[key] += count[key]

    power = total["energy"] / (cycles * period * 1e-9) * 1e3
    print()
    for name, group in groups.items():
        print(f"{name:<50} {group['count']:>3} SRAMs {group['power']:>30.3f}")
    print(f"{'total':<50} {total['reads']:>7} {total['writes']:>7} {total['through']:>7} "
          f"{total['energy'] * 1e9:>9.2f} {power:>8.3f}")


if __name__ == "__main__":
    main()
