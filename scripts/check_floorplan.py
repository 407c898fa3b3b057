#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import shlex
import sys
from pathlib import Path

# targets of the plan
START_UTILIZATION_PCT = 56
UTILIZATION_TOLERANCE_PCT = 3
MAX_ASPECT = 1.5
CHAIN_COUNT = 16
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_TOP_LAYERS = ["M8", "M9"]
PIN_SIDES = [
    ("west", ["smp_*", "clk_ref", "rst_n"]),
    ("north", ["msg_*"]),
    ("east", ["ed_flag*"]),
    ("south", ["scan_*"]),
]
SPARE_CLUSTERS = 90
SPARE_CLUSTER_RANGE = (80, 100)
SPARE_SHARE_PCT = 1.5
SPARE_SHARE_RANGE_PCT = (1.2, 1.8)

# DEF orientations under their OpenROAD names
ORIENTATIONS = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}

FLOP = re.compile(r"^(S?DFF|SDF)\w*_ASAP7_")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)\w*_ASAP7_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_")
SPARE = re.compile(r"^(spare_x\d+_y\d+)_(.+)$")
PHYSICAL_ONLY = {"WELLTAP", "SPACER", "ENDCAP"}


class Failure(Exception):
    pass


def read_settings(paths):
    """Variables of make includes (VAR = value, export, ?=, +=) and Tcl files (set VAR value, set ::env(VAR) value)."""
    values = {}
    for path in paths:
        text = Path(path).read_text().replace("\\\n", " ")
        for line in text.splitlines():
            line = line.split("#", 1)[0].strip()
            make = re.match(r"^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*)$", line)
            tcl = re.match(r"^set\s+(?:::env\()?([A-Za-z_][A-Za-z0-9_]*)\)?\s+(.*)$", line)
            if make:
                name, operator, value = make.groups()
                if operator == "+=":
                    values[name] = (values.get(name, "") + " " + value).strip()
                elif operator != "?=" or name not in values:
                    values[name] = value.strip()
            elif tcl:
                name, value = tcl.groups()
                values[name] = value.strip().strip('"{}')
    return {name: expand(value, values) for name, value in values.items()}


def expand(value, values, depth=0):
    """Replace $(NAME) by the setting, else by the environment."""
    if depth > 8:
        return value
    replaced = re.sub(r"\$\((\w+)\)", lambda match: values.get(match.group(1), os.environ.get(match.group(1), "")), value)
    return replaced if replaced == value else expand(replaced, values, depth + 1)


