import argparse
import os
import re
import sys

OBSTRUCTED = [f"M{index}" for index in range(1, 8)]
SUPPLY = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYERS = ["M8", "M9"]


def read_def(path):
    design = {"pins": {}}
    pin = None
    with open(path) as file:
        for line in file:
            if line.startswith("DESIGN "):
                design["name"] = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers
            elif line.startswith("PINS "):
                pin = ""
            elif line.startswith("END PINS"):
                break
            elif pin is not None:
                match = re.match(r"\s*- (\S+) \+ NET", line)
                if match:
                    pin = match.group(1)
                    direction = re.search(r"DIRECTION (\S+)", line)
                    design["pins"][pin] = {"direction": direction.group(1) if direction else "", "layers": set()}
                layer = re.search(r"\+ LAYER (\S+)", line)
                if layer and pin:
                    design["pins"][pin]["layers"].add(layer.group(1))
    return design


def read_lef(path):
    macro = {"pins": {}, "obstructions": {}, "rule_widths": {}, "size": None, "unjudged": []}
    section = None
    pin = None
    layer = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                section = "pin"
                macro["pins"][pin] = {"direction": "", "use": "", "layers": {}, "rects": []}
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "END" and len(words) > 1 and section == "pin" and words[1] == pin:
                section = None
            elif words[0] == "END" and len(words) == 1 and section == "obs" and line.startswith("  END"):
                section = None
            elif section == "pin" and words[0] == "DIRECTION":
                macro["pins"][pin]["direction"] = words[1]
            elif section == "pin" and words[0] == "USE":
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
                if section == "obs":
                    macro["obstructions"].setdefault(layer, [])
                if section == "obs" and "DESIGNRULEWIDTH" in words:
                    macro["rule_widths"][layer] = float(words[words.index("DESIGNRULEWIDTH") + 1])
            elif words[0] == "RECT" and section == "pin":
                layers = macro["pins"][pin]["layers"]
                layers[layer] = layers.get(layer, 0) + 1
                macro["pins"][pin]["rects"].append((layer, rectangle(words)))
            elif words[0] == "RECT" and section == "obs":
                macro["obstructions"][layer].append(rectangle(words))
            elif section == "obs":
                macro["unjudged"].append(f"{words[0]} on {layer}")
    return macro


def rectangle(words):
    """The four corners of a RECT statement, after any MASK."""
    return tuple(float(value) for value in words[-5:-1])


def in_units(rect, units):
    return tuple(round(value * units) for value in rect)


def plain(text):
    """LEF text without comments and quoted properties, which hold rules of their own."""
    kept = []
    quoted = comment = False
    for character in text:
        if character == "\n":
            comment = False
        if comment:
            continue
        if character == '"':
            quoted = not quoted
        elif not quoted and character == "#":
            comment = True
        elif not quoted:
            kept.append(character)
    return "".join(kept)


def read_rules(paths):
    """Minimum spacing and width of each routing layer, from the SPACING and WIDTH statements."""
    rules = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        text = plain(text)
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            body = match.group(2)
            # a layer without a SPACING statement takes the first entry of its table
            value = re.search(r"^\s*SPACING\s+(\S+)\s*;", body, re.M) or \
                re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[\s\d.]*WIDTH\s+\S+\s+(\S+)", body)
            width = re.search(r"^\s*WIDTH\s+(\S+)\s*;", body, re.M)
            if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M) and value and width:
                rules[match.group(1)] = (float(value.group(1)), float(width.group(1)))
    return rules


def spans(rects, low, high):
    """Joined x spans of the rectangles that cross the band from low to high."""
    crossing = sorted((x0, x1) for x0, y0, x1, y1 in rects if y0 < high and y1 > low and x1 > x0)
    joined = []
    for x0, x1 in crossing:
        if joined and x0 <= joined[-1][1]:
            joined[-1][1] = max(joined[-1][1], x1)
        else:
            joined.append([x0, x1])
    return joined


def subtract(spans_a, spans_b):
    """Parts of spans_a outside spans_b; both joined and sorted."""
    left = []
    for a0, a1 in spans_a:
        cursor = a0
        for b0, b1 in spans_b:
            if b1 <= cursor or b0 >= a1:
                continue
            if b0 > cursor:
                left.append([cursor, b0])
            cursor = max(cursor, b1)
        if cursor < a1:
            left.append([cursor, a1])
    return left


def difference(rects_a, rects_b):
    """Area of the union of rects_a outside the union of rects_b, and its lowest, leftmost point."""
    ys = sorted({y for x0, y0, x1, y1 in rects_a + rects_b for y in (y0, y1)})
    area = 0
    first = None
    for low, high in zip(ys, ys[1:]):
        for x0, x1 in subtract(spans(rects_a, low, high), spans(rects_b, low, high)):
            area += (x1 - x0) * (high - low)
            first = first or (x0, low)
    return area, first


def cutout(rect, spacing, outline):
    """A pin shape grown by the spacing and stretched to the nearest die edge, within the outline."""
    x0, y0, x1, y1 = rect
    d0, e0, d1, e1 = outline
    grown = [max(x0 - spacing, d0), max(y0 - spacing, e0), min(x1 + spacing, d1), min(y1 + spacing, e1)]
    distances = [x0 - d0, y0 - e0, d1 - x1, e1 - y1]
    side = distances.index(min(distances))
    grown[side] = outline[side]
    return tuple(grown)


