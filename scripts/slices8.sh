#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

work="${SLICES8_WORK:-build/slices8}"
runs=(slices8_viterbi slices8_noiseless slices8_fft slices8_rs slices13_rate slices13_viterbi)

# The floor is 95% of the 10,667 butterflies per 1000 cycles of three ACS operations a step at 13 slices.
declare -A floor=([slices13_rate]=10133)

fail() {
  echo "SLICES8 FAIL: $*"
  exit 1
}

# TOOLS AND KIT FILES
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || fail "missing tool: $tool"
done
cells="${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
sram="${PDK_ROOT:-}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram"; do
  [ -f "$file" ] || fail "missing kit file: $file"
done

mkdir -p "$work"
rm -f "$work"/*.vvp "$work"/*.log

python3 scripts/icarus_sram_model.py "$sram" "$work/sram_model.v" SLICES8

# SOURCES
mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ "${#design[@]}" -gt 0 ] || fail "design.json lists no files"

# The sign-off testbench, unchanged, below a top that sets the design's SLICES to 8 or 13.
for build in slices8 slices13; do
  iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -Irtl -s "${build}_tb" -o "$work/$build.vvp" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$work/sram_model.v" "${design[@]}" tb/salida_vdsp_tb.sv \
    "tests/${build}_tb.sv" > "$work/compile_$build.log" 2>&1 \
    || { tail -20 "$work/compile_$build.log"; fail "iverilog could not compile the $build bench"; }
done

# RUNS
failed=0
for run in "${runs[@]}"; do
  log="$work/$run.log"
  start=$SECONDS
  status=0
  timeout 900 vvp -n "$work/${run%%_*}.vvp" "+test=$run" > "$log" 2>&1 || status=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  if [ "$status" -ne 0 ]; then
    echo "SLICES8 $run: vvp ended with status $status (124 is the time-out), see $log"
    failed=1
  elif [ "$verdict" != "BENCH PASS" ] || grep -Eq '^(BENCH FAIL|ERROR)' "$log"; then
    echo "SLICES8 $run: $(grep -E '^BENCH FAIL' "$log" | head -1 || echo "no BENCH PASS"), see $log"
    failed=1
  elif [ -n "${floor[$run]:-}" ]; then
    rate=$(awk '$1 == "FIGURE" && $2 == "acs_per_kcycle" { print $3 }' "$log")
    if ! [[ "$rate" =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
      echo "SLICES8 $run: no acs_per_kcycle figure in $log"
      failed=1
    elif awk -v rate="$rate" -v floor="${floor[$run]}" 'BEGIN { exit !(rate < floor) }'; then
      echo "SLICES8 $run: acs_per_kcycle $rate below the floor of ${floor[$run]}, see $log"
      failed=1
    else
      echo "SLICES8 $run: BENCH PASS, acs_per_kcycle $rate, floor ${floor[$run]} ($((SECONDS - start)) s)"
    fi
  else
    echo "SLICES8 $run: BENCH PASS ($((SECONDS - start)) s)"
  fi
done
[ "$failed" -eq 0 ] || fail "a run failed"
echo "SLICES8 PASS"
