import argparse
import collections
import math
import re
import sys

MODES = ("func", "shift")
FUNCTIONAL_CLOCKS = {"clk_ref", "clk_div2", "clk_div4"}
CLASSES = ["input ports", "memory inputs", "scan links, two leaves", "other scan links", "data pins",
           "data pins, crossings"]
# The route stage cuts hold between the functional clocks and leaves the crossings to the ECO stage.
ROUTE_CLASSES = CLASSES[:-1]
ROUTE_MARGIN = 0.0
ECO_MARGIN = 5.0
# Extraction's error grows with the path, so the margin is judged on the endpoints that a margin can reach.
NEAR_SLACK = 20.0
# Fewer listed paths than this cannot stand for the endpoints.
FEW_PATHS = 100
COLUMNS = ["mode", "pin", "kind", "slack", "startpoint", "start_kind", "launch_clock", "capture_clock",
           "launch_leaf", "launch_tree", "capture_leaf", "capture_tree", "scan_mux"]


class Failure(Exception):
    pass


def read_session(path, source, mode):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"no session file {path}: {error.strerror}")
    header = None
    columns = None
    end = None
    records = {}
    for line_number, line in enumerate(lines, 1):
        fields = line.split("\t")
        where = f"{path}:{line_number}"
        if end is not None:
            raise Failure(f"{where}: a line after the end record")
        if fields[0] == "session":
            header = fields[1:]
        elif fields[0] == "columns" and fields[1:2] == ["endpoint"]:
            columns = fields[2:]
            if columns != COLUMNS:
                raise Failure(f"{where}: columns {' '.join(columns)} where {' '.join(COLUMNS)} were expected")
        elif fields[0] == "endpoint":
            if columns is None or len(fields) - 1 != len(columns):
                raise Failure(f"{where}: {len(fields) - 1} fields where an endpoint has {len(COLUMNS)}")
            record = dict(zip(columns, fields[1:]))
            try:
                record["slack"] = float(record["slack"])
            except ValueError:
                raise Failure(f"{where}: slack {record['slack']} is no number")
            key = record["mode"], record["pin"]
            if key in records:
                raise Failure(f"{where}: endpoint {record['pin']} comes twice in {record['mode']}")
            records[key] = record
        elif fields[0] == "end":
            end = [int(value) for value in fields[1:]]
        else:
            raise Failure(f"{where}: unknown record {fields[0]}")
    if header is None or header[:3] != [source, mode, "FF"]:
        raise Failure(f"{path} is not the session {source} {mode} FF")
    if end is None:
        raise Failure(f"{path} has no end record: the session stopped early or the file is cut")
    modes = MODES if mode == "both" else (mode,)
    counts = collections.Counter(key[0] for key in records)
    if len(end) != len(modes) or [counts[name] for name in modes] != end:
        raise Failure(f"{path}: {dict(counts)} endpoint records where the session counted {end}")
    if not all(end):
        raise Failure(f"{path}: an empty session")
    return records


# sign-off report
# Lines of one report_checks path, in the order they come. The report gives times in ns. An input's
# external delay carries an edge where its reference is a register's clock pin.
POINT = re.compile(r"^\s*(?:\d+\s+)?(?:-?\d+\.\d+\s+)*-?\d+\.\d+\s+[\^v]\s+(\S+) \((.+)\)$")
TIMED = re.compile(r"^\s+(?:-?\d+\.\d+\s+)?-?\d+\.\d+\s+(?:[\^v]\s+)?(clock \S+ \((?:rise|fall) edge\)|clock source latency|"
                   r"clock network delay \((?:propagated|ideal)\)|clock uncertainty|clock reconvergence pessimism|"
                   r"library hold time|input external delay|output external delay)$")
