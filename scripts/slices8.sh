#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

work="${SLICES8_WORK:-build/slices8}"
runs=(slices8_viterbi slices8_noiseless slices8_fft slices8_rs)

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

# The sign-off testbench, unchanged, below a top that sets the design's SLICES to 8.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -Irtl -s slices8_tb -o "$work/slices8.vvp" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$work/sram_model.v" "${design[@]}" tb/salida_vdsp_tb.sv \
  tests/slices8_tb.sv > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "iverilog could not compile the bench"; }

# RUNS
failed=0
for run in "${runs[@]}"; do
  log="$work/$run.log"
  start=$SECONDS
  status=0
  timeout 900 vvp -n "$work/slices8.vvp" "+test=$run" > "$log" 2>&1 || status=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  if [ "$status" -ne 0 ]; then
    echo "SLICES8 $run: vvp ended with status $status (124 is the time-out), see $log"
    failed=1
  elif [ "$verdict" != "BENCH PASS" ] || grep -Eq '^(BENCH FAIL|ERROR)' "$log"; then
    echo "SLICES8 $run: $(grep -E '^BENCH FAIL' "$log" | head -1 || echo "no BENCH PASS"), see $log"
    failed=1
  else
    echo "SLICES8 $run: BENCH PASS ($((SECONDS - start)) s)"
  fi
done
[ "$failed" -eq 0 ] || fail "a run failed"
echo "SLICES8 PASS"
