import argparse
import collections
import re
import sys

from netlist import Netlist, base_name, evaluate, read_liberty


class Design:
    def __init__(self, netlist, cells, constants):
        self.netlist = netlist
        self.cells = cells
        self.sinks = collections.defaultdict(list)
        self.drivers = {}
        self.values = {}
        for instance in netlist.instances:
            cell = self.cell(instance)
            if cell is None:
                continue
            for pin in cell.inputs:
                for net in instance.pins.get(pin, []):
                    self.sinks[net].append((instance, pin))
            for pin in cell.outputs:
                net = self.net(instance, pin)
                if net is not None:
                    self.drivers[net] = instance
        for net, value in constants.items():
            self.values[net] = value
        self.propagate()

    def cell(self, instance):
        return self.cells.get(base_name(instance.cell))

    def net(self, instance, pin):
        bits = instance.pins.get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def inputs(self, instance, cell):
        values = {}
        for pin in cell.inputs:
            net = self.net(instance, pin)
            if net is not None and net.startswith("constant:"):
                values[pin] = int(net[-1]) if net[-1] in "01" else None
            else:
                values[pin] = self.values.get(net)
        return values

    def propagate(self):
        """Constants of shift mode, from the scan controls and the tie cells through the logic."""
        waiting = collections.deque(
            instance for instance in self.netlist.instances if self.is_logic(instance))
        for net in self.values:
            waiting.extend(instance for instance, pin in self.sinks[net])
        while waiting:
            instance = waiting.popleft()
            cell = self.cell(instance)
            if not self.is_logic(instance):
                continue
            values = self.inputs(instance, cell)
            for pin, function in cell.outputs.items():
                net = self.net(instance, pin)
                if net is None or function is None or net in self.values:
                    continue
                value = evaluate(function, values)
                if value is not None:
                    self.values[net] = value
                    waiting.extend(sink for sink, pin in self.sinks[net])

    def is_logic(self, instance):
        cell = self.cell(instance)
        return cell is not None and cell.state is None and not cell.latch

    def follows(self, function, values, pin):
        """The inversion from pin to function with the other inputs as given, or None."""
        low = evaluate(function, {**values, pin: 0})
        high = evaluate(function, {**values, pin: 1})
        if low is None or high is None or low == high:
            return None
        return low

    def shift_input(self, instance):
        """The data pin that a flop takes in shift, and the inversion from it to the flop's output."""
        cell = self.cell(instance)
        values = self.inputs(instance, cell)
        found = []
        for pin in cell.inputs:
            if pin == cell.clock:
                continue
            inversion = self.follows(cell.next_state, values, pin)
            if inversion is not None:
                found.append((pin, inversion))
        if len(found) != 1:
            return None
        pin, inversion = found[0]
        output, function = next(iter(cell.outputs.items()))
        state, complement = cell.state
        if evaluate(function, {state: 0, complement: 1}) == 1:
            inversion ^= 1
        return pin, inversion, output

    def clock_root(self, instance, roots, gate_clock_pin):
        """The root gate that a flop's clock pin reaches, back through buffers, inverters and the clock
        gates below the roots, or None and where the trace stopped."""
        net = self.net(instance, self.cell(instance).clock)
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None and net in self.netlist.port_bits:
                return None, f"the port {net}"
            if driver is None:
                return None, f"net {net}, which no cell drives"
            if driver.name in roots:
                return driver.name, None
            cell = self.cell(driver)
            if cell.latch and gate_clock_pin in cell.inputs:
                net = self.net(driver, gate_clock_pin)
            elif self.is_logic(driver) and len(cell.inputs) == 1:
                net = self.net(driver, cell.inputs[0])
            else:
                return None, f"{driver.name} of {driver.cell}"
        return None, "an open clock pin" if net is None else f"a loop at {net}"

    def successors(self, net, shift_pins, scan_outputs):
        """The flops and scan outputs that a net reaches in shift, through logic that passes it."""
        found = []
        seen = {net}
        waiting = collections.deque([(net, 0)])
        while waiting:
            net, inversion = waiting.popleft()
            if net in scan_outputs:
                found.append(("port", scan_outputs[net], inversion))
            for instance, pin in self.sinks[net]:
                if shift_pins.get(instance.name) == pin:
                    found.append(("flop", instance, inversion))
                    continue
                if not self.is_logic(instance):
                    continue
                cell = self.cell(instance)
                values = self.inputs(instance, cell)
                for output, function in cell.outputs.items():
                    if function is None:
                        continue
                    step = self.follows(function, values, pin)
                    target = self.net(instance, output)
                    if step is not None and target is not None and target not in seen:
                        seen.add(target)
                        waiting.append((target, inversion ^ step))
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--high", nargs="+", default=[], help="ports held high in shift")
    parser.add_argument("--lengths", required=True, help="chain lengths and inversions for the bench")
    parser.add_argument("--listing", required=True, help="every chain's flops in shift order")
    parser.add_argument("--clock-roots", nargs="+", required=True, metavar="CLOCK=GATE",
                        help="the root clock gate of each clock tree")
    parser.add_argument("--gate-clock-pin", default="CLK", help="the clock input of a clock gate")
    parser.add_argument("--spare-flops", default=r"spare_x\d+_y\d+_flop_(\w+)",
                        help="names of spare flops, with their clock as the first group")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    cells = read_liberty(arguments.liberty)
    design = Design(netlist, cells, {port: 1 for port in arguments.high})
    errors = []
    roots = {}
    for entry in arguments.clock_roots:
        clock, _, gate = entry.partition("=")
        if not clock or not gate:
            parser.error(f"clock root {entry} is not CLOCK=GATE")
        roots[gate] = clock
    names = {instance.name for instance in netlist.instances}
    errors += [f"no root gate {gate} of {clock} in the netlist" for gate, clock in roots.items() if gate not in names]

    # flops and their shift inputs
    flops = [instance for instance in netlist.instances
             if design.cell(instance) is not None and design.cell(instance).state is not None]
    shift_pins = {}
    flop_inversion = {}
    flop_output = {}
    for flop in flops:
        shift = design.shift_input(flop)
        if shift is None:
            errors.append(f"flop {flop.name} has no single data pin that it takes in shift")
            continue
        pin, inversion, output = shift
        shift_pins[flop.name] = pin
        flop_inversion[flop.name] = inversion
        flop_output[flop.name] = design.net(flop, output)
    scan_outputs = {f"{arguments.scan_out}[{index}]": index for index in range(arguments.chains)}
    for port in scan_outputs:
        if port not in netlist.port_bits:
            errors.append(f"no port {port}")

    # clock tree of every flop
    tree = {}
    for flop in flops:
        root, stop = design.clock_root(flop, roots, arguments.gate_clock_pin)
        if root is None:
            errors.append(f"the clock of {flop.name} reaches no root gate, it stops at {stop}")
        else:
            tree[flop.name] = roots[root]

    # trace every chain
    chained = {}
    results = []
    listing = []
    for index in range(arguments.chains):
        net = f"{arguments.scan_in}[{index}]"
        if net not in netlist.port_bits:
            errors.append(f"no port {net}")
            results.append((index, 0, 0, False))
            continue
        members = []
        inversion = 0
        complete = False
        while True:
            found = design.successors(net, shift_pins, scan_outputs)
            where = members[-1] if members else net
            if not found:
                errors.append(f"chain {index} is broken after {where}, flop {len(members)}")
                break
            if len(found) > 1:
                names = ", ".join(item[1].name if item[0] == "flop" else f"port {item[1]}" for item in found[:4])
                errors.append(f"chain {index} forks after {where} into {names}")
                break
            kind, target, step = found[0]
            inversion ^= step
            if kind == "port":
                if target != index:
                    errors.append(f"chain {index} ends at {arguments.scan_out}[{target}]")
                complete = target == index
                break
            if target.name in chained:
                errors.append(f"chain {index} reaches {target.name} again, already on chain {chained[target.name]}")
                break
            chained[target.name] = index
            members.append(target.name)
            inversion ^= flop_inversion[target.name]
            net = flop_output[target.name]
            if net is None:
                errors.append(f"chain {index} stops at {target.name}, whose output is open")
                break
        results.append((index, len(members), inversion, complete))
        listing.append((index, members))

    # flops on no chain
    loose = [flop.name for flop in flops if flop.name not in chained]
    if loose:
        errors.append(f"{len(loose)} flops on no chain, such as " + ", ".join(loose[:5]))

    # one tree a chain
    chain_trees = []
    for index, members in listing:
        counts = collections.Counter(tree.get(name, "no tree") for name in members)
        chain_trees.append("/".join(sorted(counts)) or "-")
        if len(counts) > 1:
            mix = ", ".join(f"{count} on {clock}" for clock, count in sorted(counts.items()))
            errors.append(f"chain {index} mixes clock trees: {mix}")

    # spare flops
    # A spare flop must reach the root gate of the clock in its name and sit on a chain of that tree.
    spare_pattern = re.compile(arguments.spare_flops)
    spares = {}
    unchained = []
    for flop in flops:
        match = spare_pattern.fullmatch(flop.name)
        if match is None:
            continue
        clock = match.group(1)
        spares.setdefault(clock, [])
        if clock not in roots.values():
            errors.append(f"spare flop {flop.name} is named for {clock}, which has no root gate")
        elif flop.name in tree and tree[flop.name] != clock:
            errors.append(f"spare flop {flop.name} is named for {clock} but reaches the root gate of {tree[flop.name]}")
        if flop.name not in chained:
            unchained.append(flop.name)
        else:
            spares[clock].append(flop.name)
    if unchained:
        errors.append(f"{len(unchained)} spare flops on no chain, such as " + ", ".join(unchained[:5]))

    # report
    print(f"netlist: {arguments.netlist}")
    print(f"{'chain':>5} {'flops':>6} {'inverting':>9}  {'tree':<9} {'first flop'}")
    for (index, length, inversion, complete), (_, members), clock in zip(results, listing, chain_trees):
        first = members[0] if members else "-"
        state = "" if complete else "  incomplete"
        print(f"{index:>5} {length:>6} {'yes' if inversion else 'no':>9}  {clock:<9} {first}{state}")
    lengths = [length for index, length, inversion, complete in results]
    print(f"flops: {len(flops)}, on chains: {len(chained)}, chain lengths {min(lengths)} to {max(lengths)}")
    counts = collections.Counter(tree.values())
    print("flops by clock tree: " + ", ".join(f"{clock} {counts[clock]}" for clock in roots.values()))
    print(f"spare flops in chains: {sum(len(members) for members in spares.values())}, "
          + ", ".join(f"{clock} {len(spares.get(clock, []))}" for clock in roots.values()))

    with open(arguments.lengths, "w") as handle:
        for index, length, inversion, complete in results:
            handle.write(f"{index} {length} {inversion}\n")
    with open(arguments.listing, "w") as handle:
        for index, members in listing:
            for position, name in enumerate(members):
                handle.write(f"{index} {position} {name}\n")

    for error in errors:
        print(f"error: {error}")
    if errors:
        print("scan chains: FAIL")
        return 1
    print("scan chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
