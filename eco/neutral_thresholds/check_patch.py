#!/usr/bin/env python3
"""Formal check of the functional patch before any layout work.

The patch is applied to the release 1.0 synthesis netlist, and the result is compared with
the release 1.1 synthesis netlist by ABC, with every flop, clock gate and SRAM cut at the
same names on both sides. A pass shows that each flop input, clock gate and SRAM input and
each output port has the new netlist's function, for every state.
"""
import argparse
import glob
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import patch_netlist  # noqa: E402
from patch_netlist import Netlist, OUTPUT_PINS, flop_key  # noqa: E402


def liberty_expressions(paths):
    """Output functions of the kit's cells as Verilog expressions with {PIN} holes."""
    expressions = {}
    for path in paths:
        opener = patch_netlist.gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell, body in re.findall(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)", text, re.S):
            for pin, function in re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body, re.S):
                expressions[(cell, pin)] = verilog_expression(function)
    return expressions


def verilog_expression(function):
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
            return f"(~{primary()})"
        if token in ("0", "1"):
            return f"1'b{token}"
        if token == "(":
            result = either()
            take()
        else:
            result = "{" + token + "}"
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def both():
        result = primary()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^", "'")):
            if peek() in ("*", "&"):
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
    if position != len(tokens):
        raise SyntaxError(function)
    return expression


