#!/usr/bin/env python3
import argparse
import re
import sys

PITCH = 50.0
PAD = 16.0
POINT_OFFSETS = (-6.0, -3.0, 0.0, 3.0, 6.0)


def m9_straps(text):
    # centre lines of the M9 stripes of each supply net
    straps = {}
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        for match in re.finditer(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) \d+ \) \( (\S+) \S+ \)", block):
            first, second = match.group(1), match.group(2)
            if second in ("*", first):
                straps.setdefault(net.strip(), set()).add(int(first))
    return straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    straps = {net: sorted(x / units for x in xs) for net, xs in m9_straps(text).items()}
    if not straps.get("VDD") or not straps.get("VSS"):
        print("no M9 straps of VDD and VSS found", file=sys.stderr)
        return 1

    # Each rail's bumps stand on a 50 um grid, the VSS grid shifted by half a pitch in both axes.
    print("# written by scripts/bump_sources.py from the final DEF")
    print("[power]")
    for net, start in (("VDD", PITCH / 4), ("VSS", 3 * PITCH / 4)):
        points = []
        y = start
        while y + PAD / 2 <= die[3]:
            x = start
            while x + PAD / 2 <= die[2]:
                # centre the pad on the two straps of its net nearest the grid site
                nearest = sorted(straps[net], key=lambda strap: abs(strap - x))[:2]
                centre = sum(nearest) / len(nearest)
                for strap in straps[net]:
                    if abs(strap - centre) <= PAD / 2:
                        points.extend((strap, y + offset) for offset in POINT_OFFSETS)
                x += PITCH
            y += PITCH
        if not points:
            print(f"no feed point for {net}", file=sys.stderr)
            return 1
        rows = [f'["M9", {px:.2f}, {py:.2f}]' for px, py in points]
        print(f"sources.{net} = [")
        for index in range(0, len(rows), 5):
            print("    " + ", ".join(rows[index:index + 5]) + ",")
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
