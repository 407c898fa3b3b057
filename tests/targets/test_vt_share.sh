#!/bin/sh
set -eu
cd "$(dirname "$0")/../.."
netlist=${1:?netlist}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# the netlist itself passes
python3 scripts/check_vt_share.py "$netlist"

# every LVT cell turned SLVT must fail
sed 's/_ASAP7_75t_L\b/_ASAP7_75t_SL/g' "$netlist" > "$work/all_slvt.v"
if python3 scripts/check_vt_share.py "$work/all_slvt.v"; then
  echo "TEST FAIL: an all-SLVT netlist passed"
  exit 1
fi

# an empty netlist must fail
: > "$work/empty.v"
if python3 scripts/check_vt_share.py "$work/empty.v"; then
  echo "TEST FAIL: an empty netlist passed"
  exit 1
fi
echo "TEST PASS"
