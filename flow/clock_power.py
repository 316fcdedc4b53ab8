#!/usr/bin/env python3
"""Clock-network power and clock resources of a new release against a reference release.

usage: clock_power.py --reference NAME REPORT LAYOUT CLOCK_FIGURES --new NAME REPORT LAYOUT CLOCK_FIGURES
"""
import argparse
import hashlib
import json
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

POWER_GROUPS = [
    ("Clock network", "clock_power_mw"),
    ("Registers", "sequential_power_mw"),
    ("Combinational logic", "combinational_power_mw"),
    ("SRAMs, estimate", "macro_power_mw"),
    ("Total, estimate", "power_mw"),
    ("Leakage, all groups", "leakage_power_mw"),
]

CLOCKS = ["clk", "axi_clk"]

CLOCK_ROWS = [
    ("Buffers", "buffers"),
    ("Inverters", "inverters"),
    ("Delay cells", "delay_cells"),
    ("Clock gates", "clock_gates"),
    ("Dummy loads", "dummy_loads"),
    ("Tree cells", "cells"),
    ("Clock nets", "nets"),
    ("Register clock pins", "registers"),
    ("SRAM clock pins", "sram_pins"),
    ("Routed wire, um", "wire_um"),
]


class Failure(Exception):
    pass


def number(table, key, where):
    value = table.get(key)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise Failure(f"{where} has no figure {key}")
    return float(value)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def power_conditions(report, where):
    """Run, mode, corner and clock periods of the power check, from its items."""
    check = report.get("checks", {}).get("power")
    if not isinstance(check, dict):
        raise Failure(f"{where} holds no power check")
    if check.get("status") != "pass":
        raise Failure(f"{where}: the power check did not pass ({check.get('status')})")
    conditions = {}
    periods = {}
    for item in check.get("items", []):
        text = item.get("text", "")
        if item.get("name") == "total":
            found = re.search(r" on the run (\S+), mode (\S+), corner (\S+)$", text)
            if not found:
                raise Failure(f"{where}: unparsed power item '{text}'")
            conditions["run"], conditions["mode"], conditions["corner"] = found.groups()
        elif item.get("name", "").startswith("period/"):
            found = re.search(r" runs (\S+) at ([0-9.]+) ns", text)
            if not found:
                raise Failure(f"{where}: unparsed power item '{text}'")
            periods[found.group(1)] = float(found.group(2))
    if not conditions:
        raise Failure(f"{where}: the power check names no run, mode or corner")
    for clock in CLOCKS:
        if clock not in periods:
            raise Failure(f"{where}: the power check gives no period for {clock}")
    conditions["periods"] = periods
    conditions["notes"] = check.get("notes", [])
    return conditions


def clock_figures(path, layout):
    if not os.path.isfile(path):
        raise Failure(f"no clock figures at {path}")
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise Failure(f"{path}: unparsed line '{line.rstrip()}'")
            figures[fields[0]] = fields[1]
    if not os.path.exists(figures.get("layout", "")) or not os.path.samefile(figures["layout"], layout):
        raise Failure(f"{path} was not made from {layout}")
    values = {}
    for clock in CLOCKS:
        for _, key in CLOCK_ROWS + [("", "register_stages_min"), ("", "register_stages_max")]:
            name = f"{clock}_{key}"
            try:
                values[name] = float(figures[name])
            except (KeyError, ValueError):
                raise Failure(f"{path} has no figure {name}")
    return values


def release(name, report_path, layout, figures_path):
    where = f"{name} sign-off report {report_path}"
    if not os.path.isfile(report_path):
        raise Failure(f"no sign-off report for {name} at {report_path}")
    if not os.path.isfile(layout):
        raise Failure(f"no final layout for {name} at {layout}")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Failure(f"{where} can't be read: {error}")

    # The power figures must belong to the layout whose clock tree is counted.
    inputs = report.get("inputs", {})
    relative = os.path.relpath(os.path.abspath(layout), ROOT)
    if inputs.get(relative) != sha256(layout):
        raise Failure(f"{where} was not made on the layout {relative} as it stands")

    figures = report.get("figures", {})
    power = {key: number(figures, key, where) for _, key in POWER_GROUPS}
    power["workload_ns"] = number(figures, "workload_ns", where)
    return {
        "name": name,
        "verdict": report.get("verdict", "none"),
        "power": power,
        "conditions": power_conditions(report, where),
        "clock": clock_figures(figures_path, layout),
    }


