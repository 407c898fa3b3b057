import re
import sys

# Two abstracts of one block are compared statement by statement. A pin or the obstruction is one
# statement with all its lines, and the order of the statements is not part of the view.
if len(sys.argv) != 3:
    sys.exit("usage: lef_compare.py BEFORE.lef AFTER.lef")


def statements(path):
    found = []
    current = None
    with open(path) as file:
        for line in file:
            text = line.rstrip()
            if current is None:
                match = re.match(r"^\s*(PIN\s+\S+|OBS)\s*$", text)
                if match:
                    name = match.group(1).split()
                    current = [text]
                    end = f"END {name[1]}" if name[0] == "PIN" else "END"
                    continue
                found.append(("line", text))
            else:
                current.append(text)
                if text.strip() == end and (name[0] == "PIN" or re.match(r"^\s{2}END\s*$", text)):
                    found.append((" ".join(name), "\n".join(current)))
                    current = None
    if current is not None:
        sys.exit(f"lef compare: {path} ends inside {' '.join(name)}")
    return found


before = statements(sys.argv[1])
after = statements(sys.argv[2])
blocks_before = sorted(entry for entry in before if entry[0] != "line")
blocks_after = sorted(entry for entry in after if entry[0] != "line")
lines_before = [entry[1] for entry in before if entry[0] == "line"]
lines_after = [entry[1] for entry in after if entry[0] == "line"]

faults = []
if lines_before != lines_after:
    faults.append("the lines outside pins and obstructions differ")
names_before = {name for name, _ in blocks_before}
names_after = {name for name, _ in blocks_after}
for name in sorted(names_before - names_after):
    faults.append(f"{name} is missing")
for name in sorted(names_after - names_before):
    faults.append(f"{name} is new")
text_before = dict(blocks_before)
for name, text in blocks_after:
    if name in text_before and text_before[name] != text:
        faults.append(f"{name} differs")
for fault in faults:
    print(f"fault: {fault}")
order = "in the same order" if [n for n, _ in before] == [n for n, _ in after] else "in another order"
pins = sum(1 for name in names_after if name.startswith("PIN"))
obstructions = sum(1 for name in names_after if name == "OBS")
if faults:
    print(f"lef compare: {len(faults)} faults")
    sys.exit(1)
print(f"lef compare: equal, {pins} pins and {obstructions} obstruction, {order}")
