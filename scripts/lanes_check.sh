#!/bin/bash
set -u
cd "$(dirname "$0")/.."

mended="assign room_for_pss = lane_next <= LANE_BITS'(LANE_COUNT - 3);"
faulty="assign room_for_pss = (lane_next + LANE_BITS'(3)) <= LANE_BITS'(LANE_COUNT);"

bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
  shift
fi
build=${1:-build/lanes}
mkdir -p "$build" || exit 1
allocator=rtl/dme_scheduler_allocator.sv

# faulty copy
# The room check goes back to the 3-bit sum that wraps at 6 and 7 lanes. A sed that matches nothing
# would test the mended allocator under the faulty name, so the script stops there.
if [ $bad = 1 ]; then
  allocator=$build/dme_scheduler_allocator_faulty.sv
  sed "s/$mended/$faulty/" rtl/dme_scheduler_allocator.sv > "$allocator" || exit 1
  if ! grep -qF "$faulty" "$allocator"; then
    echo "LANES ERROR: the mended room check is not in rtl/dme_scheduler_allocator.sv, so no faulty copy was made"
    exit 1
  fi
fi

# one build and run per lane count
# Each verdict is pass, fail (the bench ran and reported BENCH FAIL) or error (no build, or no verdict).
verdicts=""
for lanes in 6 7 8 9 10; do
  folder=$build/lanes$lanes
  rm -rf "$folder"
  mkdir -p "$folder"
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DLANES=$lanes \
       --Mdir "$folder/obj" --top-module allocator_tb -o allocator_tb \
       rtl/dme_pkg.sv "$allocator" tests/lanes/allocator_tb.sv > "$folder/build.log" 2>&1; then
    verdict=error
    detail="no build, see $folder/build.log"
  else
    # the allocator's own assertions are counted, and the run goes on to the bench's verdict
    "$folder/obj/allocator_tb" +verilator+error+limit+1000 > "$folder/run.log" 2>&1
    code=$?
    last=$(grep -v '^- ' "$folder/run.log" | tail -n 1)
    asserts=$(grep -c 'Assertion failed' "$folder/run.log")
    summary=$(grep '^NOTE LANE_COUNT' "$folder/run.log" | sed 's/^NOTE LANE_COUNT [0-9]*: //')
    if [ "$last" = "BENCH PASS" ] && [ $code = 0 ] && [ "$asserts" = 0 ]; then
      verdict=pass
      detail=$summary
    elif grep -q '^BENCH FAIL' "$folder/run.log"; then
      verdict=fail
      detail="$(grep -m 1 '^ERROR [0-9]* errors' "$folder/run.log" | sed 's/^ERROR //'), $asserts failed assertions, first: $(grep -m 1 '^ERROR LANE_COUNT' "$folder/run.log" | sed 's/^ERROR LANE_COUNT [0-9]*, //')"
    else
      verdict=error
      detail="no verdict, exit $code, see $folder/run.log"
    fi
  fi
  echo "LANE_COUNT $lanes: $verdict, $detail"
  verdicts="$verdicts $verdict"
done

# the mended allocator passes at every lane count, and the faulty one fails where its sum wraps
if [ $bad = 1 ]; then
  expected=" fail fail pass pass pass"
else
  expected=" pass pass pass pass pass"
fi
if [ "$verdicts" = "$expected" ]; then
  echo "LANES PASS:$verdicts"
  exit 0
fi
echo "LANES FAIL:$verdicts, expected$expected"
exit 1
