"""Break the hold buffers of a routed layout down by endpoint, mode, corner and region, and judge them.

Reads the hold_buffers_<mode>_<corner>.tsv files that scripts/hold_buffers.tcl writes, one session each, and
writes hold_buffers.txt beside them. Need is judged at the repair's hold margin, with the need at 0 ps beside
it, and the report fails where the buffers in all or the share unneeded at the margin exceed their limits.
"""

import argparse
import collections
import math
import statistics
import sys

SESSIONS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
CLASSES = ["scan-stitch", "crossing", "memory input", "output port", "input port", "other"]
NEAR_MACRO = 10.0
MEMORY_LEAD = 40.0


class Failure(Exception):
    pass


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def read_session(path, mode, corner):
    columns = {}
    records = collections.defaultdict(list)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"no session file {path}: {error.strerror}")
    for line_number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "columns":
            columns[fields[1]] = fields[2:]
        elif kind in columns:
            if len(fields) - 1 != len(columns[kind]) and not (kind == "sink" and "untimed" in fields):
                raise Failure(f"{path}:{line_number}: {len(fields) - 1} fields where {kind} has {len(columns[kind])}")
            records[kind].append(dict(zip(columns[kind], fields[1:])))
        elif kind in ("session", "die", "macro", "end", "memory_launch_worst", "memory_input_setup_worst",
                      "bypass_removed"):
            records[kind].append(fields[1:])
        else:
            raise Failure(f"{path}:{line_number}: unknown record {kind}")
    if not records["session"] or records["session"][0][:2] != [mode, corner]:
        raise Failure(f"{path} is not the session {mode} {corner}")
    if not records["end"]:
        raise Failure(f"{path} has no end record: the session stopped early")
    buffers, chains, sinks, untimed, links, launched = (int(value) for value in records["end"][0])
    counts = {"buffer": buffers, "sink": sinks, "link": links, "memory_launch": launched}
    for kind, count in counts.items():
        if len(records[kind]) != count:
            raise Failure(f"{path}: {len(records[kind])} {kind} records where the session counted {count}")
    if buffers == 0:
        raise Failure(f"{path}: no hold buffers")
    if not records["bypass_removed"] or int(records["bypass_removed"][0][0]) != buffers:
        raise Failure(f"{path}: the bypass check did not remove every hold buffer")
    return records


def grid_cell(x, y, die):
    x0, y0, x1, y1 = die
    column = min(3, max(0, int(4 * (x - x0) / (x1 - x0))))
    row = min(3, max(0, int(4 * (y1 - y) / (y1 - y0))))
    return row, column


def macro_distance(x, y, macros):
    best = math.inf
    for x0, y0, x1, y1 in macros:
        dx = max(x0 - x, 0.0, x - x1)
        dy = max(y0 - y, 0.0, y - y1)
        best = min(best, dx + dy)
    return best


def median(values):
    values = [value for value in values if value is not None]
    return statistics.median(values) if values else None


def ps(value):
    return f"{value:g} ps"


def show(value, digits=1):
    if value is None:
        return "-"
    return f"{value:.{digits}f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def midway(record, side):
    early = number(record[f"{side}_early"])
    late = number(record[f"{side}_late"])
    if early is None or late is None:
        return None
    return (early + late) / 2.0