def apply_patch(netlist, patch_path):
    """The release 1.0 netlist with the patch's cells, pins, moves and rewires."""
    cells = {name: (master, {pin: list(nets) for pin, nets in connections.items()})
             for name, (master, connections) in netlist.cells.items()}
    port_source = {port: port for port in netlist.outputs}
    commands = []
    for line in open(patch_path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        parts = re.findall(r"\{([^{}]*)\}", line)
        if parts[0] in ("pin", "rewire", "port"):
            parts[-1] = parts[-1].split(" ")
        commands.append(parts)

    def signal_net(signal):
        kind = signal[0]
        if kind == "const":
            return f"CONST{signal[1]}"
        if kind == "port":
            return signal[1]
        if kind == "inst":
            return cells[signal[1]][1][signal[2]][0]
        if kind == "new":
            return f"eco.{signal[1]}.{signal[2]}"
        raise SystemExit(f"check_patch: unknown signal {signal}")

    # New gates may share a name with an old one, so they are kept apart.
    created = {}
    for command in commands:
        if command[0] == "cell":
            name, master = command[1], command[2]
            outputs = ["QN"] if master.startswith("DFF") else ["Y"]
            key = name if master.startswith("DFF") else f"eco.{name}"
            if key in cells:
                raise SystemExit(f"check_patch: new cell {name} is already in the old netlist")
            created[name] = key
            cells[key] = (master, {pin: [f"eco.{name}.{pin}"] for pin in outputs})
    loads = {}
    for name, (master, connections) in cells.items():
        for pin, nets in connections.items():
            if pin not in OUTPUT_PINS:
                for index, net in enumerate(nets):
                    loads.setdefault(net, []).append((name, pin, index))
    for command in commands:
        if command[0] == "move":
            source = cells[command[1]][1][command[2]][0]
            target = f"eco.{command[3]}.{command[4]}"
            moved = 0
            for name, pin, index in loads.get(source, []):
                cells[name][1][pin][index] = target
                moved += 1
            if moved == 0:
                raise SystemExit(f"check_patch: {command[1]} has no load to move")
    for command in commands:
        if command[0] == "pin":
            cells[created[command[1]]][1][command[2]] = [signal_net(command[3])]
        elif command[0] == "rewire":
            cells[command[1]][1][command[2]] = [signal_net(command[3])]
        elif command[0] == "port":
            port_source[command[1]] = signal_net(command[2])
        elif command[0] not in ("cell", "move"):
            raise SystemExit(f"check_patch: unknown command {command[0]}")
    return cells, port_source


def write_cut(path, cells, inputs, port_source, expressions):
    """A combinational netlist with every flop, clock gate and SRAM cut at its name."""
    def net(name):
        if name in ("CONST0", "CONST1"):
            return f"1'b{name[-1]}"
        return f"\\n.{name} "

    ports = []
    body = []
    driven = set()
    for port in sorted(inputs):
        ports.append(("input", f"in.{port}"))
        body.append(f"assign {net(port)} = \\in.{port} ;")
        driven.add(port)
    for port in sorted(port_source):
        ports.append(("output", f"out.{port}"))
        body.append(f"assign \\out.{port}  = {net(port_source[port])};")
    for name in sorted(cells):
        master, connections = cells[name]
        key = flop_key(name) if master.startswith("DFF") else name
        kind = "flop" if master.startswith("DFF") else "named" if master.startswith(("ICG", "fakeregfile")) else "gate"
        for pin in sorted(connections):
            for index, pin_net in enumerate(connections[pin]):
                if pin in OUTPUT_PINS:
                    driven.add(pin_net)
                    if kind == "gate":
                        expression = expressions.get((master, pin))
                        if expression is None:
                            raise SystemExit(f"check_patch: no function for {master}/{pin}")
                        holes = {p: net(n[0]) for p, n in connections.items() if p not in OUTPUT_PINS}
                        body.append(f"assign {net(pin_net)} = {expression.format(**holes)};")
                    else:
                        ports.append(("input", f"cut.{key}.{pin}.{index}"))
                        body.append(f"assign {net(pin_net)} = \\cut.{key}.{pin}.{index} ;")
                elif kind != "gate":
                    ports.append(("output", f"load.{key}.{pin}.{index}"))
                    body.append(f"assign \\load.{key}.{pin}.{index}  = {net(pin_net)};")
    used = set(re.findall(r"\\n\.(\S+) ", "\n".join(body)))
    undriven = sorted(used - driven)
    if undriven:
        raise SystemExit(f"check_patch: {len(undriven)} nets without a driver, such as {undriven[:3]}")
    with open(path, "w") as handle:
        handle.write("module top (" + ", ".join(f"\\{name} " for _, name in ports) + ");\n")
        for direction, name in ports:
            handle.write(f"  {direction} \\{name} ;\n")
        for name in sorted(used):
            handle.write(f"  wire \\n.{name} ;\n")
        for line in body:
            handle.write(f"  {line}\n")
        handle.write("endmodule\n")
    return sorted(name for _, name in ports)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("patch")
    parser.add_argument("work")
    parser.add_argument("--liberty", required=True, help="folder of the kit's NLDM Liberty files")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    paths = sorted(glob.glob(os.path.join(arguments.liberty, "asap7sc7p5t_*_SS_nldm_*.lib*")))
    expressions = liberty_expressions(paths)
    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    patched, patched_ports = apply_patch(old, arguments.patch)
    gate = write_cut(os.path.join(arguments.work, "patched.v"), patched, old.inputs, patched_ports, expressions)
    gold = write_cut(os.path.join(arguments.work, "new.v"), new.cells, new.inputs,
                     {port: port for port in new.outputs}, expressions)
    if gate != gold:
        only = sorted(set(gate) ^ set(gold))
        raise SystemExit(f"check_patch: the cut points differ, such as {only[:5]}")
    print(f"check_patch: {len(gold)} cut points and ports on each side")

    script = os.path.join(arguments.work, "miter.ys")
    with open(script, "w") as handle:
        handle.write(f"read_verilog {arguments.work}/new.v\nrename top gold\n"
                     f"read_verilog {arguments.work}/patched.v\nrename top gate\n"
                     "miter -equiv -flatten gold gate miter\nhierarchy -top miter\n"
                     "chtype -map $eqx $eq miter\n"
                     f"techmap\nopt_clean\naigmap\nwrite_aiger -zinit {arguments.work}/miter.aig\n")
    subprocess.run(["yosys", "-q", "-s", script], check=True)
    result = subprocess.run(["yosys-abc", "-c", f"read_aiger {arguments.work}/miter.aig; strash; iprove"],
                            capture_output=True, text=True, timeout=3600)
    # Both sides are free of X, so the exact comparison of the miter is a plain one.
    verdict = [line for line in result.stdout.splitlines() if "SATISFIABLE" in line or "UNDECIDED" in line]
    print("\n".join(verdict) or result.stdout + result.stderr)
    if result.returncode != 0 or len(verdict) != 1 or not verdict[0].startswith("UNSATISFIABLE"):
        print("check_patch: FAIL, the patched 1.0 netlist is not proved equal to the 1.1 netlist")
        sys.exit(1)
    print("check_patch: PASS, the patched 1.0 netlist equals the 1.1 netlist at every cut point and port")


if __name__ == "__main__":
    main()
