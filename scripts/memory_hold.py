import argparse
import sys


class Failure(Exception):
    pass


# hold and setup slacks of memory input pins, in ps, from one session's timing facts
def read_memory_slacks(path, side):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"no sign-off facts {path}: {error.strerror}")
    macro_pins = set()
    slacks = {}
    for line_number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "macro_pin":
            if len(fields) != 2:
                raise Failure(f"{path}:{line_number}: unparsed macro pin line")
            macro_pins.add(fields[1])
        elif fields[:2] == ["slack", side]:
            if len(fields) != 7:
                raise Failure(f"{path}:{line_number}: unparsed slack line")
            try:
                slacks[fields[5]] = float(fields[4]) * 1000.0
            except ValueError:
                raise Failure(f"{path}:{line_number}: slack {fields[4]} is no number")
    if not macro_pins:
        raise Failure(f"{path} lists no memory pin")
    memory_slacks = {pin: slack for pin, slack in slacks.items() if pin in macro_pins}
    if not memory_slacks:
        raise Failure(f"{path} lists no {side} slack at a memory pin")
    return memory_slacks


# memory and pin kind of a pin name, such as u_rsrp.u_bank_3.u_macro and wd_in
def split_pin(pin):
    memory, _, port = pin.rpartition("/")
    return memory, port.split("[")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="sign-off's timing folder, with MODE/CORNER/sta.tsv")
    parser.add_argument("--margin", type=float, required=True, help="hold margin in ps that the repair works to")
    args = parser.parse_args()
    try:
        rows = []
        for mode in ("func", "shift"):
            for corner, side in (("FF", "min"), ("SS", "max")):
                slacks = read_memory_slacks(f"{args.timing}/{mode}/{corner}/sta.tsv", side)
                kind = "hold" if side == "min" else "setup"
                by_kind = {}
                for pin, slack in slacks.items():
                    port = split_pin(pin)[1]
                    by_kind.setdefault(port, []).append(slack)
                for port in sorted(by_kind):
                    values = by_kind[port]
                    rows.append((mode, corner, kind, port, len(values), min(values),
                                 sum(1 for value in values if value < args.margin)))
        print("memory input slacks at sign-off, worst by pin kind")
        print(f"{'mode':6} {'corner':6} {'check':6} {'pin':12} {'pins':>5} {'worst':>9} {'under margin':>13}")
        for mode, corner, kind, port, count, worst, under in rows:
            print(f"{mode:6} {corner:6} {kind:6} {port:12} {count:5d} {worst:7.1f} ps {under:13d}")
        hold = [row for row in rows if row[2] == "hold"]
        worst = min(hold, key=lambda row: row[5])
        print(f"memory hold: worst {worst[5]:.1f} ps at {worst[3]} in {worst[0]}, "
              f"{sum(row[6] for row in hold)} pin checks under {args.margin:.1f} ps")
        return 0
    except Failure as error:
        print(f"memory_hold: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
