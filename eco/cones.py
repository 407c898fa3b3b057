import argparse
import gzip
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")
PIN = re.compile(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)")
DIRECTION = re.compile(r"direction\s*:\s*(\w+)")


def read_directions(paths):
    outputs = defaultdict(set)
    cells = set()
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as file:
            for line in file:
                match = re.search(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells.add(cell)
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.search(r"\b(ff|latch|statetable)\s*\(", line):
                    sequential.add(cell)
                match = PIN.search(line)
                if match:
                    pin = match.group(1)
                    continue
                match = DIRECTION.search(line)
                if match and pin is not None and match.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs, cells, sequential


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    instances = {}
    ports = {}
    with open(path) as file:
        lines = file.read().split("\n")
    current = None
    for line in lines:
        stripped = line.strip()
        if current is None:
            match = re.match(r"^(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);$", stripped)
            if match:
                direction, _, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(int(low), int(high) + 1):
                        ports[f"{name}[{bit}]"] = direction
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                current = unescape(match.group(2))
                instances[current] = {"master": match.group(1), "pins": {}}
            continue
        if stripped == ");":
            current = None
            continue
        match = CONNECTION.match(line)
        if not match:
            raise SystemExit(f"error: unparsed netlist line in {current}: {line}")
        net = match.group(2).strip()
        if net == "":
            continue
        instances[current]["pins"][match.group(1)] = unescape(net)
    return instances, ports


def read_components(path):
    names = set()
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[1].replace("\\", ""))
    if not names:
        raise SystemExit(f"error: no components in {path}")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched copy")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the frozen layout, whose registers the cones read")
    parser.add_argument("--changed", required=True, help="file of changed register patterns")
    parser.add_argument("--units", nargs="+", required=True, help="unit prefixes whose registers are compared")
    parser.add_argument("--output", required=True, help="Tcl file of the edits")
    arguments = parser.parse_args()

    outputs, known_cells, sequential = read_directions(arguments.liberty)
    placed = read_components(arguments.layout)
    old, _ = read_netlist(arguments.old)
    new, new_ports = read_netlist(arguments.new)
    for name, cell in new.items():
        if cell["master"] not in known_cells:
            raise SystemExit(f"error: no Liberty cell for {cell['master']} ({name})")

    # drivers and kinds
    def drivers(netlist):
        table = {}
        for name, cell in netlist.items():
            for pin, net in cell["pins"].items():
                if pin in outputs[cell["master"]]:
                    table[net] = (name, pin)
        return table

    def is_register(cell):
        return cell["master"] in sequential and not cell["master"].startswith("ICG")

    def is_boundary(cell):
        return cell["master"] in sequential or cell["master"].startswith(("fake", "TIE"))

    new_drivers = drivers(new)
    old_drivers = drivers(old)

    def data_pins(cell):
        return [pin for pin in cell["pins"] if pin not in outputs[cell["master"]] and pin != "CLK"]

    # register support
    def support(netlist, table, register, memo):
        result = set()
        stack = [netlist[register]["pins"][pin] for pin in data_pins(netlist[register])]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in memo:
                result |= memo[net]
                continue
            if net not in table:
                result.add(("port", net))
                continue
            name, pin = table[net]
            cell = netlist[name]
            if cell["master"].startswith("TIE"):
                result.add(("constant", cell["master"]))
                continue
            if is_boundary(cell):
                result.add(("cell", name, pin))
                continue
            stack.extend(cell["pins"][input_pin] for input_pin in data_pins(cell))
        return result

    patterns = [line.split("#")[0].strip() for line in open(arguments.changed)]
    patterns = [pattern for pattern in patterns if pattern]
    expressions = [re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in patterns]
    registers = [name for name, cell in new.items() if is_register(cell)]
    added = [name for name in registers if name not in old]
    changed = [name for name in registers if name in old and any(e.match(name) for e in expressions)]
    for pattern, expression in zip(patterns, expressions):
        if not any(expression.match(name) for name in registers):
            raise SystemExit(f"error: changed register pattern {pattern} matches no register")

    # Registers of the patched units whose support moved must all be listed, or the copy would miss them.
    unlisted = []
    for name in registers:
        if name in added or name in changed or not name.startswith(tuple(arguments.units)):
            continue
        if not is_register(old[name]):
            raise SystemExit(f"error: {name} is no register in the frozen netlist")
        if support(new, new_drivers, name, {}) != support(old, old_drivers, name, {}):
            unlisted.append(name)
    if unlisted:
        raise SystemExit("error: registers with a changed support are not listed: " + " ".join(unlisted[:20]))

    # fan-in cones
    cone = []
    in_cone = set()
    boundary = {}
    stack = []
    for name in added + changed:
        stack.extend(new[name]["pins"][pin] for pin in data_pins(new[name]))
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in new_drivers:
            if new_ports.get(net) != "input":
                raise SystemExit(f"error: net {net} has no driver and is no input port")
            boundary[net] = ("port", net)
            continue
        name, pin = new_drivers[net]
        cell = new[name]
        if cell["master"] in sequential or cell["master"].startswith("fake"):
            if cell["master"] in sequential and not is_register(cell):
                raise SystemExit(f"error: cone reaches clock gate {name}")
            boundary[net] = ("pin", name, pin)
            continue
        if name not in in_cone:
            in_cone.add(name)
            cone.append(name)
        stack.extend(cell["pins"][input_pin] for input_pin in data_pins(cell))

    # Every register and memory that a cone reads must stand in the frozen layout under its own name.
    missing = sorted({value[1] for value in boundary.values() if value[0] == "pin" and value[1] not in placed
                      and value[1] not in added})
    if missing:
        raise SystemExit("error: cone sources missing from the frozen layout: " + " ".join(missing[:20]))

    # Tcl edits
    # The layout keeps the brackets of a synthesized register's name escaped, as its netlist reader stored
    # them, so the edits name every instance that way. Ports keep their bus bits.
    def stored(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    def net_reference(net):
        if net not in boundary:
            return ["new", net]
        kind, *rest = boundary[net]
        if kind == "pin":
            return ["pin", stored(rest[0]), rest[1]]
        return [kind] + rest

    with open(arguments.output, "w") as file:
        file.write("# written by eco/cones.py from the frozen and the patched synthesized netlists\n")
        file.write("set eco_added_registers {\n")
        for name in added:
            cell = new[name]
            clock = cell["pins"]["CLK"]
            clock_driver = new_drivers.get(clock, ("", ""))[0]
            reads_port = int(any(kind == "port" for kind, *_ in support(new, new_drivers, name, {})))
            file.write(f"  {{{{{stored(name)}}} {cell['master']} {{{stored(clock_driver)}}} {reads_port}}}\n")
        file.write("}\n")
        file.write("set eco_changed_registers {\n")
        for name in changed:
            file.write(f"  {{{stored(name)}}}\n")
        file.write("}\n")
        file.write("set eco_cells {\n")
        for name in cone:
            file.write(f"  {{{{{name}}} {new[name]['master']}}}\n")
        file.write("}\n")
        file.write("set eco_connections {\n")
        for name in cone + added + changed:
            cell = new[name]
            for pin, net in sorted(cell["pins"].items()):
                if pin == "CLK" and name in added + changed:
                    continue
                if name in changed and pin != "D":
                    continue
                reference = net_reference(net)
                written = stored(name) if name in added or name in changed else name
                file.write(f"  {{{{{written}}} {pin} {{{' '.join('{' + part + '}' for part in reference)}}}}}\n")
        file.write("}\n")

    print(f"cones: {len(added)} added registers, {len(changed)} changed registers, {len(cone)} gates copied, "
          f"{len(boundary)} boundary nets")
    for kind in ("port", "pin"):
        print(f"cones: {sum(1 for value in boundary.values() if value[0] == kind)} boundary nets of kind {kind}")


if __name__ == "__main__":
    sys.exit(main())
