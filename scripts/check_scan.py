#!/usr/bin/env -S /usr/bin/python3
"""Scan shift simulation of the final orangite_mud netlist, chain by chain."""

import argparse
import os
import random
import re
import sys

CHAINS = 9
CORE_CHAINS = 8

# Shift mode as the tester drives it
HELD = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "presetn": 1}


def read_liberty(path):
    """Pin directions and output functions of every cell."""
    cells = {}
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = cells.setdefault(found.group(1), {"inputs": set(), "outputs": {}})
                pin = None
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found and cell is not None:
                pin = found.group(1)
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if found and pin is not None:
                if found.group(1) == "input":
                    cell["inputs"].add(pin)
                elif found.group(1) == "output":
                    cell["outputs"].setdefault(pin, None)
                continue
            found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if found and pin is not None and pin in cell["outputs"]:
                cell["outputs"][pin] = found.group(1)
    return cells


def parse_function(text):
    """A Liberty function as a three-valued evaluator (None is unknown)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+^&|']|\d", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            return lambda values: None if inner(values) is None else 1 - inner(values)
        if token == "(":
            inner = expression()
            take()
            return inner
        if token in ("0", "1"):
            return lambda values: int(token)
        return lambda values: values.get(token)

    def term():
        factors = [primary()]
        while peek() in ("*", "&"):
            take()
            factors.append(primary())
        if len(factors) == 1:
            return factors[0]

        def conjunction(values):
            results = [factor(values) for factor in factors]
            if 0 in results:
                return 0
            return None if None in results else 1
        return conjunction

    def exclusive():
        left = term()
        while peek() == "^":
            take()
            right = term()
            left = (lambda a, b: lambda values: None if a(values) is None or b(values) is None
                    else a(values) ^ b(values))(left, right)
        return left

    def expression():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        if len(terms) == 1:
            return terms[0]

        def disjunction(values):
            results = [term_(values) for term_ in terms]
            if 1 in results:
                return 1
            return None if None in results else 0
        return disjunction

    return expression()


def read_netlist(path, top):
    """Ports, instances with their pin nets, and assign aliases of the top module."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        sys.exit(f"check_scan: module {top} not found in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    name = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)"
    aliases = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        found = re.match(r"assign\s+(" + name + r")\s*=\s*(" + name + r")$", statement)
        if found:
            aliases[clean(found.group(1))] = clean(found.group(2))
            continue
        found = re.match(r"(\w+)\s+(" + name + r")\s*\((.*)\)$", statement, re.S)
        if not found or found.group(1) in ("input", "output", "wire", "inout", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(" + name + r")?\s*\)", found.group(3)):
            if net:
                pins[pin] = clean(net)
        instances[clean(found.group(2))] = (found.group(1), pins)
    return instances, aliases


