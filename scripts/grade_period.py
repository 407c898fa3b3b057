"""Print a level's clk_ref period in ps, the CLOCK_PERIOD of its functional mode."""
import sys
import tomllib

if len(sys.argv) != 2:
    sys.exit("usage: grade_period.py signoff/LEVEL.toml")
with open(sys.argv[1], "rb") as file:
    configuration = tomllib.load(file)
modes = [mode for mode in configuration.get("mode", []) if mode.get("name") == "func"]
if len(modes) != 1:
    sys.exit(f"grade_period: {sys.argv[1]} needs one mode named func")
period = modes[0].get("vars", {}).get("CLOCK_PERIOD")
try:
    value = float(period)
except (TypeError, ValueError):
    sys.exit(f"grade_period: the func mode of {sys.argv[1]} has no numeric CLOCK_PERIOD")
if not 100 <= value <= 10000:
    sys.exit(f"grade_period: CLOCK_PERIOD {period} ps is out of range")
print(period)
