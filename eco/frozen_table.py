import re
import sys

# The frozen table of the ECO configuration, from the list of swept gates and the added registers.
removed_path, edits_path = sys.argv[1], sys.argv[2]
removed = [line.strip() for line in open(removed_path) if line.strip()]
added = re.findall(r"^\s*\{\{(\S+)\} \S+ \{\S+\} \d\}$", open(edits_path).read(), re.M)
if not added:
    raise SystemExit("error: no added registers in " + edits_path)
units = sorted({re.sub(r"\\?\[.*$|\$.*$", "*", name) for name in added})

print("# written by eco/frozen_table.py from the swept gates and the added registers of the ECO")
print("# The start is the release 1.1 DEF, since the sign-off command's reader refuses the router's newer")
print("# database schema. Fill is taken out and laid again around the new cells, but the check does not count")
print("# fill cells as start cells, so no pattern for them is listed.")
print("[frozen]")
print('start = "build/final/dme_top.def"')
print('keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]')
print('layers = ["M8", "V8", "M9"]')
print("except = [")
for name in units:
    print(f'  "{name}",')
for name in removed:
    print(f'  "{name}",')
print("]")
print('reason = "The patch sweeps the gates that only the old next state of its changed registers read, so they are '
      'removed by name. The added registers are new sinks of the clk_ref and clk_div2 trees, each on a leaf buffer of its own tree."')
