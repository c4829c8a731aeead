#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

work="${RESETS_LATE_COPY_WORK:-build/resets_late_copy}"
runs=(resets_late_copy resets)

fail() {
  echo "RESETS LATE COPY FAIL: $*"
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
for run in "${runs[@]}"; do
  for file in "tests/cases/$run.script.hex" "tests/cases/$run.expect.hex"; do
    [ -f "$file" ] || fail "missing case file: $file"
  done
done

mkdir -p "$work"
rm -f "$work"/*.vvp "$work"/*.log

python3 scripts/icarus_sram_model.py "$sram" "$work/sram_model.v" "RESETS LATE COPY"

# SOURCES
mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ "${#design[@]}" -gt 0 ] || fail "design.json lists no files"

# The sign-off testbench, unchanged, below a top that holds the core copy of fe_rst_n one edge late.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -Irtl -s resets_late_copy_tb -o "$work/resets_late_copy.vvp" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$work/sram_model.v" "${design[@]}" tb/salida_vdsp_tb.sv \
  tests/resets_late_copy_tb.sv > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "iverilog could not compile the bench"; }

# RUNS
failed=0
for run in "${runs[@]}"; do
  log="$work/$run.log"
  start=$SECONDS
  status=0
  timeout 600 vvp -n "$work/resets_late_copy.vvp" "+test=$run" > "$log" 2>&1 || status=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  if [ "$status" -ne 0 ]; then
    echo "RESETS LATE COPY $run: vvp ended with status $status (124 is the time-out), see $log"
    failed=1
  elif [ "$verdict" != "BENCH PASS" ] || grep -Eq '^(BENCH FAIL|ERROR)' "$log"; then
    echo "RESETS LATE COPY $run: $(grep -E '^BENCH FAIL' "$log" | head -1 || echo "no BENCH PASS"), see $log"
    failed=1
  else
    echo "RESETS LATE COPY $run: BENCH PASS ($(grep -c '^section' "$log") sections, $((SECONDS - start)) s)"
  fi
done
[ "$failed" -eq 0 ] || fail "a run failed"
echo "RESETS LATE COPY PASS"