def analyse(folder):
    sessions = {}
    for mode, corner in SESSIONS:
        sessions[mode, corner] = read_session(f"{folder}/hold_buffers_{mode}_{corner}.tsv", mode, corner)
    first = sessions[SESSIONS[0]]
    die = [float(value) for value in first["die"][0]]
    macros = [[float(value) for value in record[1:]] for record in first["macro"]]
    buffers = {record["name"]: record for record in first["buffer"]}
    for key, records in sessions.items():
        if {record["name"] for record in records["buffer"]} != set(buffers):
            raise Failure(f"session {key} sees other hold buffers")

    # sinks by session
    sinks = {}
    for key, records in sessions.items():
        bypass = {record["pin"]: record for record in records["bypass"]}
        for record in records["sink"]:
            pin = record["pin"] if record["pin"] != "-" else "open:" + record["buffers"]
            entry = sinks.setdefault(pin, {"buffers": record["buffers"].split(","), "timing": {}})
            slack = number(record.get("slack", ""))
            if slack is None:
                continue
            delays = [float(value) for value in record["delays"].split(",")]
            check = bypass.get(record["pin"])
            if check is None or number(check["bypassed_slack"]) is None:
                raise Failure(f"session {key}: no bypassed timing for {record['pin']}")
            change = float(check["bypassed_slack"]) - float(check["estimated_slack"])
            entry["timing"][key] = dict(record, slack=slack, delays=delays, without=slack + change,
                                        subtracted=slack - sum(delays))
    for key, records in sessions.items():
        if len(records["sink"]) != len(sinks):
            raise Failure(f"session {key} sees {len(records['sink'])} sinks of {len(sinks)}")

    # endpoint class
    # The functional sessions name the clocks, so they decide crossings.
    for pin, entry in sinks.items():
        reference = entry["timing"].get(("func", "FF")) or entry["timing"].get(("func", "SS"))
        if reference is None:
            entry["class"] = "untimed"
            continue
        endpoint = reference["endpoint_kind"]
        if endpoint == "port":
            entry["class"] = "output port"
        elif endpoint.endswith(":SI") or pin.endswith("_scan_mux/B1"):
            entry["class"] = "scan-stitch"
        elif reference["startpoint_kind"] == "port":
            entry["class"] = "input port"
        elif reference["launch_clock"] != reference["capture_clock"]:
            entry["class"] = "crossing"
        elif endpoint.startswith("memory:"):
            entry["class"] = "memory input"
        elif endpoint.endswith(":D"):
            entry["class"] = "other"
        else:
            entry["class"] = endpoint
        entry["reference"] = reference
        entry["worst"] = min(timing["without"] for timing in entry["timing"].values())

    # buffers, chains and the sinks below them
    below = collections.defaultdict(list)
    for pin, entry in sinks.items():
        for name in entry["buffers"]:
            if name not in buffers:
                raise Failure(f"sink {pin} lies below {name}, which is no hold buffer")
            below[name].append(pin)
    for name in buffers:
        if not below[name]:
            raise Failure(f"hold buffer {name} feeds no sink")
    classes = list(CLASSES)
    for entry in sinks.values():
        if entry["class"] not in classes:
            classes.append(entry["class"])
    buffer_class = {}
    for name, pins in below.items():
        worst = min(pins, key=lambda pin: sinks[pin].get("worst", math.inf))
        buffer_class[name] = sinks[worst]["class"]
    roots = [name for name, record in buffers.items() if record["parent"] == "-"]
    chain_of = {}
    children = collections.defaultdict(list)
    for name, record in buffers.items():
        if record["parent"] != "-":
            children[record["parent"]].append(name)
    for root in roots:
        stack = [root]
        while stack:
            name = stack.pop()
            chain_of[name] = root
            stack.extend(children[name])
    if len(chain_of) != len(buffers):
        raise Failure(f"{len(buffers) - len(chain_of)} hold buffers hang from no chain")
    chain_buffers = collections.defaultdict(list)
    for name, root in chain_of.items():
        chain_buffers[root].append(name)
    chain_sinks = collections.defaultdict(set)
    for pin, entry in sinks.items():
        chain_sinks[chain_of[entry["buffers"][0]]].add(pin)

    def misses(pin, key, margin=0.0):
        timing = sinks[pin]["timing"].get(key)
        return timing is not None and timing["without"] < margin

    # Buffers kept where each sink keeps the fewest of its last buffers that cover its need.
    def kept(margin, adjust=None):
        keep = set()
        for pin, entry in sinks.items():
            for key, timing in entry["timing"].items():
                shift = adjust(pin, key) if adjust else 0.0
                need = margin - (timing["without"] + shift)
                if need <= 0:
                    continue
                total = 0.0
                for name, delay in zip(reversed(entry["buffers"]), reversed(timing["delays"])):
                    keep.add(name)
                    total += delay
                    if total >= need:
                        break
        return keep

    place = {name: (float(record["x"]), float(record["y"])) for name, record in buffers.items()}
    near = {name: macro_distance(x, y, macros) <= NEAR_MACRO for name, (x, y) in place.items()}
    cell = {name: grid_cell(x, y, die) for name, (x, y) in place.items()}
    return locals()


