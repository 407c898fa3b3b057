#!/usr/bin/env python3
"""Write the signal pins of a DEF as place_pin commands, so that a new floorplan keeps them."""
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="DEF whose signal pins are kept")
    parser.add_argument("--source", required=True, help="what the DEF is, for the written file's first line")
    arguments = parser.parse_args()

    text = Path(arguments.def_file).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        print("error: the DEF has no PINS section", file=sys.stderr)
        return 1

    lines = [f"# written by scripts/pin_places.py from {arguments.source}"]
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words or words[0] != "-" or "SIGNAL" not in words:
            continue
        name = words[1].replace("\\", "")
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not layer or not place or place.group(3) != "N":
            print(f"error: pin {name} has no shape, no place or a turned shape", file=sys.stderr)
            return 1
        x_low, y_low, x_high, y_high = (int(value) for value in layer.groups()[1:])
        x, y = int(place.group(1)), int(place.group(2))
        center_x = (x + (x_low + x_high) / 2) / units
        center_y = (y + (y_low + y_high) / 2) / units
        width = (x_high - x_low) / units
        height = (y_high - y_low) / units
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer.group(1)} -location {{{center_x:.4f} {center_y:.4f}}} "
                     f"-pin_size {{{width:.4f} {height:.4f}}}")
    if len(lines) < 2:
        print("error: no signal pin found", file=sys.stderr)
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
