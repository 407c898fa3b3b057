#!/usr/bin/env python3
import argparse
import re
import sys

LIMIT_PERCENT = 25.0

# kit cells by threshold flavour, macros and physical cells aside
CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(L|R|SL|SRAM))\s+\S+\s*\(", re.MULTILINE)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)", re.IGNORECASE)


def count_cells(path):
    counts = {}
    with open(path) as netlist:
        text = netlist.read()
    for cell, flavour in CELL.findall(text):
        if PHYSICAL.match(cell):
            continue
        counts[flavour] = counts.get(flavour, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    try:
        counts = count_cells(arguments.netlist)
    except OSError as error:
        print(f"VT SHARE FAIL: {error}")
        return 1
    total = sum(counts.values())
    if total == 0:
        print(f"VT SHARE FAIL: no kit cells found in {arguments.netlist}")
        return 1

    share = 100.0 * counts.get("SL", 0) / total
    flavours = ", ".join(f"{flavour} {count}" for flavour, count in sorted(counts.items()))
    verdict = "PASS" if share <= LIMIT_PERCENT else "FAIL"
    print(f"cells {total}: {flavours}")
    print(f"VT SHARE {verdict}: SLVT {share:.1f}% of cells (limit {LIMIT_PERCENT:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