def report(data):
    sinks = data["sinks"]
    buffers = data["buffers"]
    buffer_class = data["buffer_class"]
    chain_buffers = data["chain_buffers"]
    chain_sinks = data["chain_sinks"]
    classes = data["classes"]
    kept = data["kept"]
    misses = data["misses"]
    near = data["near"]
    cell = data["cell"]
    margin = data["margin"]
    margins = (margin, 0.0)
    out = []
    chain_class = {root: buffer_class[root] for root in chain_buffers}

    kept_now = {value: kept(value) for value in margins}
    data["kept_now"] = kept_now

    # A buffer is needed in a session where a sink below it keeps less than the margin without its chain.
    below = data["below"]
    needed_in = {(key, value): {name for name, pins in below.items() if any(misses(pin, key, value) for pin in pins)}
                 for key in SESSIONS for value in margins}
    summary = {}
    for name in classes:
        roots = [root for root, value in chain_class.items() if value == name]
        members = [buffer for buffer, value in buffer_class.items() if value == name]
        pins = [pin for pin, entry in sinks.items() if entry["class"] == name]
        if not members and not pins:
            continue
        summary[name] = dict(roots=roots, members=members, pins=pins,
                             needed_roots={value: [root for root in roots
                                                   if any(b in needed_in[key, value] for key in SESSIONS
                                                          for b in chain_buffers[root])] for value in margins},
                             kept={value: [b for b in members if b in kept_now[value]] for value in margins})
    data["summary"] = summary

    out.append("Hold buffers of the layout, {} buffers in {} chains feeding {} sink pins".format(
        len(buffers), len(chain_buffers), len(sinks)))
    out.append("")
    out.append("Slack without a chain: the routed slack of the worst hold path through the sink, plus the change\n"
               "that removing every hold buffer makes to that path on placement estimates. A chain is needed in a\n"
               "session where that slack falls below the hold margin. A buffer takes the class of the sink below it\n"
               "with the least slack without its chain, and a chain the class of its first buffer. Buffers needed:\n"
               "the fewest last buffers of each path that cover its need in every session. Need is judged at the\n"
               f"repair's hold margin of {ps(margin)}, with the need at 0 ps beside it.")
    out.append("")

    # classes
    rows = []
    for name, entry in summary.items():
        worst = min((sinks[pin].get("worst", math.inf) for pin in entry["pins"]), default=math.inf)
        masters = collections.Counter(buffers[buffer]["master"].split("_")[0] for buffer in entry["members"])
        rows.append([name, len(entry["roots"]), len(entry["members"]), masters["BUFx2"], masters["BUFx4"],
                     len(entry["pins"]), len(entry["needed_roots"][margin]), len(entry["needed_roots"][0.0]),
                     len(entry["kept"][margin]), len(entry["kept"][0.0]),
                     len(entry["members"]) - len(entry["kept"][margin]), show(worst if worst != math.inf else None)])
    total = ["all", len(chain_buffers), len(buffers), sum(row[3] for row in rows), sum(row[4] for row in rows),
             len(sinks), sum(row[6] for row in rows), sum(row[7] for row in rows), len(kept_now[margin]),
             len(kept_now[0.0]), len(buffers) - len(kept_now[margin]), ""]
    out.append(table(["Class", "Chains", "Buffers", "BUFx2", "BUFx4", "Sinks", f"Chains needed at {ps(margin)}",
                      "Chains needed at 0 ps", f"Needed at {ps(margin)}", "Needed at 0 ps",
                      f"Unneeded at {ps(margin)}", "Worst without (ps)"], rows + [total]))
    out.append("")

    # bypassed against subtracted
    rows = []
    for name, entry in summary.items():
        pins = [pin for pin in entry["pins"] if ("func", "FF") in sinks[pin]["timing"]]
        if not pins:
            continue
        differences = [sinks[pin]["timing"][("func", "FF")]["without"] - sinks[pin]["timing"][("func", "FF")]["subtracted"]
                       for pin in pins]
        rows.append([name, len(pins),
                     sum(1 for pin in pins if any(t["without"] < 0 for t in sinks[pin]["timing"].values())),
                     sum(1 for pin in pins if any(t["subtracted"] < 0 for t in sinks[pin]["timing"].values())),
                     show(median(differences)), show(min(differences)), show(max(differences))])
    out.append("Sinks that miss hold without their chain in some session, with the chains bypassed as above and\n"
               "by the routed slack less the chain's delay. Difference: bypassed less subtracted, func at FF (ps).")
    out.append("")
    out.append(table(["Class", "Sinks", "Missing, bypassed", "Missing, subtracted", "Median difference",
                      "Least", "Most"], rows))
    out.append("")

    # class by mode, corner and region
    out.append("Chains and buffers needed in each mode and corner at {}, with the buffers needed at 0 ps beside\n"
               "them, the buffers by place: within {:.0f} um of a macro or not, and on a 4 x 4 grid of the die, each\n"
               "grid row from west to east, rows from north to south. The rows 'all' count every chain and buffer\n"
               "of the class.".format(ps(margin), NEAR_MACRO))
    out.append("")
    rows = []
    for name, entry in summary.items():
        groups = [("all", "", entry["roots"], entry["members"], entry["members"], None)]
        for key in SESSIONS:
            members = [b for b in entry["members"] if b in needed_in[key, margin]]
            roots = [root for root in entry["roots"] if any(b in needed_in[key, margin] for b in chain_buffers[root])]
            at_zero = [b for b in entry["members"] if b in needed_in[key, 0.0]]
            worst = [sinks[pin]["timing"][key]["without"] for pin in entry["pins"] if key in sinks[pin]["timing"]]
            groups.append((key[0], key[1], roots, members, at_zero, min(worst) if worst else None))
        for mode, corner, roots, members, at_zero, worst in groups:
            grid = [[0] * 4 for _ in range(4)]
            for buffer in members:
                row, column = cell[buffer]
                grid[row][column] += 1
            rows.append([name, mode, corner, len(roots), len(members), len(at_zero) if mode != "all" else "",
                         show(worst) if mode != "all" else "",
                         sum(near[b] for b in members), sum(not near[b] for b in members)] +
                        [" ".join(f"{v:4d}" for v in grid[r]) for r in range(4)])
    out.append(table(["Class", "Mode", "Corner", "Chains", "Buffers", "Buffers at 0 ps", "Worst without (ps)",
                      "Near macros", "Away",
                      "North row", "Second row", "Third row", "South row"], rows))
    out.append("")

    out.extend(scan_report(data))
    out.extend(memory_report(data))
    out.extend(cause_report(data, kept_now))
    return "\n".join(out) + "\n"


