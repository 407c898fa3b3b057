import argparse
import re
import sys

from chains import Design
from netlist import Netlist, read_liberty

PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def reference(netlist, net):
    """A net as written in the netlist: a bus bit, a plain name or an escaped name."""
    bus = re.fullmatch(r"(.*)\[(\d+)\]", net)
    if bus and bus.group(1) in netlist.buses and PLAIN.fullmatch(bus.group(1)):
        return net
    if PLAIN.fullmatch(net):
        return net
    return "\\" + net + " "


def reconnect(text, netlist, instance, pin, net):
    name = reference(netlist, instance.name)
    header = re.search(re.escape(f"{instance.cell} {name}") + r"\s*\(", text)
    if header is None:
        sys.exit(f"cannot find {instance.name} in the netlist text")
    end = text.index(";", header.end())
    block = text[header.start():end]
    changed, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", block)
    if count != 1:
        sys.exit(f"{instance.name} has no pin {pin}")
    return text[:header.start()] + changed + text[end:]


def declare(text, net):
    """Adds a wire after the module's port list."""
    position = text.index(";", text.index("module")) + 1
    return text[:position] + f"\n wire {net};" + text[position:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", required=True, choices=["cut", "clock", "reset", "spare-clock"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--high", nargs="+", default=[], help="ports held high in shift")
    parser.add_argument("--clock-port", default="clk_ref", help="a clock that is stopped in shift")
    parser.add_argument("--output-port", default="msg_in_ready", help="a port driven by a flop with a reset")
    parser.add_argument("--spare-flops", default=r"spare_x\d+_y\d+_flop_(\w+)",
                        help="names of spare flops, with their clock as the first group")
    parser.add_argument("--spare-tree", default="clk_ref", help="the tree that a spare flop of another clock is moved to")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    design = Design(netlist, read_liberty(arguments.liberty), {port: 1 for port in arguments.high})
    with open(arguments.netlist) as handle:
        text = handle.read()
    flops = [instance for instance in netlist.instances
             if design.cell(instance) is not None and design.cell(instance).state is not None]
    flop_names = {flop.name for flop in flops}
    drivers = {}
    for instance in netlist.instances:
        cell = design.cell(instance)
        if cell is not None:
            for pin in cell.outputs:
                net = design.net(instance, pin)
                if net is not None:
                    drivers[net] = (instance, pin)

    # a flop in the middle of a chain
    linked = []
    for flop in flops:
        shift = design.shift_input(flop)
        if shift is None:
            continue
        driver = drivers.get(design.net(flop, shift[0]))
        if driver is not None and driver[0].name in flop_names:
            linked.append((flop, shift[0]))
    flop, shift_pin = linked[len(linked) // 3]

    if arguments.fault == "cut":
        text = declare(text, "scan_cut")
        text = reconnect(text, netlist, flop, shift_pin, "scan_cut")
        print(f"shift input {shift_pin} of {flop.name} cut from its chain")
    elif arguments.fault == "clock":
        clock = design.cell(flop).clock
        text = reconnect(text, netlist, flop, clock, arguments.clock_port)
        print(f"clock {clock} of {flop.name} moved to {arguments.clock_port}")
    elif arguments.fault == "spare-clock":
        # A spare flop of another clock takes the clock net of its cluster's flop on the chosen tree.
        pattern = re.compile(arguments.spare_flops)
        by_name = {instance.name: instance for instance in flops}
        spares = [pattern.fullmatch(name) for name in sorted(by_name)]
        spares = [match for match in spares if match is not None and match.group(1) != arguments.spare_tree]
        if not spares:
            sys.exit(f"no spare flop of a clock other than {arguments.spare_tree}")
        match = spares[len(spares) // 2]
        victim = by_name[match.group(0)]
        donor = by_name.get(match.string[:match.start(1)] + arguments.spare_tree + match.string[match.end(1):])
        if donor is None:
            sys.exit(f"{victim.name} has no neighbour on {arguments.spare_tree}")
        clock = design.cell(victim).clock
        net = design.net(donor, design.cell(donor).clock)
        text = reconnect(text, netlist, victim, clock, reference(netlist, net))
        print(f"clock {clock} of spare flop {victim.name} moved to {net}, the clock of {donor.name}")
    else:
        # Walk back from the port through buffers and inverters to the flop that drives it.
        net = arguments.output_port
        while net in drivers and drivers[net][0].name not in flop_names:
            instance, pin = drivers[net]
            inputs = design.cell(instance).inputs
            if len(inputs) != 1:
                sys.exit(f"{arguments.output_port} is driven through {instance.cell}, not by a flop")
            net = design.net(instance, inputs[0])
        if net not in drivers:
            sys.exit(f"no flop drives {arguments.output_port}")
        flop, output = drivers[net]
        # The flop takes its own output as data, so no reset ever reaches it.
        text = reconnect(text, netlist, flop, "D", reference(netlist, net))
        print(f"data input D of {flop.name}, which drives {arguments.output_port}, tied to its own {output}")

    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