def read_lef(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "subclass": "", "size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = words[1]
                masters[name]["subclass"] = words[2] if len(words) > 2 and words[2] != ";" else ""
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INPUT"
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def statements(text, section):
    """The ';'-ended statements of one DEF section."""
    match = re.search(rf"^\s*{section}\s+\d+\s*;(.*?)^\s*END\s+{section}", text, re.S | re.M)
    if not match:
        return []
    return [part.split() for part in match.group(1).split(";") if part.strip()]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(value) for value in match.groups()[1:])
        rows.append([x / units, y / units, count_x, count_y, step_x / units, step_y / units])
    components = {}
    for words in statements(text, "COMPONENTS"):
        if words[0] != "-":
            continue
        entry = {"master": words[2], "place": None, "orient": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                entry["place"] = (float(words[index + 2]) / units, float(words[index + 3]) / units)
                entry["orient"] = words[index + 5]
            elif word == "HALO":
                entry["halo"] = [float(value) / units for value in words[index + 1:index + 5]]
        components[unescape(words[1])] = entry
    pins = {}
    for words in statements(text, "PINS"):
        if words[0] != "-":
            continue
        entry = {"net": None, "layer": None, "place": None, "direction": None}
        for index, word in enumerate(words):
            if word == "NET":
                entry["net"] = unescape(words[index + 1])
            elif word == "DIRECTION":
                entry["direction"] = words[index + 1]
            elif word == "LAYER":
                entry["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "COVER"):
                entry["place"] = (float(words[index + 2]) / units, float(words[index + 3]) / units)
        pins[unescape(words[1])] = entry
    nets = {}
    routed_layers = set()
    for words in statements(text, "NETS"):
        if words[0] != "-":
            continue
        connections = []
        for index, word in enumerate(words):
            if word == "(" and index + 2 < len(words) and words[index + 3] == ")":
                connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
            elif word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                routed_layers.add(words[index + 1])
        nets[unescape(words[1])] = connections
    supply_layers = {}
    for words in statements(text, "SPECIALNETS"):
        if words[0] != "-":
            continue
        layers = {words[index + 1] for index, word in enumerate(words) if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD")}
        supply_layers[unescape(words[1])] = layers
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "routed_layers": routed_layers, "supply_layers": supply_layers}


def read_components(path):
    """Masters, places and orientations of a DEF's components, without its nets."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    components = {}
    for words in statements(text, "COMPONENTS"):
        if words[0] != "-":
            continue
        entry = {"master": words[2], "place": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                entry["place"] = (float(words[index + 2]) / units, float(words[index + 3]) / units)
                entry["orient"] = words[index + 5]
        components[unescape(words[1])] = entry
    return components


def check_macro_places(report, design, masters, path):
    """Every macro at the place and in the orientation that it has in another layout."""
    other = read_components(path)
    ours = {name: entry for name, entry in design["components"].items()
            if masters.get(entry["master"], {}).get("class") == "BLOCK"}
    theirs = {name: entry for name, entry in other.items()
              if masters.get(entry["master"], {}).get("class") == "BLOCK"}
    moved = sorted(name for name in ours.keys() & theirs.keys()
                   if ours[name]["master"] != theirs[name]["master"] or ours[name]["orient"] != theirs[name]["orient"]
                   or any(abs(a - b) > 0.0005 for a, b in zip(ours[name]["place"], theirs[name]["place"])))
    unmatched = sorted(ours.keys() ^ theirs.keys())
    report.check("macro_places", ours and not moved and not unmatched,
                 f"{len(ours)} macros against {len(theirs)} of {path}; {len(moved)} moved or turned {moved[:3]}; "
                 f"{len(unmatched)} in one layout only {unmatched[:3]}")


def read_netlist_cells(path):
    """Instance count of each cell in a flat Verilog netlist."""
    counts = {}
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", Path(path).read_text(), re.M | re.S):
        cell = match.group(1)
        if cell not in keywords:
            counts[cell] = counts.get(cell, 0) + 1
    return counts


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


class Report:
    def __init__(self):
        self.failed = []

    def check(self, name, passed, detail):
        print(f"{'pass' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed.append(name)


def box_of(component, masters):
    master = masters.get(component["master"])
    if master is None or component["place"] is None:
        return None
    width, height = master["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["place"]
    return (x, y, x + width, y + height)


def overlap(first, second):
    return min(first[2], second[2]) - max(first[0], second[0]) > 1e-6 and min(first[3], second[3]) - max(first[1], second[1]) > 1e-6


def check_outline(report, design, masters, netlist, settings):
    xl, yl, xh, yh = design["die"]
    width, height = xh - xl, yh - yl
    aspect = max(width, height) / min(width, height)
    report.check("aspect", aspect <= MAX_ASPECT, f"die {width:.2f} x {height:.2f} um, aspect {aspect:.3f} (at most {MAX_ASPECT})")
    stated = settings.get("CORE_ASPECT_MAX")
    if stated is not None:
        report.check("aspect_setting", float(stated) <= MAX_ASPECT, f"CORE_ASPECT_MAX is {stated} (plan at most {MAX_ASPECT})")

    core = core_outline(design, masters)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    unknown = set()
    for cell, count in netlist.items():
        master = masters.get(cell)
        if master is None:
            unknown.add(cell)
            continue
        cell_area += count * master["size"][0] * master["size"][1]
    report.check("netlist_cells", not unknown, f"{len(unknown)} cells of the netlist have no LEF: {sorted(unknown)[:5]}")
    utilization = 100 * cell_area / core_area
    stated = settings.get("CORE_UTILIZATION")
    if stated is not None:
        report.check("utilization_setting", abs(float(stated) - START_UTILIZATION_PCT) < 1e-6,
                     f"CORE_UTILIZATION is {stated} (plan {START_UTILIZATION_PCT})")
    report.check("utilization", abs(utilization - START_UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                 f"synthesized cells and macros fill {utilization:.1f}% of the {core_area:.0f} um2 core "
                 f"(plan {START_UTILIZATION_PCT} +- {UTILIZATION_TOLERANCE_PCT})")


def core_outline(design, masters):
    """The rows' bounding box, with the site height from the row pitch."""
    rows = design["rows"]
    ys = sorted({row[1] for row in rows})
    pitch = min((b - a for a, b in zip(ys, ys[1:]) if b - a > 1e-6), default=0.27)
    left = min(row[0] for row in rows)
    right = max(row[0] + row[2] * row[4] for row in rows)
    bottom = min(row[1] for row in rows)
    top = max(row[1] for row in rows) + pitch
    return (left, bottom, right, top)


def check_pins(report, design):
    xl, yl, xh, yh = design["die"]
    wrong = []
    unplaced = []
    checked = 0
    for name, pin in sorted(design["pins"].items()):
        if pin["net"] in ("VDD", "VSS") or pin["direction"] is None and name in ("VDD", "VSS"):
            continue
        side = next((side for side, patterns in PIN_SIDES if matches(name, patterns) or matches(bus_name(name), patterns)), None)
        if side is None:
            continue
        if pin["place"] is None:
            unplaced.append(name)
            continue
        x, y = pin["place"]
        distances = {"west": x - xl, "east": xh - x, "south": y - yl, "north": yh - y}
        nearest = min(distances, key=distances.get)
        checked += 1
        if nearest != side:
            wrong.append(f"{name} on the {nearest} edge, not {side}")
    report.check("pins_placed", not unplaced, f"{len(unplaced)} ports are not placed {unplaced[:5]}")
    report.check("pin_sides", not wrong and checked > 0, f"{checked} ports checked; {len(wrong)} on a wrong edge {wrong[:5]}")
    layers = sorted({pin["layer"] for pin in design["pins"].values() if pin["layer"] and pin["net"] not in ("VDD", "VSS")})
    high = [layer for layer in layers if layer not in SIGNAL_LAYERS]
    report.check("pin_layers", not high, f"signal ports on {layers}, allowed {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")


def halo_of(settings):
    """The standard-cell keep-out around a macro: the rows' halo, else the macro placer's."""
    if "MACRO_ROWS_HALO_X" in settings and "MACRO_ROWS_HALO_Y" in settings:
        return float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"])
    if "MACRO_PLACE_HALO" in settings:
        return tuple(float(value) for value in settings["MACRO_PLACE_HALO"].split()[:2])
    return None


def check_macros(report, design, masters, settings):
    macros = {name: entry for name, entry in design["components"].items() if masters.get(entry["master"], {}).get("class") == "BLOCK"}
    report.check("macros", len(macros) > 0, f"{len(macros)} macros in the DEF")

    halo = halo_of(settings)
    if halo is None:
        report.check("halo_setting", False, "the flow's settings give no macro halo")
        return
    halo_x, halo_y = halo
    keepouts = []
    for name, entry in macros.items():
        box = box_of(entry, masters)
        if box is None:
            report.check(f"macro_placed/{name}", False, "not placed")
            continue
        keepouts.append((name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)))
    intruders = []
    for name, entry in design["components"].items():
        master = masters.get(entry["master"])
        if master is None or master["class"] != "CORE" or entry["place"] is None:
            continue
        box = box_of(entry, masters)
        for macro, keepout in keepouts:
            if overlap(box, keepout):
                intruders.append(f"{name} in the keep-out of {macro}")
                break
    report.check("halos", not intruders, f"keep-out of {halo_x:g} x {halo_y:g} um around each macro; "
                 f"{len(intruders)} standard cells inside {intruders[:3]}")

    expected = settings.get("MACRO_ORIENTATION")
    if expected is None:
        report.check("orientation_setting", False, "the flow's settings give no MACRO_ORIENTATION")
        return
    rules = shlex.split(expected)
    pairs = list(zip(rules[0::2], rules[1::2]))
    wrong = []
    unmatched = []
    for name, entry in sorted(macros.items()):
        rule = next((orient for pattern, orient in pairs if fnmatch.fnmatchcase(name, pattern)), None)
        if rule is None:
            unmatched.append(name)
        elif ORIENTATIONS.get(rule, rule) != entry["orient"]:
            wrong.append(f"{name} is {entry['orient']}, not {rule}")
    report.check("orientation", not wrong and not unmatched,
                 f"{len(macros)} macros; {len(wrong)} turned wrongly {wrong[:3]}; {len(unmatched)} match no rule {unmatched[:3]}")


def connectivity(design, masters):
    """Drivers and loads of each net, and the net on each pin."""
    components = design["components"]
    drivers = {}
    loads = {}
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                direction = design["pins"].get(pin, {}).get("direction")
                (loads if direction == "OUTPUT" else drivers).setdefault(net, []).append(("PIN", pin))
                continue
            master = masters.get(components.get(instance, {}).get("master", ""), {})
            direction = master.get("pins", {}).get(pin, "INPUT")
            (drivers if direction == "OUTPUT" else loads).setdefault(net, []).append((instance, pin))
    return drivers, loads, net_of


def check_scan(report, design, masters, settings):
    components = design["components"]
    flops = {name for name, entry in components.items() if FLOP.match(entry["master"])}
    plain = sorted(name for name in flops if not SCAN_FLOP.match(components[name]["master"])
                   and not components[name]["master"].startswith("DFFASR"))
    report.check("scan_flops", flops and not plain, f"{len(flops)} flops; {len(plain)} are not scan flops {plain[:3]}")

    drivers, loads, net_of = connectivity(design, masters)

    def outputs(instance):
        master = masters[components[instance]["master"]]
        return [net_of[(instance, pin)] for pin, direction in master["pins"].items()
                if direction == "OUTPUT" and (instance, pin) in net_of]

    def feeds_plain_flop(net):
        return any(instance != "PIN" and instance in flops and pin == "D" for instance, pin in loads.get(net, []))

    # The last flop of a chain reaches its port through a gate on scan_mode.
    # Repair may resize the gate or, in a grade with SLVT, swap its threshold, so any drive strength and
    # threshold of its cell counts.
    gate_cell = re.sub(r"x[0-9p]+(_ASAP7_75t_)\w+$", r"x*\1*", settings.get("SCAN_OUT_GATE_CELL", ""))
    gate_pin = (settings.get("SCAN_OUT_GATE_PINS", "") or " ").split()[0]

    chains = []
    for port in sorted(design["pins"], key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]):
        if not fnmatch.fnmatchcase(port, "scan_in*"):
            continue
        net = design["pins"][port]["net"]
        seen_flops, seen_nets, ends = [], set(), set()
        frontier = [net] if net else []
        while frontier:
            net = frontier.pop()
            if net in seen_nets:
                continue
            seen_nets.add(net)
            for instance, pin in loads.get(net, []):
                if instance == "PIN":
                    if fnmatch.fnmatchcase(pin, "scan_out*"):
                        ends.add(pin)
                    continue
                master = components[instance]["master"]
                if instance in flops:
                    if (SCAN_FLOP.match(master) and pin == "SI") or (not SCAN_FLOP.match(master) and pin == "D"):
                        seen_flops.append(instance)
                        frontier.extend(outputs(instance))
                elif gate_cell and fnmatch.fnmatchcase(master, gate_cell) and pin == gate_pin:
                    frontier.extend(outputs(instance))
                elif BUFFER.match(master) or any(feeds_plain_flop(output) for output in outputs(instance)):
                    frontier.extend(outputs(instance))
        if seen_flops and ends:
            chains.append((port, len(seen_flops), sorted(ends), set(seen_flops)))
    stated = settings.get("SCAN_CHAINS")
    if stated is not None:
        report.check("chain_setting", int(stated) == CHAIN_COUNT, f"SCAN_CHAINS is {stated} (plan {CHAIN_COUNT})")
    lengths = [length for _, length, _, _ in chains]
    on_chains = set().union(*(members for *_, members in chains)) if chains else set()
    report.check("chains", len(chains) == CHAIN_COUNT,
                 f"{len(chains)} chains from scan_in to scan_out (plan {CHAIN_COUNT}), lengths {min(lengths, default=0)} to {max(lengths, default=0)}")
    off = sorted(flops - on_chains)
    report.check("chained_flops", not off, f"{len(flops) - len(off)} of {len(flops)} flops on a chain; off {off[:3]}")