def link_rows(data, key):
    """Every scan link of a session, with its chain if any, its leaves and its skew."""
    sinks = data["sinks"]
    result = []
    for record in data["sessions"][key]["link"]:
        entry = sinks.get(record["endpoint"])
        timing = entry["timing"].get(key) if entry else None
        slack = float(record["slack"])
        without = timing["without"] if timing else slack
        buffers = len(entry["buffers"]) if entry else 0
        launch = midway(record, "launch")
        capture = midway(record, "capture")
        crpr = number(record["crpr"])
        late = number(record["capture_late"])
        early = number(record["launch_early"])
        row = dict(record, without=without, buffers=buffers, chain=entry["buffers"] if entry else [],
                   nominal=None, timed=None, flop_distance=None, leaf_distance=None)
        if launch is not None and capture is not None:
            row["nominal"] = capture - launch
            row["timed"] = late - early + crpr
            row["flop_distance"] = abs(float(record["launch_x"]) - float(record["capture_x"])) + \
                abs(float(record["launch_y"]) - float(record["capture_y"]))
            row["leaf_distance"] = abs(float(record["launch_leaf_x"]) - float(record["capture_leaf_x"])) + \
                abs(float(record["launch_leaf_y"]) - float(record["capture_leaf_y"]))
        result.append(row)
    return result


