#!/usr/bin/env python3
"""Write a copy of the kit's fakeregfile_64x64 Liberty without its internal power tables.

The specification counts each SRAM as 1.5 mW, and sign-off adds that figure to whatever
power the Liberty view gives. The kit's view carries placeholder energies of about 5.5 mW
a macro at 1 GHz, so sign-off reads this copy, in which the 1.5 mW stands alone. Timing
is left as it is. Usage: sram_power_view.py KIT_LIB OUT_LIB
"""
import sys


def strip_groups(text, name):
    out = []
    index = 0
    removed = 0
    while True:
        start = text.find(name, index)
        if start < 0:
            out.append(text[index:])
            break
        line_start = text.rfind("\n", 0, start) + 1
        brace = text.find("{", start)
        depth = 0
        end = brace
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        out.append(text[index:line_start])
        index = text.find("\n", end) + 1
        removed += 1
    return "".join(out), removed


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: sram_power_view.py KIT_LIB OUT_LIB")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    text, removed = strip_groups(text, "internal_power(")
    if removed == 0:
        sys.exit("sram_power_view: no internal_power group found")
    if "internal_power" in text or text.count("{") != text.count("}"):
        sys.exit("sram_power_view: the copy is not well formed")
    with open(sys.argv[2], "w") as handle:
        handle.write(text)
    print(f"sram_power_view: {removed} internal_power groups removed")


if __name__ == "__main__":
    main()