def main():
    parser = argparse.ArgumentParser(description="compare the LEF abstract with the final DEF")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", nargs="+", help="technology LEF; default the LEF_FILES of the environment")
    args = parser.parse_args()

    design = read_def(args.def_file)
    macro = read_lef(args.lef)
    faults = []

    # outline
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    outline = ((x1 - x0) / units, (y1 - y0) / units)
    if macro.get("name") != design["name"]:
        faults.append(f"macro {macro.get('name')} is not the design {design['name']}")
    if macro["size"] is None or any(abs(a - b) > 0.0005 for a, b in zip(macro["size"], outline)):
        faults.append(f"size {macro['size']} is not the die {outline}")

    # pins
    missing = sorted(set(design["pins"]) - set(macro["pins"]))
    extra = sorted(set(macro["pins"]) - set(design["pins"]))
    if missing:
        faults.append(f"{len(missing)} pins missing, first {missing[0]}")
    if extra:
        faults.append(f"{len(extra)} pins not in the layout, first {extra[0]}")
    for name, pin in design["pins"].items():
        if name not in macro["pins"] or name in SUPPLY:
            continue
        view = macro["pins"][name]
        if view["direction"] != pin["direction"]:
            faults.append(f"pin {name} is {view['direction']} in the abstract, {pin['direction']} in the layout")
        if set(view["layers"]) != pin["layers"]:
            faults.append(f"pin {name} is on {sorted(view['layers'])}, in the layout on {sorted(pin['layers'])}")

    # supply
    for name, use in SUPPLY.items():
        view = macro["pins"].get(name)
        if view is None:
            continue
        if view["use"] != use:
            faults.append(f"pin {name} has use {view['use']}, not {use}")
        for layer in SUPPLY_LAYERS:
            if not view["layers"].get(layer):
                faults.append(f"supply pin {name} has no shape on {layer}")

    # obstructions
    absent = [layer for layer in OBSTRUCTED if layer not in macro["obstructions"]]
    foreign = sorted(set(macro["obstructions"]) - set(OBSTRUCTED))
    if absent:
        faults.append(f"no obstruction on {', '.join(absent)}")
    if foreign:
        faults.append(f"obstructions outside M1 to M7: {', '.join(foreign)}")
    for shape in macro["unjudged"]:
        faults.append(f"obstruction shape {shape} is not a rectangle")

    # whole outline less the pin cut-outs
    # In database units, so that shared edges meet exactly.
    technology = args.tech or os.environ.get("LEF_FILES", "").split()
    if not technology:
        faults.append("no technology LEF, from --tech or LEF_FILES, for the layers' spacing")
    rules = read_rules(technology)
    die = (0, 0, x1 - x0, y1 - y0)
    coverage = []
    for layer in OBSTRUCTED:
        if layer not in rules:
            if technology:
                faults.append(f"no minimum spacing and width for {layer} in the technology LEF")
            continue
        spacing, width = rules[layer]
        margin = round(spacing * units)
        obstructions = [in_units(rect, units) for rect in macro["obstructions"].get(layer, [])]
        cutouts = {}
        for name, view in macro["pins"].items():
            if name in SUPPLY:
                continue
            for shape_layer, rect in view["rects"]:
                if shape_layer == layer:
                    cutouts.setdefault(name, []).append(cutout(in_units(rect, units), margin, die))
        opened = [rect for rects in cutouts.values() for rect in rects]
        # Without a design-rule width of the minimum width, the router keeps wide spacing from the obstruction.
        rule_width = macro["rule_widths"].get(layer)
        if opened and (rule_width is None or abs(rule_width - width) > 0.0005):
            given = "no design-rule width" if rule_width is None else f"design-rule width {rule_width:g}"
            faults.append(f"{layer} obstruction has {given}, not the minimum width {width:g}, "
                          "so the router keeps wide spacing and its pin cut-outs are too narrow")
        gap, first = difference([die], obstructions + opened)
        if gap:
            faults.append(f"{layer} obstruction leaves {gap / units ** 2:.4f} um2 open outside the pin cut-outs, "
                          f"first at ({first[0] / units:.3f}, {first[1] / units:.3f})")
        outside, first = difference(obstructions, [die])
        if outside:
            faults.append(f"{layer} obstruction reaches {outside / units ** 2:.4f} um2 outside the outline, "
                          f"first at ({first[0] / units:.3f}, {first[1] / units:.3f})")
        closed = []
        for name, rects in sorted(cutouts.items()):
            for rect in rects:
                free, _ = difference([rect], obstructions)
                area = (rect[2] - rect[0]) * (rect[3] - rect[1])
                if free < area:
                    closed.append(name)
                    faults.append(f"pin {name} on {layer} is closed off from its edge, "
                                  f"{(area - free) / units ** 2:.6f} um2 of its cut-out obstructed")
        blocked = die[2] * die[3] - difference([die], obstructions)[0]
        coverage.append(f"abstract {layer}: {len(obstructions)} obstructions over {blocked / units ** 2:.4f} of "
                        f"{die[2] * die[3] / units ** 2:.4f} um2, {len(opened) - len(closed)} of {len(opened)} "
                        f"pin cut-outs open, clearance {spacing:g} um")

    signals = len(design["pins"]) - len(SUPPLY)
    supply = ", ".join(
        f"{name} " + " ".join(f"{layer} {macro['pins'].get(name, {}).get('layers', {}).get(layer, 0)}" for layer in SUPPLY_LAYERS)
        for name in SUPPLY
    )
    print(f"abstract: {macro.get('name')} {macro['size']}, {signals} signal pins, obstructions on "
          f"{', '.join(sorted(macro['obstructions']))}, supply shapes {supply}")
    for line in coverage:
        print(line)
    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        print(f"handoff abstract: FAIL, {len(faults)} faults")
        return 1
    print("handoff abstract: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