def scan_report(data):
    out = []
    sessions = SESSIONS
    margin = data["margin"]
    links = {key: {row["endpoint"]: row for row in link_rows(data, key)} for key in sessions}
    functional = links[("func", "FF")]

    # The functional clocks tell whether a link stays in one tree, since shift puts every flop on scan_clk.
    def group(endpoint):
        row = functional[endpoint]
        if row["launch_pin"] == "-":
            return "from a scan input port"
        if row["launch_leaf"] == row["capture_leaf"]:
            return "one leaf buffer"
        if row["launch_clock"] == row["capture_clock"]:
            return "two leaves of one tree"
        return "two clock trees"

    order = ["one leaf buffer", "two leaves of one tree", "two clock trees", "from a scan input port"]
    members = collections.defaultdict(list)
    for endpoint in functional:
        members[group(endpoint)].append(endpoint)
    kept_scan = data["kept_now"][margin]
    kept_zero = data["kept_now"][0.0]
    rows = []
    for name in order:
        endpoints = members[name]
        if not endpoints:
            continue
        shift_ss = [links[("shift", "SS")][e] for e in endpoints]
        shift_ff = [links[("shift", "FF")][e] for e in endpoints]
        chained = [e for e in endpoints if functional[e]["buffers"]]
        needed = [e for e in endpoints if any(links[key][e]["without"] < margin for key in sessions)]
        rows.append([name, len(endpoints), len(chained), sum(functional[e]["buffers"] for e in endpoints),
                     len(needed), sum(1 for e in endpoints for b in functional[e]["chain"] if b in kept_scan),
                     sum(1 for e in endpoints for b in functional[e]["chain"] if b in kept_zero),
                     sum(1 for e in endpoints if links[("shift", "FF")][e]["without"] < margin),
                     sum(1 for e in endpoints if links[("func", "FF")][e]["without"] < margin),
                     show(median(functional[e]["flop_distance"] for e in endpoints)),
                     show(median(functional[e]["leaf_distance"] for e in endpoints)),
                     show(median(r["nominal"] for r in shift_ss)), show(median(r["timed"] for r in shift_ff)),
                     show(median(links[("shift", "FF")][e]["timed"] for e in needed)) if needed else "-"])
    out.append("Scan links by the leaf buffers of their two flops. A link is needed where its slack without the\n"
               f"chain falls below {ps(margin)} in some session. Distances are Manhattan, in um. Arrival difference:\n"
               "capture less launch, midway between early and late, shift at SS. Timed skew: late capture less\n"
               "early launch less the reconvergence credit, shift at FF.")
    out.append("")
    out.append(table(["Link", "Links", "Chained", "Buffers", "Needed", f"Buffers needed at {ps(margin)}",
                      "Buffers needed at 0 ps", "Need shift FF", "Need func FF", "Flop distance", "Leaf distance",
                      "Arrival difference", "Timed skew", "Timed skew, needed"], rows))
    out.append("")

    # links of two leaves by how far apart the leaves are
    rows = []
    bins = [(0, 10), (10, 20), (20, 40), (40, math.inf)]
    for name in ("two leaves of one tree", "two clock trees"):
        for low, high in bins:
            endpoints = [e for e in members[name] if low <= (functional[e]["leaf_distance"] or 0) < high]
            if not endpoints:
                continue
            needed = [e for e in endpoints if any(links[key][e]["without"] < margin for key in sessions)]
            rows.append([name, f"{low}-{high}" if high != math.inf else f"over {low}", len(endpoints),
                         sum(1 for e in endpoints if functional[e]["buffers"]),
                         sum(functional[e]["buffers"] for e in endpoints), len(needed),
                         sum(1 for e in needed for b in functional[e]["chain"] if b in kept_scan),
                         sum(1 for e in needed for b in functional[e]["chain"] if b in kept_zero),
                         show(median(functional[e]["parting_depth"] and float(functional[e]["parting_depth"])
                                     for e in endpoints), 0)])
    out.append(table(["Link", "Leaf distance (um)", "Links", "Chained", "Buffers", "Needed",
                      f"Buffers needed at {ps(margin)}", "Buffers needed at 0 ps", "Parting depth"], rows))
    out.append("")

    # other stitchings
    # Each kind of link keeps today's buffers per link. By leaf, every leaf is entered once and each chain
    # crosses between trees at most twice. By location within each tree, the links inside a tree split
    # between one leaf and two leaves as they do today.
    def rate(name, field):
        endpoints = members[name]
        if not endpoints:
            return 0.0
        if field == "present":
            return sum(functional[e]["buffers"] for e in endpoints) / len(endpoints)
        kept = kept_scan if field == "needed" else kept_zero
        return sum(1 for e in endpoints for b in functional[e]["chain"] if b in kept) / len(endpoints)

    leaves = {functional[e]["capture_leaf"] for e in functional}
    ports = len(members["from a scan input port"])
    flop_links = len(functional) - ports
    crossings = 2 * ports
    one_tree = len(members["one leaf buffer"]) + len(members["two leaves of one tree"])
    share = len(members["one leaf buffer"]) / one_tree
    plans = [("by location (today)", len(members["one leaf buffer"]), len(members["two leaves of one tree"]),
              len(members["two clock trees"])),
             ("by location in each tree (estimate)", round((flop_links - crossings) * share),
              round((flop_links - crossings) * (1 - share)), crossings),
             ("by leaf (estimate)", flop_links - len(leaves), len(leaves) - crossings, crossings)]
    rows = []
    projected = {}
    for name, inside, boundaries, between in plans:
        counts = {"one leaf buffer": inside, "two leaves of one tree": boundaries, "two clock trees": between,
                  "from a scan input port": ports}
        present = sum(count * rate(kind, "present") for kind, count in counts.items())
        needed = sum(count * rate(kind, "needed") for kind, count in counts.items())
        needed_zero = sum(count * rate(kind, "needed at 0 ps") for kind, count in counts.items())
        projected[name] = (present, needed)
        rows.append([name, inside, boundaries, between, ports, round(present), round(needed), round(needed_zero)])
    out.append(table(["Stitching", "Links in a leaf", "Two leaves, one tree", "Two trees", "From a port",
                      "Buffers at today's rate", f"Buffers needed at {ps(margin)}", "Buffers needed at 0 ps"], rows))
    out.append("")

    # ordering by arrival
    # A needed link of two leaves whose slack without chain plus its arrival difference is positive would pass
    # if the capture flop were clocked no later than the launch flop.
    two_leaves = [e for name in ("two leaves of one tree", "two clock trees") for e in members[name]]
    needed_links = [e for e in two_leaves if any(links[key][e]["without"] < margin for key in sessions)]
    by_order = [e for e in needed_links
                if all(links[key][e]["without"] + max(0.0, links[key][e]["nominal"] or 0.0) >= margin
                       for key in sessions)]
    out.append(f"Needed links of two leaves at {ps(margin)}: {len(needed_links)}. Of these, {len(by_order)} would "
               "keep the margin with the capture flop clocked no later than the launch flop (ordering by arrival); "
               "the rest fall short on the derated clock paths alone.")
    out.append("")
    data["scan_summary"] = dict(members=members, needed_links=needed_links, by_order=by_order,
                                projected=projected,
                                links=links,
                                functional=functional, kept_scan=kept_scan)
    return out


