#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

work="${SCAN_SHIFT_WORK:-build/scan_shift}"
flow_variant="${FLOW_VARIANT:-base}"
design="${1:-build/flow/results/sky130hd/salida_vdsp/$flow_variant/3_place.odb}"   # netlist (.v) or database (.odb)
report="${2-build/flow/reports/sky130hd/salida_vdsp/$flow_variant/3_scan_chains.txt}"   # empty: lengths from the netlist

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

# TOOLS AND KIT FILES
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || fail "missing tool: $tool"
done
cells="${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
sram="${PDK_ROOT:-}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" "$design"; do
  [ -f "$file" ] || fail "missing file: $file"
done
[ -z "$report" ] || [ -f "$report" ] || fail "missing chain report: $report"

mkdir -p "$work"
rm -f "$work"/{placed.odb,placed.v,chain_report.txt,plusargs.txt,scan_shift.vvp,compile.log,run.log}

# NETLIST
# The flow may be writing its results while this runs, so the database and report are copied first.
if [[ "$design" == *.odb ]]; then
  command -v openroad >/dev/null || fail "missing tool: openroad"
  cp "$design" "$work/placed.odb"
  printf 'read_db %s\nwrite_verilog %s\n' "$work/placed.odb" "$work/placed.v" > "$work/write_netlist.tcl"
  openroad -no_init -no_splash -threads 1 -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || { tail -5 "$work/write_netlist.log"; fail "openroad could not write a netlist from $design"; }
  netlist="$work/placed.v"
else
  netlist="$design"
fi
if [ -n "$report" ]; then
  cp "$report" "$work/chain_report.txt"
  report_args=(--report "$work/chain_report.txt")
else
  report_args=()
fi

# CHAIN LENGTHS
trace_status=0
python3 scripts/scan_trace.py "$netlist" "${report_args[@]}" --plusargs "$work/plusargs.txt" || trace_status=$?
[ -f "$work/plusargs.txt" ] || fail "no chain lengths for the simulation"

# SRAM MODEL
python3 scripts/icarus_sram_model.py "$sram" "$work/sram_model.v" SCAN

# COMPILE AND RUN
start=$SECONDS
# A 10 ps clock-to-output on flops and latches, because with zero delay the buffers of a
# clock tree let registers on later branches take the data of the same edge.
iverilog -g2012 -DFUNCTIONAL '-DUNIT_DELAY=#0.01' -s scan_shift_tb -o "$work/scan_shift.vvp" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$work/sram_model.v" "$netlist" tests/scan_shift_tb.sv \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "iverilog could not compile $netlist"; }
compiled=$SECONDS

status=0
mapfile -t plusargs < <(tr ' ' '\n' < "$work/plusargs.txt" | grep .)
timeout 1200 vvp -n "$work/scan_shift.vvp" "${plusargs[@]}" > "$work/run.log" 2>&1 || status=$?
echo "scan_shift compile $((compiled - start)) s, simulation $((SECONDS - compiled)) s"
grep -E "^SCAN" "$work/run.log" | grep -v "^SCAN PASS$" || true
[ "$status" -eq 0 ] || fail "vvp ended with status $status (124 is the time-out), see $work/run.log"
grep -q "^SCAN FAIL" "$work/run.log" && exit 1
grep -q "^SCAN PASS$" "$work/run.log" || fail "the run ended without SCAN PASS, see $work/run.log"
[ "$trace_status" -eq 0 ] || fail "the traced chains differ from the chain report"
echo "SCAN PASS"
