import argparse
import re
import sys

import klayout.db as db

# Two streams of one design are compared layer by layer: the wires and vias that the top cell draws, the
# cells that it places and the drawn cells themselves. A layer whose drawing differs is a changed mask.
parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--names", required=True, help="layer properties file that names each layer and datatype")
parser.add_argument("--allow", default="", help="layers that may change, with commas between them")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

names = {}
with open(arguments.names) as file:
    for layer, datatype, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)[^<]*</name>", file.read()):
        names[(int(layer), int(datatype))] = name


def load(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"mask compare: {path} has no cell {arguments.top}")
    return layout, top


before, before_top = load(arguments.before)
after, after_top = load(arguments.after)
if before.dbu != after.dbu:
    sys.exit(f"mask compare: database units differ, {before.dbu} and {after.dbu}")


def layer_keys(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


before_layers = layer_keys(before)
after_layers = layer_keys(after)


def region(layout, cell, layers, key):
    if key not in layers:
        return db.Region()
    return db.Region(cell.shapes(layers[key]))


# placed cells
def placements(layout, top):
    found = set()
    for instance in top.each_inst():
        found.add((layout.cell(instance.cell_index).name, str(instance.dcplx_trans), instance.size()))
    return found


# A placed cell that draws only metal and cut layers is a via of the wiring, and its layers change with
# it. Any other placed cell that differs is a change of the base layers.
def drawn_layers(layout, layers, cell_name):
    cell = layout.cell(cell_name)
    return {key for key, index in layers.items() if not cell.bbox_per_layer(index).empty()}


def wiring_layer(key):
    return re.fullmatch(r"(M|V)[1-9]", names.get(key, "")) is not None


placed_before = placements(before, before_top)
placed_after = placements(after, after_top)
via_layers = {}
base_changes = []
for side, layout, layers, entries in (("before", before, before_layers, placed_before - placed_after),
                                      ("after", after, after_layers, placed_after - placed_before)):
    for cell_name, trans, size in sorted(entries):
        drawn = drawn_layers(layout, layers, cell_name)
        if drawn and all(wiring_layer(key) for key in drawn):
            for key in drawn:
                via_layers[key] = via_layers.get(key, 0) + 1
        else:
            base_changes.append(f"{cell_name} at {trans} ({side})")
placement_changes = len(placed_before ^ placed_after)

# drawn cells
# The library cells come from the same streams in both, so any difference in one is a base-layer change.
changed_cells = []
for cell in before.each_cell():
    if cell.cell_index() == before_top.cell_index():
        continue
    other = after.cell(cell.name)
    if other is None:
        changed_cells.append(cell.name)
        continue
    for key, index in before_layers.items():
        if (region(before, cell, before_layers, key) ^ region(after, other, after_layers, key)).area():
            changed_cells.append(cell.name)
            break

# top-cell drawing by layer
rows = []
for key in sorted(set(before_layers) | set(after_layers)):
    old = region(before, before_top, before_layers, key)
    new = region(after, after_top, after_layers, key)
    difference = old ^ new
    area = difference.area() * before.dbu * before.dbu
    rows.append((names.get(key, "unnamed"), key, old.count(), new.count(), area, via_layers.get(key, 0)))

allowed = {name for name in arguments.allow.split(",") if name}
changed = []
for row in rows:
    if (row[4] > 0 or row[5]) and row[0] not in changed:
        changed.append(row[0])
with open(arguments.output, "w") as output:
    def line(text):
        output.write(text + "\n")
        print(text)

    line(f"masks of {arguments.after} against {arguments.before}")
    line("")
    line(f"{'layer':<10} {'gds':>7} {'top shapes before':>18} {'after':>8} {'changed um2':>12} {'vias changed':>13}")
    for name, key, old, new, area, vias in rows:
        if old or new or vias:
            line(f"{name:<10} {key[0]:>3}/{key[1]:<3} {old:>18} {new:>8} {area:>12.4f} {vias:>13}")
    line("")
    line(f"placements differing {placement_changes}, of them vias {placement_changes - len(base_changes)}, "
         f"other cells {len(base_changes)}; drawn cells differing {len(changed_cells)}")
    line(f"changed masks: {', '.join(changed) if changed else 'none'}")

failures = []
if base_changes:
    failures.append(f"{len(base_changes)} placed cells other than vias differ, first {base_changes[0]}")
if changed_cells:
    failures.append(f"drawn cells differ: {', '.join(changed_cells[:10])}")
outside = [name for name in changed if name not in allowed]
if outside:
    failures.append(f"masks outside {','.join(sorted(allowed)) or 'none'} changed: {', '.join(outside)}")
for failure in failures:
    print(f"  FAIL {failure}")
print(f"mask compare: {len(changed)} masks changed, {len(failures)} failures")
sys.exit(1 if failures else 0)