def check_spares(report, design, masters, settings):
    needed = ["SPARE_GATES", "SPARE_CLOCKS", "SPARE_FLOP_CELL", "TIE_LOW_CELL", "TIE_HIGH_CELL", "SCAN_ENABLE_PORT"]
    absent = [name for name in needed if not settings.get(name)]
    words = settings.get("SPARE_GATES", "").split()
    if absent or len(words) % 2 or not all(count.isdigit() for count in words[1::2]):
        report.check("spare_settings", False, f"the flow's settings give no spare cells: missing {absent}, SPARE_GATES '{' '.join(words)}'")
        return
    wanted = {cell: int(count) for cell, count in zip(words[0::2], words[1::2])}
    clocks = settings["SPARE_CLOCKS"].split()
    low_cell, high_cell = settings["TIE_LOW_CELL"], settings["TIE_HIGH_CELL"]
    # Spare flops keep no dont_touch, so that the tree builder can hang them on a leaf, and repair may
    # resize them. Any drive strength of the flop cell counts.
    flop_cell = re.sub(r"x[0-9p]+(_ASAP7.*)$", r"x*\1", settings["SPARE_FLOP_CELL"])
    components = design["components"]
    drivers, _, net_of = connectivity(design, masters)

    # clusters by name
    clusters = {}
    for name, entry in sorted(components.items()):
        match = SPARE.match(name)
        if match:
            clusters.setdefault(match.group(1), []).append((name, match.group(2), entry["master"]))
    low, high = SPARE_CLUSTER_RANGE
    report.check("spare_clusters", low <= len(clusters) <= high,
                 f"{len(clusters)} clusters (plan about {SPARE_CLUSTERS}, {low} to {high})")

    # mix of each cluster
    short = []
    roles = {}
    for prefix, members in clusters.items():
        gates = {}
        clocked = {}
        ties = {low_cell: 0, high_cell: 0}
        for name, rest, master in members:
            if rest.startswith("flop_") and fnmatch.fnmatchcase(master, flop_cell):
                clock = rest[len("flop_"):]
                clocked[clock] = clocked.get(clock, 0) + 1
                roles[name] = "flop"
            elif master in ties:
                ties[master] += 1
                roles[name] = "tie"
            else:
                gates[master] = gates.get(master, 0) + 1
                roles[name] = "gate"
        wrong = [f"{gates.get(cell, 0)} of {count} {cell}" for cell, count in wanted.items() if gates.get(cell, 0) != count]
        wrong += [f"{count} {cell} beyond the mix" for cell, count in gates.items() if cell not in wanted]
        wrong += [f"{clocked.get(clock, 0)} of 1 {clock} flop" for clock in clocks if clocked.get(clock, 0) != 1]
        wrong += [f"a {clock} flop beyond the mix" for clock in clocked if clock not in clocks]
        wrong += [f"{count} of 1 {cell}" for cell, count in ties.items() if count != 1]
        if wrong:
            short.append(f"{prefix}: {', '.join(wrong)}")
    mix = ", ".join(f"{count} {cell}" for cell, count in wanted.items())
    report.check("spare_mix", bool(clusters) and not short,
                 f"each cluster holds {mix}, a {flop_cell} of each of {', '.join(clocks)}, {low_cell} and {high_cell}; "
                 f"{len(short)} clusters differ {short[:3]}")

    # gate inputs and flop data on the low tie
    loose = []
    for prefix, members in clusters.items():
        tie_nets = {net_of.get((name, pin)) for name, rest, master in members if master == low_cell
                    for pin, direction in masters.get(master, {}).get("pins", {}).items() if direction == "OUTPUT"}
        tie_nets.discard(None)
        for name, rest, master in members:
            if roles[name] == "gate":
                pins = [pin for pin, direction in masters.get(master, {}).get("pins", {}).items() if direction == "INPUT"]
            elif roles[name] == "flop":
                pins = ["D"]
            else:
                continue
            if not pins:
                loose.append(f"{name} of {master} has no input in the LEF")
            loose += [f"{name}/{pin}" for pin in pins if net_of.get((name, pin)) not in tie_nets]
    report.check("spare_ties", bool(clusters) and not loose,
                 f"every spare gate input and flop D on its cluster's {low_cell} net; {len(loose)} pins elsewhere {loose[:3]}")

    # scan enable
    # Repair gives scan enable a buffer tree, so each flop's SE is followed back through buffers and
    # inverters to the port.
    def source(net):
        inversion = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            found = drivers.get(net, [])
            if len(found) != 1:
                return f"net {net} with {len(found)} drivers"
            instance, pin = found[0]
            if instance == "PIN":
                return f"port {pin}" + (" inverted" if inversion else "")
            master = components[instance]["master"]
            inputs = [pin for pin, direction in masters.get(master, {}).get("pins", {}).items() if direction == "INPUT"]
            if not BUFFER.match(master) or len(inputs) != 1:
                return f"{instance} of {master}"
            inversion ^= bool(INVERTER.match(master))
            net = net_of.get((instance, inputs[0]))
        return "no driver"

    port = settings["SCAN_ENABLE_PORT"]
    flops = [name for name, role in sorted(roles.items()) if role == "flop"]
    off = [f"{name} from {where}" for name in flops if (where := source(net_of.get((name, "SE")))) != f"port {port}"]
    report.check("spare_scan_enable", bool(flops) and not off, f"{len(flops) - len(off)} of {len(flops)} spare flops take SE from {port}; "
                 f"off {off[:3]}")

    # share of the placed cells
    placed = sum(1 for entry in components.values() if entry["place"] is not None
                 and masters.get(entry["master"], {}).get("class") == "CORE"
                 and masters[entry["master"]]["subclass"] not in PHYSICAL_ONLY)
    spares = sum(len(members) for members in clusters.values())
    share = 100 * spares / placed if placed else 0.0
    low, high = SPARE_SHARE_RANGE_PCT
    report.check("spare_share", low <= share <= high,
                 f"{spares} spare cells are {share:.2f}% of {placed} placed cells, taps left out "
                 f"(plan about {SPARE_SHARE_PCT}%, {low} to {high})")


