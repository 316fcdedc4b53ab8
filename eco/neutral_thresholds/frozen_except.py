#!/usr/bin/env python3
"""Writes the [frozen] except list of the release 1.1 sign-off configuration.

The list holds the new flops, which join the clock tree, and the cells that the ECO
script removed or displaced, as it lists them in removed_cells.txt and
displaced_fillers.txt. Names are written as sign-off prints them, without escapes.

usage: frozen_except.py CONFIG RESULTS_DIR
"""
import sys

NEW_FLOPS = [
    "u_control.u_axi_slave.cfg_neutral_*",
    "u_config_copy.copy_neutral_*",
    "u_readout.u_isolation.loose_select*",
    "u_readout.u_isolation.tight_select*",
    "u_readout.u_isolation.charged[8]*",
    "u_readout.u_isolation.charged[9]*",
    "u_readout.u_isolation.charged[10]*",
    "u_readout.u_output_stage.res_data[50]*",
]


def names(path):
    with open(path) as handle:
        return sorted(line.strip().replace("\\[", "[").replace("\\]", "]") for line in handle if line.strip())


def main():
    config, results = sys.argv[1:3]
    removed = names(f"{results}/removed_cells.txt")
    displaced = names(f"{results}/displaced_fillers.txt")
    entries = NEW_FLOPS + removed + displaced
    line = "except = [" + ", ".join(f'"{name}"' for name in entries) + "]"

    with open(config) as handle:
        lines = handle.read().split("\n")
    found = [index for index, text in enumerate(lines) if text.startswith("except = [")]
    if len(found) != 1:
        sys.exit(f"frozen_except: {config} has {len(found)} except lines, not one")
    lines[found[0]] = line
    with open(config, "w") as handle:
        handle.write("\n".join(lines))
    print(f"frozen_except: {len(NEW_FLOPS)} flop patterns, {len(removed)} removed cells, "
          f"{len(displaced)} displaced fillers")


if __name__ == "__main__":
    main()