TOTAL = re.compile(r"^\s+(-?\d+\.\d+)\s+(data arrival time|data required time)$")
SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)$")
PLAIN = re.compile(r"^(?:|-+|\s+\(.*\)|Path Group: \S+|Path Type: min|"
                   r"Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description)$")


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"no sign-off report {path}: {error.strerror}")
    paths = []
    current = None
    for line_number, line in enumerate(lines, 1):
        where = f"{path}:{line_number}"
        if match := re.match(r"^Startpoint: (\S+)", line):
            current = dict(startpoint=match.group(1), last=None, endpoint=None, totals={})
            paths.append(current)
            continue
        if current is None:
            raise Failure(f"{where}: unparsed line before the first path: {line!r}")
        if match := re.match(r"^Endpoint: (\S+)", line):
            current["instance"] = match.group(1)
        elif match := POINT.match(line):
            current["last"] = match.group(1)
        elif match := TOTAL.match(line):
            name = match.group(2)
            value = float(match.group(1))
            if name == "data arrival time" and current["endpoint"] is None:
                current["endpoint"] = current["last"]
            if name in current["totals"] and abs(abs(value) - current["totals"][name]) > 1e-9:
                raise Failure(f"{where}: {name} {value} differs from {current['totals'][name]}")
            current["totals"][name] = abs(value)
        elif match := SLACK.match(line):
            current["slack"] = float(match.group(1))
        elif not (TIMED.match(line) or PLAIN.match(line)):
            raise Failure(f"{where}: unparsed line {line!r}")
    if not paths:
        raise Failure(f"{path} lists no path")
    for number, entry in enumerate(paths, 1):
        if entry["endpoint"] is None or "slack" not in entry or len(entry["totals"]) != 2:
            raise Failure(f"{path}: path {number} has no endpoint, slack or times")
        slack = entry["totals"]["data arrival time"] - entry["totals"]["data required time"]
        if abs(slack - entry["slack"]) > 0.00015:
            raise Failure(f"{path}: path {number} to {entry['endpoint']} has slack {entry['slack']} where its times "
                          f"give {slack:.4f}")
        entry["slack"] *= 1000.0
    return paths


# sign-off's slack of every endpoint, as its timing facts list them, in ns
def read_facts(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"no sign-off facts {path}: {error.strerror}")
    slacks = {}
    for line_number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[:2] != ["slack", "min"]:
            continue
        if len(fields) != 7:
            raise Failure(f"{path}:{line_number}: unparsed slack line")
        try:
            slacks[fields[5]] = float(fields[4]) * 1000.0
        except ValueError:
            raise Failure(f"{path}:{line_number}: slack {fields[4]} is no number")
    if not slacks:
        raise Failure(f"{path} lists no hold slack")
    return slacks


# The effective constraints must be those of the mode that the folder names.
def check_mode(path, mode):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"no effective constraints {path}: {error.strerror}")
    match = re.search(r"^set_case_analysis ([01]) \[get_ports \{?scan_en\}?\]", text, re.M)
    if not match or match.group(1) != {"func": "0", "shift": "1"}[mode]:
        raise Failure(f"{path} does not hold scan_en as the {mode} mode does")


def classify(record):
    kind = record["kind"]
    if kind.endswith(":SI") or record["scan_mux"] == "1":
        if record["start_kind"] == "port":
            return "other scan links"
        leaves = [record[name] for name in ("launch_leaf", "launch_tree", "capture_leaf", "capture_tree")]
        if "-" in leaves:
            raise Failure(f"cannot classify {record['mode']} endpoint {record['pin']}: no leaf for a flop of its link")
        if leaves[0] == leaves[2] or leaves[1] != leaves[3]:
            return "other scan links"
        return "scan links, two leaves"
    if record["start_kind"] == "port":
        return "input ports"
    if kind.startswith("memory:"):
        return "memory inputs"
    if kind == "port" or kind.endswith(":D") or kind == "ICG:ENA":
        clocks = {record["launch_clock"], record["capture_clock"]}
        if len(clocks) == 2 and clocks <= FUNCTIONAL_CLOCKS:
            return "data pins, crossings"
        return "data pins"
    raise Failure(f"cannot classify {record['mode']} endpoint {record['pin']} of kind {kind}")


def percentile(values, share):
    values = sorted(values)
    place = (len(values) - 1) * share / 100.0
    low = math.floor(place)
    high = min(low + 1, len(values) - 1)
    return values[low] + (values[high] - values[low]) * (place - low)


def show(value):
    return "-" if value is None else f"{value:.1f}"


def spread(values):
    if not values:
        return ["-"] * 5
    return [show(percentile(values, 50)), show(percentile(values, 90)), show(percentile(values, 99)),
            show(min(values)), show(max(values))]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def half_up(value):
    return math.ceil(value * 2.0 - 1e-9) / 2.0


