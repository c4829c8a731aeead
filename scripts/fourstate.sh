#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

work="${FOURSTATE_WORK:-build/fourstate}"
netlist="${1:-}"                 # a gate netlist in place of the RTL

fail() {
  echo "FOURSTATE FAIL: $*"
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
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "missing netlist: $netlist"
fi

mkdir -p "$work"
rm -f "$work/fourstate.vvp" "$work/compile.log" "$work/run.log"

# SRAM MODEL
python3 scripts/icarus_sram_model.py "$sram" "$work/sram_model.v" FOURSTATE

# SOURCES
if [ -n "$netlist" ]; then
  design=("$netlist")
else
  mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  [ "${#design[@]}" -gt 0 ] || fail "design.json lists no files"
fi

# COMPILE AND RUN
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -Irtl -s fourstate_tb -o "$work/fourstate.vvp" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$work/sram_model.v" "${design[@]}" tests/fourstate_tb.sv \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "iverilog could not compile the design"; }

status=0
timeout 900 vvp -n "$work/fourstate.vvp" > "$work/run.log" 2>&1 || status=$?
grep -E "^(FOURSTATE|fourstate)" "$work/run.log" || true
[ "$status" -eq 0 ] || fail "vvp ended with status $status (124 is the time-out), see $work/run.log"
grep -q "^FOURSTATE FAIL" "$work/run.log" && exit 1
grep -q "^FOURSTATE PASS$" "$work/run.log" || fail "the run ended without FOURSTATE PASS, see $work/run.log"
