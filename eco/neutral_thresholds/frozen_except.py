#!/usr/bin/env python3
"""Writes the [frozen] except list of the release 1.1 sign-off configuration.

The list holds the new flops, which join the clock tree; the gates that the patch
stage removed, as it lists them in removed_cells.txt; and each start cell that a repair
resized and the legalizer then shifted to fit, found by comparing the two layouts' DEF
files, with its old and new size printed. Sign-off's [frozen] check counts no filler
as a change (the run of release 1.1 failed on a list that named 634 of them), so the
start fillers that the final layout no longer has in place are only counted. Any other
start cell that the final layout lacks or holds elsewhere is counted and left out of the
list, for sign-off's [frozen] check to judge. Names are written as sign-off prints them, without escapes.

usage: frozen_except.py CONFIG PATCH_RESULTS START_DEF FINAL_DEF
"""
import re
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

FILL = re.compile(r"^(FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def plain(name):
    return name.replace("\\", "")


def names(path):
    with open(path) as handle:
        return sorted(plain(line.strip()) for line in handle if line.strip())


def components(path):
    """Instance name -> (master, x, y, orientation) from a DEF's COMPONENTS section."""
    found = {}
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(statement)
            statement = ""
            if not match:
                sys.exit(f"frozen_except: FAIL, unread component in {path}")
            name, master, x, y, orient = match.groups()
            found[plain(name)] = (master, int(x), int(y), orient)
    if not found:
        sys.exit(f"frozen_except: FAIL, no components in {path}")
    return found


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: frozen_except.py CONFIG PATCH_RESULTS START_DEF FINAL_DEF")
    config, results, start_def, final_def = sys.argv[1:]
    removed = names(f"{results}/removed_cells.txt")
    start = components(start_def)
    final = components(final_def)

    fillers = []
    resized = []
    lost = []
    removed_set = set(removed)
    for name, (master, x, y, orient) in sorted(start.items()):
        after = final.get(name)
        if after is not None and after[1:3] == (x, y):
            continue
        if FILL.match(master):
            fillers.append(name)
        elif after is not None and after[0] != master:
            resized.append(name)
            print(f"frozen_except: start cell {name} resized {master} to {after[0]} and shifted "
                  f"by ({after[1] - x}, {after[2] - y}) dbu, listed")
        elif name not in removed_set:
            lost.append(name)
    if lost:
        print(f"frozen_except: {len(lost)} other start cells moved or missing, not listed: {lost[:5]}")

    entries = NEW_FLOPS + removed + resized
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
          f"{len(resized)} resized and shifted cells listed; {len(fillers)} start fillers not in place, not listed")


if __name__ == "__main__":
    main()