def clean(net):
    net = net.strip()
    if net.startswith("\\"):
        return net[1:].strip()
    return re.sub(r"\s+", "", net)


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("netlist")
    arguments.add_argument("--top", default="orangite_mud")
    arguments.add_argument("--liberty", default=os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"),
        "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"))
    arguments.add_argument("--seed", type=int, default=1)
    options = arguments.parse_args()

    cells = read_liberty(options.liberty)
    instances, aliases = read_netlist(options.netlist, options.top)

    def resolve(net):
        while net in aliases:
            net = aliases[net]
        return net

    # Drivers of every net
    drivers = {}
    for instance, (master, pins) in instances.items():
        library = cells.get(master)
        if library is None:
            continue
        for pin, net in pins.items():
            if pin in library["outputs"]:
                drivers[resolve(net)] = (instance, pin)
    functions = {}
    for master, library in cells.items():
        for pin, function in library["outputs"].items():
            if function and "IQ" not in function and "int_" not in function:
                functions[(master, pin)] = parse_function(function)

    flops = sorted(instance for instance, (master, _) in instances.items()
                   if master in cells and "SCD" in cells[master]["inputs"])
    state = {flop: None for flop in flops}
    failures = []

    # Net value in shift mode, scan flops taken from their state
    def value(net, inputs, memo, depth=0):
        net = resolve(net)
        if net in memo:
            return memo[net]
        if net in inputs:
            return inputs[net]
        result = None
        driver = drivers.get(net)
        if driver and depth < 200:
            instance, pin = driver
            master, pins = instances[instance]
            if instance in state and pin == "Q":
                result = state[instance]
            elif (master, pin) in functions:
                values = {name: value(pins[name], inputs, memo, depth + 1)
                          for name in cells[master]["inputs"] if name in pins}
                result = functions[(master, pin)](values)
        memo[net] = result
        return result

    # Enables, resets and clock gates in shift mode
    held = dict(HELD)
    memo = {}
    for flop in flops:
        pins = instances[flop][1]
        if value(pins.get("SCE", ""), held, memo) != 1:
            failures.append(f"{flop}: SCE is not 1 with scan_en set")
        if value(pins.get("RESET_B", ""), held, memo) != 1:
            failures.append(f"{flop}: RESET_B is not released in shift")

    # Clock source of each flop, through buffers and clock gates enabled by test_mode
    def clock_port(net):
        for _ in range(100):
            net = resolve(net)
            driver = drivers.get(net)
            if driver is None:
                return net
            instance, _ = driver
            master, pins = instances[instance]
            if "GCLK" in cells[master]["outputs"]:
                if value(pins.get("SCE", ""), held, memo) != 1 and value(pins.get("GATE", ""), held, memo) != 1:
                    return f"{net} (gate closed)"
                net = pins.get("CLK", "")
            elif len(cells[master]["inputs"]) == 1:
                net = pins[next(iter(cells[master]["inputs"]))]
            else:
                return f"{net} (driven by {master})"
        return net

    # Shift a random pattern through every chain at once
    random.seed(options.seed)
    outputs = [resolve(f"scan_out[{chain}]") for chain in range(CHAINS)]
    cycles = len(flops) // CORE_CHAINS + 64
    pattern = [[random.randint(0, 1) for _ in range(cycles)] for _ in range(CHAINS)]
    observed = [[] for _ in range(CHAINS)]
    sources = {flop: instances[flop][1].get("SCD", "") for flop in flops}
    for cycle in range(cycles):
        inputs = dict(held)
        for chain in range(CHAINS):
            inputs[f"scan_in[{chain}]"] = pattern[chain][cycle]
        memo = {}
        for chain in range(CHAINS):
            observed[chain].append(value(outputs[chain], inputs, memo))
        following = {flop: value(sources[flop], inputs, memo) for flop in flops}
        state.update(following)

    # Each chain's length is the cycle at which its output turns known, and then it must repeat the input.
    total = 0
    for chain in range(CHAINS):
        known = [cycle for cycle, bit in enumerate(observed[chain]) if bit is not None]
        if not known:
            failures.append(f"chain {chain}: scan_out[{chain}] never turns known")
            continue
        length = known[0]
        wrong = [cycle for cycle in range(length, cycles)
                 if observed[chain][cycle] != pattern[chain][cycle - length]]
        if wrong:
            failures.append(f"chain {chain}: {len(wrong)} of {cycles - length} bits differ after {length} flops")
            continue
        total += length

        # Clock of the chain from its flops, walked back from scan_out
        clocks = set()
        net = outputs[chain]
        for _ in range(length + 1):
            while True:
                driver = drivers.get(resolve(net))
                if driver is None or driver[0] in state:
                    break
                master, pins = instances[driver[0]]
                net = pins[next(iter(cells[master]["inputs"]))] if len(cells[master]["inputs"]) == 1 else ""
            if driver is None:
                break
            clocks.add(clock_port(instances[driver[0]][1].get("CLK", "")))
            net = sources[driver[0]]
        expected = "clk" if chain < CORE_CHAINS else "pclk"
        if clocks != {expected}:
            failures.append(f"chain {chain}: clocked by {sorted(clocks)}, not {expected} alone")
        print(f"check_scan: chain {chain}: {length} flops on {', '.join(sorted(clocks))}, "
              f"{cycles - length} bits shifted through")

    if total != len(flops):
        failures.append(f"the chains hold {total} of {len(flops)} scan flops")
    for failure in failures[:20]:
        print(f"check_scan: FAIL {failure}")
    if failures:
        print(f"check_scan: FAIL, {len(failures)} faults")
        return 1
    print(f"check_scan: PASS, {CHAINS} chains, {total} scan flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
