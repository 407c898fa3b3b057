"""Write or check a grade's design description: design.json with the clk_ref period of the grade.

The period is the CLOCK_PERIOD of the grade's functional mode, in ps, and the description gives it in ns.
With --check the file on disk must equal what would be written.
"""
import argparse
import json
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("configuration", help="the grade's sign-off configuration")
parser.add_argument("output", help="the grade's design description")
parser.add_argument("--base", default="design.json")
parser.add_argument("--check", action="store_true")
arguments = parser.parse_args()

period = subprocess.run([sys.executable, "scripts/grade_period.py", arguments.configuration],
                        capture_output=True, text=True)
if period.returncode:
    sys.exit(period.stderr.strip() or "grade_design: no period")
period_ns = round(float(period.stdout) / 1000.0, 6)

with open(arguments.base) as file:
    design = json.load(file)
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_ref"]
if len(clocks) != 1 or design["clocks"][0] is not clocks[0]:
    sys.exit("grade_design: clk_ref must be the first clock of the base description")
clocks[0]["period_ns"] = period_ns
clocks[0]["target_ns"] = period_ns
text = json.dumps(design, indent=2) + "\n"

if arguments.check:
    try:
        with open(arguments.output) as file:
            present = file.read()
    except OSError as error:
        sys.exit(f"grade_design: {error}")
    if present != text:
        sys.exit(f"grade_design: {arguments.output} differs from {arguments.base} at {period_ns} ns")
    print(f"grade design: {arguments.output} equals {arguments.base} with clk_ref at {period_ns} ns")
else:
    with open(arguments.output, "w") as file:
        file.write(text)
    print(f"grade design: wrote {arguments.output} with clk_ref at {period_ns} ns")
