#!/usr/bin/env python3
import importlib.util
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_floorplan.py"

spec = importlib.util.spec_from_file_location("check_floorplan", CHECK)
check_floorplan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(check_floorplan)


def run(def_file, options):
    result = subprocess.run([sys.executable, str(CHECK), str(def_file), *options], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def escaped(name):
    return re.escape(name.replace("[", "\\[").replace("]", "\\]"))


def move_pin(text, design, name):
    """Put an east port on the west edge."""
    xl, yl, xh, yh = design["die"]
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    pattern = rf"(^\s*- {re.escape(name)} \+ NET .*?\+ (?:PLACED|FIXED) \( )\S+ \S+( \))"
    spoiled, count = re.subn(pattern, rf"\g<1>{int(xl * units)} {int((yl + yh) / 2 * units)}\g<2>", text, count=1, flags=re.S | re.M)
    return spoiled if count else None


def cell_into_keepout(text, design, masters, settings):
    """Move one standard cell onto the left edge of a macro's keep-out."""
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    components = design["components"]
    macro = next(name for name, entry in sorted(components.items()) if masters[entry["master"]]["class"] == "BLOCK")
    cell = next(name for name, entry in sorted(components.items())
                if masters.get(entry["master"], {}).get("class") == "CORE" and entry["place"] and not entry["master"].startswith("TAP"))
    halo_x = float(check_floorplan.halo_of(settings)[0])
    x, y = components[macro]["place"]
    pattern = rf"(^\s*- {escaped(cell)} \S+ .*?\+ (?:PLACED|FIXED) \( )\S+ \S+( \))"
    target = f"{int((x - halo_x / 2) * units)} {int((y + 1) * units)}"
    spoiled, count = re.subn(pattern, rf"\g<1>{target}\g<2>", text, count=1, flags=re.S | re.M)
    return spoiled if count else None


def turn_macro(text, design, masters):
    """Mirror one macro against the orientation that the flow gives it."""
    macro, entry = next((name, entry) for name, entry in sorted(design["components"].items())
                        if masters[entry["master"]]["class"] == "BLOCK")
    other = "S" if entry["orient"] != "S" else "N"
    pattern = rf"(^\s*- {escaped(macro)} \S+ .*?\+ (?:PLACED|FIXED) \( \S+ \S+ \) )\S+"
    spoiled, count = re.subn(pattern, rf"\g<1>{other}", text, count=1, flags=re.S | re.M)
    return spoiled if count else None


def shift_macro(text, design, masters):
    """Move one macro by one site in x, as a layout that it must match would have it."""
    macro = next(name for name, entry in sorted(design["components"].items())
                 if masters[entry["master"]]["class"] == "BLOCK")
    pattern = rf"(^\s*- {escaped(macro)} \S+ .*?\+ (?:PLACED|FIXED) \( )(\S+)( \S+ \) )"
    spoiled, count = re.subn(pattern, lambda match: f"{match.group(1)}{int(match.group(2)) + 54}{match.group(3)}",
                             text, count=1, flags=re.S | re.M)
    return spoiled if count else None


def cut_chain(text, design):
    """Disconnect the scan input of one scan flop."""
    flop = next(name for name, entry in sorted(design["components"].items()) if check_floorplan.SCAN_FLOP.match(entry["master"]))
    spoiled, count = re.subn(rf"\( {escaped(flop)} SI \)", "", text, count=1)
    return spoiled if count else None


def net_statement(text, net):
    """The span of one net's statement in the NETS section."""
    nets = re.search(r"^\s*NETS\s+\d+\s*;", text, re.M)
    match = re.compile(rf"^\s*- {escaped(net)}\s.*?;\n", re.S | re.M).search(text, nets.end()) if nets else None
    return match.span() if match else None


def drop_flop(text, design, clock):
    """Take one cluster's spare flop of a clock out, and join the chain around it."""
    flops = [name for name in sorted(design["components"]) if re.fullmatch(rf"spare_x\d+_y\d+_flop_{clock}", name)]
    if not flops:
        return None
    flop = flops[len(flops) // 2]
    net_of = {(instance, pin): net for net, connections in design["nets"].items() for instance, pin in connections}
    before, after = net_of.get((flop, "SI")), net_of.get((flop, "QN"))
    master = design["components"][flop]["master"]
    text, count = re.subn(rf"^\s*- {escaped(flop)} {re.escape(master)} .*?;\n", "", text, count=1, flags=re.S | re.M)
    if not count or before is None or after is None:
        return None
    text = re.sub(rf"\( {escaped(flop)} \w+ \)\s*", "", text)

    # The loads of the flop's output move to the net of its shift input.
    span = net_statement(text, after)
    if span is None:
        return None
    moved = " ".join(re.findall(r"\( \S+ \S+ \)", text[span[0]:span[1]]))
    text = text[:span[0]] + text[span[1]:]
    span = net_statement(text, before)
    if span is None:
        return None
    statement = text[span[0]:span[1]]
    joined = re.sub(r"(\)\s*)(\+|;)", lambda match: f"{match.group(1)}{moved} {match.group(2)}", statement, count=1)
    return text[:span[0]] + joined + text[span[1]:]


def untie_gate(text, design):
    """Take one input of a spare gate off its cluster's low tie."""
    gate = next((name for name in sorted(design["components"]) if re.fullmatch(r"spare_x\d+_y\d+_nand2x1_\d+", name)), None)
    if gate is None:
        return None
    spoiled, count = re.subn(rf"\( {escaped(gate)} A \)\s*", "", text, count=1)
    return spoiled if count else None


def main():
    if len(sys.argv) < 2:
        print("usage: test_check_floorplan.py PLACED.def CHECK_OPTIONS..")
        return 2
    def_file, options = Path(sys.argv[1]), sys.argv[2:]
    code, output = run(def_file, options)
    if code != 0:
        print(output)
        print("TEST FAIL: the check does not pass on the placed DEF, so its failures prove nothing")
        return 1

    arguments = check_floorplan.parse([str(def_file), *options])
    settings = check_floorplan.read_settings(arguments.settings)
    masters = check_floorplan.read_lef(arguments.lef or settings.get("LEF_FILES", "").split())
    text = def_file.read_text()
    design = check_floorplan.read_def(def_file)

    cases = [
        ("pin on the west edge", "pin_sides", move_pin(text, design, "ed_flag[0]")),
        ("cell in a keep-out", "halos", cell_into_keepout(text, design, masters, settings)),
        ("macro mirrored", "orientation", turn_macro(text, design, masters)),
        ("scan chain cut", "chained_flops", cut_chain(text, design)),
        ("spare cluster without its clk_div4 flop", "spare_mix", drop_flop(text, design, "clk_div4")),
        ("spare gate input off its tie", "spare_ties", untie_gate(text, design)),
    ]
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for title, check, spoiled in cases:
            if spoiled is None:
                print(f"FAIL {title}: the DEF could not be spoiled this way")
                failed += 1
                continue
            bad = Path(folder) / "bad.def"
            bad.write_text(spoiled)
            code, output = run(bad, options)
            caught = code != 0 and f"FAIL {check}:" in output and "Traceback" not in output
            print(f"{'pass' if caught else 'FAIL'} {title}: {'caught by ' + check if caught else 'not caught'}")
            if not caught:
                print(output)
                failed += 1

        # A layout whose macros must be kept: the same DEF passes, one with a macro moved does not.
        code, output = run(def_file, [*options, "--macros-of", str(def_file)])
        kept = code == 0 and "pass macro_places:" in output
        print(f"{'pass' if kept else 'FAIL'} macros of the same layout: {'kept' if kept else 'not kept'}")
        failed += 0 if kept else 1
        spoiled = shift_macro(text, design, masters)
        if spoiled is None:
            print("FAIL macro moved in the layout to keep: the DEF could not be spoiled this way")
            failed += 1
        else:
            reference = Path(folder) / "reference.def"
            reference.write_text(spoiled)
            code, output = run(def_file, [*options, "--macros-of", str(reference)])
            caught = code != 0 and "FAIL macro_places:" in output and "Traceback" not in output
            print(f"{'pass' if caught else 'FAIL'} macro moved in the layout to keep: "
                  f"{'caught by macro_places' if caught else 'not caught'}")
            failed += 0 if caught else 1
    print("TEST PASS" if not failed else "TEST FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
