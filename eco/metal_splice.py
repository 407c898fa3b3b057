import argparse
import re
import sys

# The routed nets of the scratch session replace their entries in the edited DEF; every other line of
# that DEF stays as it is.
parser = argparse.ArgumentParser()
parser.add_argument("--edited", required=True)
parser.add_argument("--routed", required=True)
parser.add_argument("--changes", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

with open(arguments.changes) as file:
    rows = [line.rstrip("\n").split("\t") for line in file][1:]
changed = {row[0].replace("\\", "") for row in rows}

# net entries of the NETS section, by name
def net_entries(path):
    entries = {}
    order = []
    head, tail = [], []
    section = "head"
    current = None
    with open(path) as file:
        for line in file:
            if section == "head":
                head.append(line)
                if re.match(r"^NETS \d+ ;", line):
                    section = "nets"
                continue
            if section == "nets":
                if line.startswith("END NETS"):
                    section = "tail"
                    tail.append(line)
                    continue
                match = re.match(r"^\s+- (\S+)", line)
                if match:
                    current = match.group(1).replace("\\", "")
                    order.append(current)
                    entries[current] = []
                if current is None:
                    sys.exit(f"metal splice: {path}: a NETS line before the first net: {line.strip()}")
                entries[current].append(line)
                continue
            tail.append(line)
    if section != "tail":
        sys.exit(f"metal splice: {path} has no whole NETS section")
    return head, order, entries, tail


head, order, edited, tail = net_entries(arguments.edited)
_, _, routed, _ = net_entries(arguments.routed)

missing = sorted(name for name in changed if name not in edited or name not in routed)
if missing:
    sys.exit(f"metal splice: changed nets missing from a DEF: {', '.join(missing)}")
for name in sorted(changed):
    if not any("ROUTED" in line for line in routed[name]):
        sys.exit(f"metal splice: {name} has no wire in the routed DEF")

with open(arguments.output, "w") as output:
    output.writelines(head)
    for name in order:
        output.writelines(routed[name] if name in changed else edited[name])
    output.writelines(tail)
print(f"metal splice: {len(changed)} nets replaced, {len(order) - len(changed)} kept")
