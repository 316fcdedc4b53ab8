#!/usr/bin/env python3
"""Copies a SPEF without the *D_NET sections of the nets named in a list.

The release 1.1 ECO script reads the start layout's SPEF with the nets that the patch
changed left out, so that those nets keep placement estimates that include their new
pins. Names are compared without SPEF escapes. Every listed net that is in the name
map must have a section; new nets of the patch are in neither.

usage: spef_without.py IN_SPEF NET_LIST OUT_SPEF
"""
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_without.py IN_SPEF NET_LIST OUT_SPEF")
    source, listing, target = sys.argv[1:]
    with open(listing) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}

    dropped = 0
    mapped = set()
    drop_ids = set()
    section = None
    skipping = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                section = "body"
            if section == "map" and line.startswith("*") and not line.startswith("*NAME_MAP"):
                parts = line.split(None, 1)
                if len(parts) == 2 and plain(parts[1].strip()) in wanted:
                    drop_ids.add(parts[0])
                    mapped.add(plain(parts[1].strip()))
            if line.startswith("*D_NET"):
                skipping = line.split()[1] in drop_ids
                if skipping:
                    dropped += 1
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    if section != "body":
        sys.exit(f"spef_without: FAIL, {source} has no net sections")
    if dropped != len(drop_ids):
        sys.exit(f"spef_without: FAIL, {len(drop_ids)} listed nets in the name map but {dropped} sections")
    print(f"spef_without: {dropped} of {len(wanted)} listed nets left out "
          f"({len(wanted) - len(mapped)} are new and have no section)")


if __name__ == "__main__":
    main()