def memory_report(data):
    margin = data["margin"]
    margins = (margin, 0.0)
    out = []
    sinks = data["sinks"]
    sessions = data["sessions"]

    # memory pins against their registers
    means = {}
    pins = {}
    for key in SESSIONS:
        for record in sessions[key]["register_mean"]:
            means[key, record["clock"]] = float(record["mean"])
        for record in sessions[key]["memory_clock"]:
            pins[key, record["pin"]] = (record["clock"], (float(record["early"]) + float(record["late"])) / 2.0)
    lead = {}
    for (key, pin), (clock, arrival) in pins.items():
        lead[key, pin] = means[key, clock] - arrival

    # The plan sets the lead at SS in the functional mode. The fast corner scales it by the trees' delay.
    def shift_for(pin, key):
        memory_pin = sinks[pin]["timing"][key]["capture_pin"]
        reference = ("func", "SS")
        if (reference, memory_pin) not in lead:
            return 0.0
        move = max(0.0, MEMORY_LEAD - lead[reference, memory_pin])
        clock = pins[reference, memory_pin][0]
        if key[1] != "SS":
            move *= means[("func", key[1]), clock] / means[reference, clock]
        return move

    memory_pins = [pin for pin, entry in sinks.items()
                   if "reference" in entry and entry["reference"]["endpoint_kind"].startswith("memory:")]

    def adjust(pin, key):
        if pin in memory_pins:
            return shift_for(pin, key)
        return 0.0

    kept_before = {value: data["kept"](value) for value in margins}
    kept_after = {value: data["kept"](value, adjust) for value in margins}
    rows = []
    by_pin = collections.defaultdict(list)
    for pin in memory_pins:
        by_pin[sinks[pin]["reference"]["capture_pin"]].append(pin)
    for memory_pin in sorted(by_pin, key=lambda p: lead.get((("func", "SS"), p), 0.0)):
        group = by_pin[memory_pin]
        names = {b for pin in group for b in sinks[pin]["buffers"]}
        differences = [midway(sinks[pin]["timing"][("func", "SS")], "capture") -
                       midway(sinks[pin]["timing"][("func", "SS")], "launch") for pin in group
                       if midway(sinks[pin]["timing"][("func", "SS")], "launch") is not None]
        rows.append([memory_pin, pins[("func", "SS"), memory_pin][0],
                     show(lead.get((("func", "SS"), memory_pin))), show(lead.get((("func", "FF"), memory_pin))),
                     len(group), len(names),
                     sum(1 for pin in group if any(data["misses"](pin, key, margin) for key in SESSIONS)),
                     len(names & kept_before[margin]), len(names & kept_before[0.0]), show(median(differences)),
                     show(shift_for(group[0], ("func", "SS"))),
                     len(names & kept_before[margin]) - len(names & kept_after[margin]),
                     len(names & kept_before[0.0]) - len(names & kept_after[0.0])])
    out.append("Memory inputs with chains, by memory clock pin. Lead: the clock's register mean less the pin's\n"
               "arrival. Arrival difference: memory pin less launching register, func at SS, median. Move: what\n"
               f"the pin would need at SS to lead by {MEMORY_LEAD:.0f} ps, scaled at FF by the registers' mean arrival.\n"
               f"Needed inputs keep less than {ps(margin)} without their chain in some session. A buffer on a chain\n"
               "that feeds several memory pins counts at each of them.")
    out.append("")
    out.append(table(["Memory clock pin", "Clock", "Lead SS", "Lead FF", "Inputs", "Buffers", "Needed inputs",
                      f"Buffers needed at {ps(margin)}", "Buffers needed at 0 ps", "Arrival difference", "Move SS",
                      f"Removed at {ps(margin)}", "Removed at 0 ps"], rows))
    out.append("")
    worst_read = min(float(sessions[key]["memory_launch_worst"][0][0]) for key in SESSIONS)
    largest_move = max((shift_for(pin, key) for pin in memory_pins for key in SESSIONS), default=0.0)
    worst_setup = min(float(sessions[key]["memory_input_setup_worst"][0][0]) for key in SESSIONS)
    out.append(f"Read paths launched by the memories: worst hold slack {worst_read:.1f} ps in any session, against a "
               f"largest move of {largest_move:.1f} ps, so an earlier memory clock adds no hold buffer there. "
               f"Setup at the memory inputs: worst slack {worst_setup:.1f} ps in any session, before the move.")
    out.append("")
    removed = {value: len(kept_before[value]) - len(kept_after[value]) for value in margins}
    names = {b for pin in memory_pins for b in sinks[pin]["buffers"]}
    data["memory_summary"] = dict(removed=removed, buffers=len(names),
                                  needed={m: len(names & kept_before[m]) for m in margins}, worst_read=worst_read,
                                  inputs=len(memory_pins))
    return out


