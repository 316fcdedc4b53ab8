#!/usr/bin/env python3
"""Functional patch between the release 1.0 and release 1.1 synthesis netlists.

Synthesis maps the whole flat block at once, so the new netlist differs from the old one
far beyond the change, and gate names match nowhere. Nets are therefore matched by
function: both netlists are simulated on the same random words at their ports, flops,
clock gates and SRAM outputs, and a new net whose word an old net has is taken as that
old net. A flop or output port whose input word changed gets its new input, built from the
new netlist's cells back to the first nets that match. The rewired list names old flops
whose loads move to new flops, so that the logic behind them is rewired instead of copied.
The final netlist is proved equal to the new one at sign-off, which catches a false match.

The patch is written as Tcl lists, one command per line, for the ECO script.
"""
import argparse
import gzip
import glob
import os
import random
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "GCLK", "H", "L", "rdata_out"}
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)|(\d+'[bh][0-9a-fA-F]+)")

# Simulation words: eight slices, and in each slice every input bit has its own
# probability of being one, so that decodes of many bits are hit too.
SLICES = 8
SLICE_BITS = 4096
WIDTH = SLICES * SLICE_BITS
MASK = (1 << WIDTH) - 1
LEVELS = (1, 2, 3, 4)
# A word with fewer ones or zeros than this is too near a constant to be matched.
TRUSTED = 16


def net_names(text):
    names = []
    for escaped, plain, constant in TOKEN.findall(text):
        if constant:
            value = int(constant.split("'")[1][1:], 2 if constant.split("'")[1][0] == "b" else 16)
            names.append(f"CONST{value}")
        else:
            names.append(escaped or plain)
    return names


def function(master):
    """A cell's logic function, whatever its drive and threshold voltage."""
    return re.sub(r"x\d+(p\d+)?(f)?_ASAP7_75t_\w+$", "", master)


def flop_key(name):
    return name.split("$")[0]


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = defaultdict(list)
        self.read(path)

    def read(self, path):
        text = open(path).read()
        body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
        body = re.sub(r"\(\*.*?\*\)", "", body)
        widths = {}
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
            for name in [n.strip() for n in names.split(",")]:
                name = name.lstrip("\\").strip()
                bits = [name]
                if width:
                    high, low = map(int, re.findall(r"\d+", width))
                    bits = [f"{name}[{i}]" for i in range(low, high + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
                widths[name] = bits
        if re.search(r"^\s*assign\s", body, re.M):
            sys.exit("patch_netlist: assign statements are not handled")
        for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", body, re.M | re.S):
            name = name.strip().lstrip("\\")
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\((.*?)\)(?=\s*,\s*\.|\s*$)", pins.strip(), re.S):
                connections[pin] = net_names(net)
            self.cells[name] = (master, connections)
            for pin, nets in connections.items():
                for index, net in enumerate(nets):
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (name, pin, index)
                    else:
                        self.loads[net].append((name, pin, index))
        for net in self.inputs:
            self.driver[net] = ("PORT", net, 0)

    def kind(self, cell):
        master = self.cells[cell][0]
        if master.startswith("DFF"):
            return "flop"
        if master.startswith("BUF"):
            return "buffer"
        if master.startswith("TIE"):
            return "tie"
        if master.startswith("ICG") or master.startswith("fakeregfile"):
            return "named"
        return "gate"

    def root(self, net):
        """The net itself, or the input of the buffers that drive it."""
        while net in self.driver and self.driver[net][0] != "PORT" and self.kind(self.driver[net][0]) == "buffer":
            net = self.cells[self.driver[net][0]][1]["A"][0]
        return net


def liberty_functions(paths):
    """Output functions of the kit's cells, as Python expressions over input words."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell, body in re.findall(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)", text, re.S):
            for pin, function in re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body, re.S):
                try:
                    functions[(cell, pin)] = python_expression(function)
                except (IndexError, SyntaxError):
                    continue
    return functions


def python_expression(function):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[()!*+^&|']", function)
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
            return f"(MASK ^ {primary()})"
        if token in ("0", "1"):
            return "MASK" if token == "1" else "0"
        if token == "(":
            inner = either()
            take()
            result = inner
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def both():
        result = primary()
        while peek() in ("*", "&"):
            take()
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        result = both()
        while peek() == "^":
            take()
            result = f"({result} ^ {both()})"
        return result

    def either():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    expression = either()
    return eval(f"lambda v, MASK: {expression}")


def leaf_word(name):
    """The same random word for a leaf of the same name, in either netlist."""
    word = 0
    for index in range(SLICES):
        generator = random.Random(f"{name}/{index}")
        level = generator.choice(LEVELS)
        bits = generator.getrandbits(SLICE_BITS)
        for _ in range(level - 1):
            if generator.random() < 0.5:
                bits &= generator.getrandbits(SLICE_BITS)
            else:
                bits |= generator.getrandbits(SLICE_BITS)
        word |= bits << (index * SLICE_BITS)
    return word


def simulate(netlist, functions, renamed):
    values = {}

    def leaf(net):
        cell, pin, index = netlist.driver[net]
        if cell == "PORT":
            return leaf_word(f"port {net}")
        kind = netlist.kind(cell)
        if kind == "flop":
            return leaf_word(f"flop {renamed.get(flop_key(cell), flop_key(cell))}")
        if kind == "named":
            return leaf_word(f"cell {cell}/{pin}/{index}")
        if kind == "tie":
            return MASK if pin == "H" else 0
        return None

    def visit(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            if net.startswith("CONST"):
                values[net] = MASK if net == "CONST1" else 0
                stack.pop()
                continue
            if net not in netlist.driver:
                sys.exit(f"patch_netlist: net {net} has no driver")
            word = leaf(net)
            if word is not None:
                values[net] = word
                stack.pop()
                continue
            cell, pin, index = netlist.driver[net]
            master, connections = netlist.cells[cell]
            inputs = {p: n[0] for p, n in connections.items() if p not in OUTPUT_PINS}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            if (master, pin) not in functions:
                sys.exit(f"patch_netlist: no function for {master}/{pin}")
            values[net] = functions[(master, pin)]({p: values[n] for p, n in inputs.items()}, MASK)
            stack.pop()

    for net in list(netlist.driver):
        visit(net)
    for net in list(netlist.loads):
        visit(net)
    return values


def trusted(word):
    ones = bin(word).count("1")
    return TRUSTED <= ones <= WIDTH - TRUSTED


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("rewired")
    parser.add_argument("patch")
    parser.add_argument("--liberty", required=True, help="folder of the kit's NLDM Liberty files")
    arguments = parser.parse_args()

    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    masters = {m for n in (old, new) for m, _ in n.cells.values()}
    paths = []
    for path in sorted(glob.glob(os.path.join(arguments.liberty, "asap7sc7p5t_*_SS_nldm_*.lib*"))):
        paths.append(path)
    functions = liberty_functions(paths)

    # old flops whose loads move to new flops
    renamed = {}
    moves = []
    for line in open(arguments.rewired):
        line = line.split("#")[0].strip()
        if not line:
            continue
        old_name, new_name, width = line.split()
        for bit in range(int(width)):
            renamed[f"{old_name}[{bit}]"] = f"{new_name}[{bit}]"
    old_flops = {flop_key(c): c for c in old.cells if old.kind(c) == "flop"}
    new_flops = {flop_key(c): c for c in new.cells if new.kind(c) == "flop"}
    for key, value in renamed.items():
        if key not in old_flops or value not in new_flops or value in old_flops:
            sys.exit(f"patch_netlist: rewired flop {key} or {value} not found, or not new")
        moves.append(("move", old_flops[key], "QN", new_flops[value], "QN"))
    gone = sorted(set(old_flops) - set(new_flops))
    if gone:
        sys.exit(f"patch_netlist: flops of the old netlist are gone: {gone[:5]}")

    old_values = simulate(old, functions, renamed)
    new_values = simulate(new, functions, {})
    by_value = {}
    inverted = {}
    for net, word in old_values.items():
        if not trusted(word) or net.startswith("CONST"):
            continue
        root = old.root(net)
        cell = old.driver[root][0]
        if cell != "PORT" and old.kind(cell) == "flop" and flop_key(cell) in renamed:
            continue
        by_value.setdefault(word, root)
        inverted.setdefault(MASK ^ word, root)

    # Nets of the new netlist that depend on a new flop. Such a net can look like old logic
    # where the new flop only acts under a rare condition, so it is never matched.
    fresh = {}
    stand_ins = set(renamed.values())

    def depends_on_new(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in fresh:
                stack.pop()
                continue
            if net.startswith("CONST") or new.driver[net][0] == "PORT":
                fresh[net] = False
                stack.pop()
                continue
            cell = new.driver[net][0]
            kind = new.kind(cell)
            if kind == "flop":
                fresh[net] = flop_key(cell) not in old_flops and flop_key(cell) not in stand_ins
                stack.pop()
                continue
            if kind in ("named", "tie"):
                fresh[net] = False
                stack.pop()
                continue
            inputs = [n[0] for p, n in new.cells[cell][1].items() if p not in OUTPUT_PINS]
            missing = [n for n in inputs if n not in fresh]
            if missing:
                stack.extend(missing)
                continue
            fresh[net] = any(fresh[n] for n in inputs)
            stack.pop()
        return fresh[start]

    new_cells = []
    commands = []
    resolved = {}
    inverters = {}

    # A signal of the new netlist, as the patch names it
    def signal(net):
        net = new.root(net)
        if net in resolved:
            return resolved[net]
        if net.startswith("CONST"):
            result = ("const", net[5:])
        else:
            cell, pin, index = new.driver[net]
            kind = "port" if cell == "PORT" else new.kind(cell)
            if kind == "port":
                result = ("port", net)
            elif kind == "tie":
                result = ("const", "1" if pin == "H" else "0")
            elif kind == "flop" and flop_key(cell) in old_flops:
                result = ("inst", old_flops[flop_key(cell)], pin)
            elif kind == "flop":
                result = ("new", cell, pin)
            elif kind == "named":
                if cell not in old.cells:
                    sys.exit(f"patch_netlist: {cell} is not in the old netlist")
                result = ("inst", cell, pin)
            elif kind == "gate" and trusted(new_values[net]) and new_values[net] in by_value and not depends_on_new(net):
                old_net = by_value[new_values[net]]
                old_cell, old_pin, _ = old.driver[old_net]
                result = ("port", old_net) if old_cell == "PORT" else ("inst", old_cell, old_pin)
            elif kind == "gate" and trusted(new_values[net]) and new_values[net] in inverted and not depends_on_new(net):
                # the complement of an old net, through one new inverter
                old_net = inverted[new_values[net]]
                old_cell, old_pin, _ = old.driver[old_net]
                name = f"{cell}_inverted"
                result = ("new", name, "Y")
                resolved[net] = result
                new_cells.append(name)
                inverters[name] = "INVx1_ASAP7_75t_R"
                commands.append(("pin", name, "A", ("port", old_net) if old_cell == "PORT" else ("inst", old_cell, old_pin)))
            else:
                result = ("new", cell, pin)
                resolved[net] = result
                new_cells.append(cell)
                for input_pin, nets in sorted(new.cells[cell][1].items()):
                    if input_pin not in OUTPUT_PINS:
                        commands.append(("pin", cell, input_pin, signal(nets[0])))
        resolved[net] = result
        return result

    # Flops and output ports whose inputs changed, and every new flop
    rewires = []
    for key, cell in sorted(new_flops.items()):
        connections = new.cells[cell][1]
        if key not in old_flops:
            new_cells.append(cell)
            for pin, nets in sorted(connections.items()):
                if pin not in OUTPUT_PINS:
                    commands.append(("pin", cell, pin, signal(nets[0])))
            continue
        old_connections = old.cells[old_flops[key]][1]
        for pin, nets in sorted(connections.items()):
            if pin in OUTPUT_PINS:
                continue
            if new_values[nets[0]] != old_values[old_connections[pin][0]] or depends_on_new(nets[0]):
                rewires.append(("rewire", old_flops[key], pin, signal(nets[0])))
    for port in sorted(new.outputs):
        if new_values[port] != old_values[port] or depends_on_new(port):
            rewires.append(("port", port, signal(port)))

    # SRAM and clock gate inputs must be unchanged.
    for cell, (master, connections) in new.cells.items():
        if new.kind(cell) != "named":
            continue
        for pin, nets in connections.items():
            if pin in OUTPUT_PINS:
                continue
            for index, net in enumerate(nets):
                if new_values[net] != old_values[old.cells[cell][1][pin][index]] or depends_on_new(net):
                    sys.exit(f"patch_netlist: input {cell}/{pin}[{index}] changed, which the patch does not handle")

    cells = [("cell", cell, inverters.get(cell) or new.cells[cell][0]) for cell in new_cells]
    with open(arguments.patch, "w") as handle:
        handle.write("# generated by eco/neutral_thresholds/patch_netlist.py\n")
        for command in cells + commands + moves + rewires:
            handle.write(" ".join("{" + " ".join(part) + "}" if isinstance(part, tuple) else "{" + part + "}"
                                  for part in command) + "\n")
    flops = [c for c in new_cells if c in new.cells and new.kind(c) == "flop"]
    print(f"patch_netlist: {len(new_cells)} new cells ({len(flops)} flops), {len(moves)} flops whose loads move, "
          f"{len(rewires)} rewired inputs and ports")


if __name__ == "__main__":
    main()