def change(new, old, digits):
    difference = round(new - old, digits) + 0.0
    if difference == 0:
        return f"{difference:.{digits}f}"
    return f"{difference:+.{digits}f}"


def table(reference, new):
    conditions = reference["conditions"]
    periods = " and ".join(f"{clock} at {conditions['periods'][clock]:g} ns" for clock in CLOCKS)
    print(f"Clock-network power and clock resources of {new['name']} against {reference['name']}")
    print(f"Power is read from each release's sign-off run (verdicts {reference['verdict']} and {new['verdict']}), "
          f"which measured it in mode {conditions['mode']} at corner {conditions['corner']} with the activity of the "
          f"bench run {conditions['run']} over {reference['power']['workload_ns']:g} ns, {periods}.")
    for note in dict.fromkeys(conditions["notes"] + new["conditions"]["notes"]):
        print(f"Sign-off notes that {note}.")
    print("Clock cells are traced from the clock ports in each final layout, and wire is the centre-line "
          "length of the detailed route that the database holds.")
    print()
    width = max(len(reference["name"]), len(new["name"]), 11)
    print(f"{'':28}{reference['name']:>{width}}  {new['name']:>{width}}  {'change':>9}")
    print("Power, mW")
    for label, key in POWER_GROUPS:
        old_value = reference["power"][key]
        new_value = new["power"][key]
        print(f"  {label:26}{old_value:>{width}.2f}  {new_value:>{width}.2f}  {change(new_value, old_value, 2):>9}")
    for clock in CLOCKS:
        print(clock)
        for label, key in CLOCK_ROWS:
            old_value = reference["clock"][f"{clock}_{key}"]
            new_value = new["clock"][f"{clock}_{key}"]
            digits = 1 if key == "wire_um" else 0
            print(f"  {label:26}{old_value:>{width}.{digits}f}  {new_value:>{width}.{digits}f}  "
                  f"{change(new_value, old_value, digits):>9}")
        stages = []
        for side in (reference, new):
            low = side["clock"][f"{clock}_register_stages_min"]
            high = side["clock"][f"{clock}_register_stages_max"]
            stages.append(f"{low:.0f}" if low == high else f"{low:.0f} to {high:.0f}")
        print(f"  {'Stages to registers':26}{stages[0]:>{width}}  {stages[1]:>{width}}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", nargs=4, required=True, metavar=("NAME", "REPORT", "LAYOUT", "CLOCK_FIGURES"))
    parser.add_argument("--new", nargs=4, required=True, metavar=("NAME", "REPORT", "LAYOUT", "CLOCK_FIGURES"))
    arguments = parser.parse_args()

    try:
        reference = release(*arguments.reference)
        new = release(*arguments.new)
        for key in ("run", "mode", "corner", "periods"):
            if reference["conditions"][key] != new["conditions"][key]:
                raise Failure(f"power was measured with another {key}: {reference['conditions'][key]} "
                              f"for {reference['name']}, {new['conditions'][key]} for {new['name']}")
        if reference["power"]["workload_ns"] != new["power"]["workload_ns"]:
            raise Failure(f"the workloads differ in length: {reference['power']['workload_ns']:g} ns "
                          f"and {new['power']['workload_ns']:g} ns")
    except Failure as failure:
        print(f"FAIL  clock_power  {failure}")
        return 1

    table(reference, new)
    print()
    old_value = reference["power"]["clock_power_mw"]
    new_value = new["power"]["clock_power_mw"]
    text = (f"clock network {new_value:.3f} mW in {new['name']} against {old_value:.3f} mW in "
            f"{reference['name']} ({change(new_value, old_value, 3)} mW)")
    if new_value <= old_value:
        print(f"PASS  clock_power  {text}, not higher")
        return 0
    print(f"FAIL  clock_power  {text}, higher")
    return 1


if __name__ == "__main__":
    sys.exit(main())