def cause_report(data, kept_now):
    scan = data["scan_summary"]
    memory = data["memory_summary"]
    summary = data["summary"]
    chain_buffers = data["chain_buffers"]
    functional = scan["functional"]
    links = scan["links"]
    margin = data["margin"]
    causes = []

    # chains by the margin that needs them
    # The unneeded chains and the surplus on the needed ones add up to the buffers unneeded at the margin.
    needed_roots = {root for root, names in chain_buffers.items() if any(name in kept_now[margin] for name in names)}
    unneeded = [root for root in chain_buffers if root not in needed_roots]
    called = [root for root in needed_roots if not any(name in kept_now[0.0] for name in chain_buffers[root])]
    count = lambda roots: sum(len(chain_buffers[root]) for root in roots)
    called_kept = sum(1 for root in called for name in chain_buffers[root] if name in kept_now[margin])
    causes.append((count(called), f"chains that the {ps(margin)} margin alone calls for, whose sinks keep 0 to "
                                  f"{ps(margin)} without them: {len(called)} chains, {count(called)} buffers, "
                                  f"{called_kept} needed"))
    causes.append((count(unneeded), f"chains that no mode or corner needs at {ps(margin)}, whose sinks keep "
                                    f"{ps(margin)} or more without them: {len(unneeded)} chains, "
                                    f"{count(unneeded)} buffers"))
    surplus = sum(1 for root in needed_roots for name in chain_buffers[root] if name not in kept_now[margin])
    causes.append((surplus, f"buffers beyond the need at {ps(margin)} on the {len(needed_roots)} chains needed there: "
                            f"{surplus} buffers"))

    def link_cause(endpoints, text):
        chained = [e for e in endpoints if functional[e]["buffers"]]
        needed = [e for e in endpoints if any(links[key][e]["without"] < margin for key in SESSIONS)]
        buffers = sum(functional[e]["buffers"] for e in endpoints)
        kept = sum(1 for e in endpoints for name in functional[e]["chain"] if name in kept_now[margin])
        kept_zero = sum(1 for e in endpoints for name in functional[e]["chain"] if name in kept_now[0.0])
        causes.append((kept, f"{text}: {len(endpoints)} links, {len(chained)} chains, {buffers} buffers, "
                             f"{len(needed)} chains and {kept} buffers needed at {ps(margin)} ({kept_zero} at 0 ps)"))

    members = scan["members"]
    link_cause(members["two clock trees"], "scan links between flops of two clock trees, whose clock paths part "
                                           "above the root gates and take 5% derate on each side below")
    link_cause(members["two leaves of one tree"], "scan links between flops on two leaf buffers of one tree")
    link_cause(members["from a scan input port"], "scan links from a scan input port")
    far = [e for name in ("two leaves of one tree", "two clock trees") for e in members[name]
           if (functional[e]["leaf_distance"] or 0) > 20]
    link_cause(far, "scan links of two leaves, in one tree or two, whose leaf buffers lie more than 20 um apart")

    texts = {"crossing": "crossings into data pins",
             "input port": "input ports into their registers, min input delay 0 at the registers' mean arrival",
             "other": "data pins within one clock",
             "output port": "output ports"}
    for name, text in texts.items():
        if name not in summary:
            continue
        entry = summary[name]
        causes.append((len(entry["kept"][margin]), f"{text}: {len(entry['roots'])} chains, "
                                                    f"{len(entry['members'])} buffers, "
                                                    f"{len(entry['needed_roots'][margin])} chains and "
                                                    f"{len(entry['kept'][margin])} buffers needed at {ps(margin)} "
                                                    f"({len(entry['kept'][0.0])} at 0 ps)"))
    causes.append((memory["needed"][margin],
                   f"memory inputs, behind the memories' 55 ps hold time with its derate: {memory['inputs']} sinks, "
                   f"{memory['buffers']} buffers, {memory['needed'][margin]} needed at {ps(margin)} "
                   f"({memory['needed'][0.0]} at 0 ps); memory clock pins leading by {MEMORY_LEAD:.0f} ps would "
                   f"remove {memory['removed'][margin]} ({memory['removed'][0.0]} at 0 ps)"))
    out = ["Causes, by buffers (needed buffers where a cause is needed)", ""]
    for weight, text in sorted(causes, key=lambda cause: -cause[0]):
        out.append(f"- {text}")
    out.append("")
    return out


