#!/bin/sh
set -eu

cd "$(dirname "$0")/.."
build=build/bench
period=$(python3 scripts/grade_period.py "signoff/${GRADE:-dme}.toml" | awk '{ print $1 / 1000 }')
use_poppy=0
if [ "${1:-}" = "--poppy" ]; then
  use_poppy=1
  shift
fi
mkdir -p "$build/logs"

# run list
if [ "$#" -gt 0 ]; then
  for entry in "$@"; do
    printf '%s\n' "$entry"
  done > "$build/runs.txt"
else
  python3 -c 'import json; [print(entry) for entry in json.load(open("design.json"))["bench"]["plusargs"]]' \
    > "$build/runs.txt"
fi

# kit cells that the RTL instantiates, renamed from the regular-threshold models
cells=""
stdcell="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
if grep -q '_ASAP7_75t_' rtl/*.sv; then
  mkdir -p "$build/cells"
  for group in AO INVBUF OA SEQ SIMPLE; do
    source_file=$(ls "$stdcell"/asap7sc7p5t_${group}_RVT_*.v | head -n 1)
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$source_file" > "$build/cells/$group.v"
    cells="$cells -v $build/cells/$group.v"
  done
fi

# model against hand calculations
verilator --binary -j 4 -Wno-fatal -Wno-WIDTH -Mdir "$build/model" --top-module dme_model_test \
  model/dme_model.sv model/dme_model_test.sv > "$build/logs/model.log" 2>&1 || {
  echo "model test build failed, see $build/logs/model.log"
  exit 1
}
if "$build/model/Vdme_model_test" | grep -q '^MODEL PASS'; then
  echo "pass   model"
else
  "$build/model/Vdme_model_test" | grep ERROR
  echo "FAIL   model"
  exit 1
fi

# build
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  -Mdir "$build/verilator" --top-module dme_tb -f tb/dme_tb.f $cells > "$build/logs/build.log" 2>&1 || {
  grep -m 5 '%Error' "$build/logs/build.log"
  echo "bench build failed, see $build/logs/build.log"
  exit 1
}

# runs
failed=0
total=0
index=0
while IFS= read -r entry; do
  index=$((index + 1))
  log="$build/logs/run_$index.log"
  start=$(date +%s.%N)
  timeout 120 "$build/verilator/Vdme_tb" $entry +period_ns=$period > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    result=pass
  else
    result=FAIL
    failed=1
  fi
  printf '%-6s %6.2f s  %s\n' "$result" "$seconds" "$entry"
  grep -e '^FIGURE' -e 'ERROR' -e '%Error' "$log" | head -n 8 | sed 's/^/         /'
done < "$build/runs.txt"
printf 'total  %6.2f s\n' "$total"
if [ "$(echo "$total > 40" | bc)" = 1 ]; then
  echo "runs take over 40 s together"
  failed=1
fi

# the same runs in the four-state simulator
if [ "$use_poppy" = 1 ]; then
  index=0
  while IFS= read -r entry; do
    index=$((index + 1))
    log="$build/logs/poppy_$index.log"
    start_state=""
    case "$entry" in
      *rand+reset*) start_state="--two-state=random:$index --two-state-module dut" ;;
    esac
      timeout 1800 poppy sim -f tb/dme_tb.f $cells --top dme_tb $start_state $entry +period_ns=$period \
      > "$log" 2>&1 || true
    if grep -q '^BENCH PASS' "$log" && ! grep -q -e 'BENCH FAIL' -e 'rror' "$log"; then
      result=pass
    else
      result=FAIL
      failed=1
    fi
    printf 'poppy %-6s %s\n' "$result" "$entry"
  done < "$build/runs.txt"
fi

exit "$failed"