def half_nearest(value):
    return math.floor(value * 2.0 + 0.5) / 2.0


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def analyse(folder, signoff, facts):
    estimate = read_session(f"{folder}/estimate.tsv", "estimate", "both")
    extracted = {}
    for mode in MODES:
        extracted.update(read_session(f"{folder}/extracted_{mode}.tsv", "extracted", mode))
    reports = {}
    all_endpoints = {}
    for mode in MODES:
        check_mode(f"{signoff}/{mode}/FF/effective.sdc", mode)
        reports[mode] = read_report(f"{signoff}/{mode}/FF/hold.rpt")
        if facts:
            all_endpoints[mode] = read_facts(f"{signoff}/{mode}/FF/sta.tsv")

    out = []
    classes = {key: classify(record) for key, record in extracted.items()}

    # estimate against extraction
    # A pair counts where both sessions find the worst path from the same startpoint. Where they part,
    # the flow constraints time another path, not the same one with other wires.
    compared = collections.defaultdict(list)
    parted = collections.Counter()
    missing = collections.Counter()
    for key, record in extracted.items():
        mode, pin = key
        group = mode, classes[key]
        other = estimate.get(key)
        if other is None:
            missing[group] += 1
        elif other["startpoint"] != record["startpoint"]:
            parted[group] += 1
        else:
            compared[group].append(other["slack"] - record["slack"])
    only = collections.Counter((mode, record["kind"]) for (mode, pin), record in estimate.items()
                               if (mode, pin) not in extracted)

    rows = []
    for mode in MODES:
        for name in CLASSES:
            group = mode, name
            count = sum(1 for key in classes if key[0] == mode and classes[key] == name)
            if not count:
                continue
            values = compared[group]
            short = show(percentile([-value for value in values], 99)) if values else "-"
            rows.append([mode, name, count, len(values), parted[group], missing[group], *spread(values), short])
    out.append("Estimate minus extracted, hold slack at FF (ps). Positive: the estimate reads hold optimistic.")
    out.append(table(["Mode", "Class", "Endpoints", "Compared", "Other path", "No estimate", "Median", "P90", "P99",
                      "Min", "Max", "Short P99"], rows))
    out.append("Endpoints that only the flow constraints time: " +
               (", ".join(f"{mode} {kind} {count}" for (mode, kind), count in sorted(only.items())) or "none"))
    out.append("")

    # extraction against sign-off
    listed = collections.defaultdict(list)
    rows = []
    for mode in MODES:
        for entry in reports[mode]:
            key = mode, entry["endpoint"]
            record = extracted.get(key)
            if record is None:
                raise Failure(f"sign-off lists {mode} endpoint {entry['endpoint']}, which extraction does not time")
            difference = record["slack"] - entry["slack"]
            listed[mode, classes[key]].append(difference)
            same = "yes" if instance(record["startpoint"]) == entry["startpoint"] else "no"
            rows.append([mode, entry["endpoint"], classes[key], f"{entry['slack']:.1f}", f"{record['slack']:.1f}",
                         f"{difference:+.1f}", same])
    out.append("Paths that sign-off lists, slack at FF (ps):")
    out.append(table(["Mode", "Endpoint", "Class", "Sign-off", "Extracted", "Difference", "Same start"], rows))
    out.append("")
    rows = []
    for mode in MODES:
        for name in CLASSES:
            if listed[mode, name]:
                rows.append([mode, name, len(listed[mode, name]), *spread(listed[mode, name])])
    out.append("Extracted minus sign-off on the listed paths (ps). Positive: extraction reads hold optimistic.")
    out.append(table(["Mode", "Class", "Paths", "Median", "P90", "P99", "Min", "Max"], rows))
    out.append("")

    everywhere = collections.defaultdict(list)
    if facts:
        for key, record in extracted.items():
            mode, pin = key
            if pin not in all_endpoints[mode]:
                raise Failure(f"sign-off's facts have no {mode} slack for {pin}")
            everywhere[mode, classes[key]].append(record["slack"] - all_endpoints[mode][pin])
        rows = []
        for mode in MODES:
            extra = len(all_endpoints[mode]) - sum(1 for key in extracted if key[0] == mode)
            if extra:
                raise Failure(f"sign-off's facts list {extra} {mode} endpoints more than extraction times")
            for name in CLASSES:
                if everywhere[mode, name]:
                    rows.append([mode, name, len(everywhere[mode, name]), *spread(everywhere[mode, name])])
        out.append("Extracted minus sign-off on every endpoint, from sign-off's timing facts (ps).")
        out.append(table(["Mode", "Class", "Endpoints", "Median", "P90", "P99", "Min", "Max"], rows))
        out.append("")

    # route stage threshold
    # The estimate's error in the short direction: the 99th percentile over both modes, to 0.5 ps.
    threshold = {}
    for name in CLASSES:
        shorts = [percentile([-value for value in compared[mode, name]], 99) for mode in MODES if compared[mode, name]]
        if shorts:
            threshold[name] = half_nearest(max(shorts))
    repaired = [name for name in ROUTE_CLASSES if name in threshold]
    if not repaired:
        raise Failure("no class of the route stage's repair has an estimate to compare")
    single = max(threshold[name] for name in repaired)

    # ECO margin
    # The most that extraction reads optimistic against sign-off, rounded up to 0.5 ps.
    listed_worst = max(value for values in listed.values() for value in values)
    listed_count = sum(len(values) for values in listed.values())
    eco_listed = max(0.0, half_up(listed_worst))
    near = []
    worst_all = None
    if facts:
        worst_all = max(value for values in everywhere.values() for value in values)
        for key, record in extracted.items():
            if record["slack"] < NEAR_SLACK:
                near.append(record["slack"] - all_endpoints[key[0]][key[1]])
        if not near:
            raise Failure(f"no endpoint under {NEAR_SLACK:.0f} ps on extraction")
    eco = max(0.0, half_up(max(near))) if facts else eco_listed

    rows = []
    for mode in MODES:
        for name in CLASSES:
            keys = [key for key in classes if key[0] == mode and classes[key] == name]
            if not keys:
                continue
            estimates = [estimate[key]["slack"] for key in keys if key in estimate]
            route_today = sum(1 for value in estimates if value < ROUTE_MARGIN) if name in ROUTE_CLASSES else "-"
            route_new = (sum(1 for value in estimates if value < -threshold[name])
                         if name in ROUTE_CLASSES and name in threshold else "-")
            eco_today = sum(1 for key in keys if extracted[key]["slack"] < ECO_MARGIN)
            eco_new = sum(1 for key in keys if extracted[key]["slack"] < eco)
            rows.append([mode, name, show(threshold.get(name)), show(min(estimates, default=None)), route_today,
                         route_new, show(min(extracted[key]["slack"] for key in keys)), eco_today, eco_new])
    out.append("Threshold of the route stage by class, and endpoints that each stage would repair (ps). Route stage:")
    out.append(f"on the estimate, today under {ROUTE_MARGIN:.0f} ps and at the threshold under minus it. ECO stage: on "
               f"extraction, today under {ECO_MARGIN:.0f} ps and under the margin of {eco:.1f} ps.")
    out.append(table(["Mode", "Class", "Threshold", "Worst estimate", "Route today", "Route at threshold",
                      "Worst extracted", "ECO today", "ECO at margin"], rows))
    out.append("")
    out.append(f"route stage threshold: {single:.1f} ps, the largest 99th percentile of the estimate reading short "
               f"over the classes it repairs ({', '.join(f'{name} {threshold[name]:.1f}' for name in repaired)})")
    out.append(f"ECO margin on the listed paths: {eco_listed:.1f} ps, from {listed_count} paths, extraction at most "
               f"{listed_worst:+.1f} ps against sign-off" + ("; too few to judge" if listed_count < FEW_PATHS else ""))
    if facts:
        out.append(f"ECO margin on every endpoint: {max(0.0, half_up(worst_all)):.1f} ps, extraction at most "
                   f"{worst_all:+.1f} ps against sign-off")
        out.append(f"ECO margin on the {len(near)} endpoints under {NEAR_SLACK:.0f} ps on extraction: {eco:.1f} ps, "
                   f"extraction at most {max(near):+.1f} ps against sign-off")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Hold slack of the route stage's estimate, the ECO stage's "
                                     "extraction and sign-off, by endpoint class.")
    parser.add_argument("folder", help="folder of the session files")
    parser.add_argument("--signoff", required=True, help="sign-off timing folder, with MODE/FF/hold.rpt")
    parser.add_argument("--facts", action="store_true", help="also compare every endpoint with sign-off's facts")
    arguments = parser.parse_args()
    try:
        text = analyse(arguments.folder, arguments.signoff, arguments.facts)
    except Failure as failure:
        print(f"hold correlation: {failure}")
        return 1
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