def stage_report(data, stages):
    """Buffers by the repair stage that inserted them, told by their numbers, which the stages hand out in order."""
    buffers = data["buffers"]
    kept_now = data["kept_now"]
    margin = data["margin"]
    counts = collections.defaultdict(lambda: collections.Counter())
    for name in buffers:
        index = int(name[len("hold"):])
        stage = None
        for first, stage_name in stages:
            if index >= first:
                stage = stage_name
        if stage is None:
            raise Failure(f"{name} comes before the first stage")
        counts[stage]["buffers"] += 1
        counts[stage][data["buffer_class"][name]] += 1
        counts[stage]["needed"] += name in kept_now[margin]
        counts[stage]["needed at 0 ps"] += name in kept_now[0.0]
    classes = [name for name in data["classes"] if any(counts[stage][name] for _, stage in stages)]
    rows = [[stage, counts[stage]["buffers"], counts[stage]["needed"], counts[stage]["needed at 0 ps"]] +
            [counts[stage][name] for name in classes] for _, stage in stages]
    return "\n".join(["Buffers by the stage that inserted them", "",
                      table(["Stage", "Buffers", f"Needed at {ps(margin)}", "Needed at 0 ps"] + classes, rows),
                      ""]) + "\n"


def amount(text, name, kind=float):
    try:
        value = kind(text)
    except ValueError:
        raise Failure(f"{name} is '{text}', not a number")
    if not math.isfinite(value) or value < 0:
        raise Failure(f"{name} is {text}, not a number of 0 or more")
    return value


# The counts at the margin judge the targets, and the line that gives them is the one to search for.
def verdict(data, share_limit, buffer_limit):
    margin = data["margin"]
    total = len(data["buffers"])
    needed = len(data["kept_now"][margin])
    unneeded = total - needed
    share = 100.0 * unneeded / total
    over = []
    if total > buffer_limit:
        over.append(f"{total} in all over the limit of {buffer_limit}")
    if 100.0 * unneeded > share_limit * total:
        over.append(f"{share:.1f}% unneeded over the limit of {share_limit:g}%")
    result = "FAIL, " + ", ".join(over) if over else \
        f"PASS, within {buffer_limit} in all and {share_limit:g}% unneeded"
    return (f"hold buffers: {total} in all, {needed} needed at {ps(margin)} ({len(data['kept_now'][0.0])} at 0 ps), "
            f"{unneeded} unneeded at {ps(margin)} ({share:.1f}%): {result}"), not over


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="folder with the session files")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=NUMBER",
                        help="a repair stage and the number of its first hold buffer, from its log")
    parser.add_argument("--margin", required=True, metavar="PS",
                        help="the repair's hold margin, at which need is judged")
    parser.add_argument("--unneeded-share", required=True, metavar="PERCENT",
                        help="most hold buffers unneeded at the margin, in percent of all")
    parser.add_argument("--buffer-limit", required=True, metavar="COUNT", help="most hold buffers in all")
    options = parser.parse_args()
    try:
        margin = amount(options.margin, "the hold margin")
        share_limit = amount(options.unneeded_share, "the limit of unneeded buffers")
        buffer_limit = amount(options.buffer_limit, "the limit of hold buffers", int)
        stages = []
        for text in options.stage:
            name, _, first = text.partition("=")
            if not first.isdigit():
                raise Failure(f"stage {text} is not NAME=NUMBER")
            stages.append((int(first), name))
        data = analyse(options.folder)
        data["margin"] = margin
        text = report(data)
        if stages:
            text += stage_report(data, sorted(stages))
        line, passed = verdict(data, share_limit, buffer_limit)
        text += line + "\n"
    except Failure as failure:
        print(f"hold buffers: {failure}")
        return 1
    with open(f"{options.folder}/hold_buffers.txt", "w") as file:
        file.write(text)
    print(text, end="")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