def check_layers(report, design, settings):
    top = settings.get("MAX_ROUTING_LAYER")
    report.check("routing_setting", top == SIGNAL_LAYERS[-1], f"MAX_ROUTING_LAYER is {top} (plan {SIGNAL_LAYERS[-1]})")
    high = sorted(layer for layer in design["routed_layers"] if layer not in SIGNAL_LAYERS)
    report.check("signal_layers", not high, f"signal wires on {sorted(design['routed_layers']) or 'no layer yet'}")
    for net in ("VDD", "VSS"):
        layers = design["supply_layers"].get(net, set())
        missing = [layer for layer in SUPPLY_TOP_LAYERS if layer not in layers]
        report.check(f"supply/{net}", not missing, f"{net} straps on {sorted(layers)}; missing {missing}")


def parse(words):
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed DEF")
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the starting utilization")
    parser.add_argument("--settings", nargs="+", required=True, help="the flow's settings (make include or Tcl)")
    parser.add_argument("--lef", nargs="+", help="technology, cell and macro LEF files; default the settings' LEF_FILES")
    parser.add_argument("--macros-of", help="a layout whose macro places and orientations must be kept")
    return parser.parse_args(words)


def main():
    arguments = parse(sys.argv[1:])

    report = Report()
    try:
        for path in [arguments.def_file, arguments.netlist, *arguments.settings]:
            if not Path(path).is_file():
                raise Failure(f"{path} is missing")
        settings = read_settings(arguments.settings)
        lefs = arguments.lef or settings.get("LEF_FILES", "").split()
        missing = [path for path in lefs if not Path(path).is_file()]
        if not lefs or missing:
            raise Failure(f"LEF files are missing: {missing or 'none given'}")
        masters = read_lef(lefs)
        design = read_def(arguments.def_file)
        netlist = read_netlist_cells(arguments.netlist)
        check_outline(report, design, masters, netlist, settings)
        check_pins(report, design)
        check_macros(report, design, masters, settings)
        check_scan(report, design, masters, settings)
        check_spares(report, design, masters, settings)
        check_layers(report, design, settings)
        if arguments.macros_of:
            if not Path(arguments.macros_of).is_file():
                raise Failure(f"{arguments.macros_of} is missing")
            check_macro_places(report, design, masters, arguments.macros_of)
    except Failure as failure:
        print(f"FLOORPLAN FAIL: {failure}")
        return 1
    if report.failed:
        print(f"FLOORPLAN FAIL: {', '.join(report.failed)}")
        return 1
    print("FLOORPLAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
