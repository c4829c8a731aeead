#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

work="${IDLE_POWER_WORK:-build/power}"
design="${1:-}"                  # netlist (.v) or database (.odb)
spef="${2:-}"                    # empty: placement parasitics from the database
limit=0.15
min_pin_share=0.95
core_period_ps=13333

fail() {
  echo "IDLE_POWER FAIL: $*"
  exit 1
}

# Failures of the measured design are collected, so that one run reports every figure.
problems=0
problem() {
  echo "IDLE_POWER FAIL: $*"
  problems=$((problems + 1))
}

[ -n "$design" ] || fail "usage: bash scripts/idle_power.sh NETLIST_OR_ODB [SPEF]"

# TOOLS AND KIT FILES
for tool in iverilog vvp openroad python3 timeout awk; do
  command -v "$tool" >/dev/null || fail "missing tool: $tool"
done
cells="${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
sram="${PDK_ROOT:-}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
cell_liberty="${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
sram_liberty=build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
sram_lef=build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
platform_lef="${FLOW_HOME:-}/platforms/sky130hd/lef"
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" "$cell_liberty" "$sram_liberty" \
            "${FLOW_HOME:-}/platforms/sky130hd/setRC.tcl" constraints/salida_vdsp_func.sdc design.json \
            tb/salida_vdsp_tb.sv tests/power_window_tb.sv "$design"; do
  [ -f "$file" ] || fail "missing file: $file"
done
[ -z "$spef" ] || [ -f "$spef" ] || fail "missing file: $spef"
if [[ "$design" != *.odb && -z "$spef" ]]; then
  fail "a netlist has no placement to estimate parasitics from, so give its SPEF or a database"
fi

mkdir -p "$work"
rm -f "$work"/{design.odb,design.v,design.spef,rtl.vvp,gate.vvp}
rm -f "$work"/*.log "$work"/*.vcd "$work"/*.span

# INPUTS
# The flow may rewrite its results while this runs, so every input is copied first.
cp "$sram_liberty" "$work/sram_tt.lib"
: > "$work/scope_names.txt"
if [[ "$design" == *.odb ]]; then
  cp "$design" "$work/design.odb"

  # Cells that the flow adds at the top (clock buffers) may carry a slash in their own name.
  # The netlist drops its escape, so the activity file gets it back for each of them.
  cat > "$work/write_netlist.tcl" <<'TCL'
read_db $::env(POWER_WORK)/design.odb
write_verilog $::env(POWER_WORK)/design.v
set names [open $::env(POWER_WORK)/scope_names.txt w]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string first "\\/" $name] < 0} continue
    set plain [string map {"\\" ""} $name]
    set kept [string map {"\\/" "\\/" "\\" ""} $name]
    puts $names "$plain $kept"
}
close $names
TCL
  POWER_WORK="$work" openroad -no_init -no_splash -threads 1 -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || { tail -5 "$work/write_netlist.log"; fail "openroad could not write a netlist from $design"; }
else
  [ -f "$sram_lef" ] && [ -f "$platform_lef/sky130_fd_sc_hd.tlef" ] && [ -f "$platform_lef/sky130_fd_sc_hd_merged.lef" ] \
    || fail "missing LEF for reading a netlist: $sram_lef or $platform_lef"
  cp "$design" "$work/design.v"
  cp "$sram_lef" "$work/sram.lef"
fi
[ -z "$spef" ] || cp "$spef" "$work/design.spef"
netlist="$work/design.v"

# The bench ties scan_en and test_mode low and scan_in to zero, so the netlist must have the RTL's scan ports.
for port in scan_en test_mode scan_in scan_out; do
  grep -Eq "^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s*)?$port\s*;" "$netlist" || fail "the netlist has no port $port"
done

# A flat netlist keeps every cell one level below the design, and its ports are the pins that power reads.
modules=$(grep -Ec "^\s*module\s" "$netlist" || true)
depth=2
[ "$modules" -eq 1 ] || depth=0

python3 scripts/icarus_sram_model.py "$sram" "$work/sram_model.v" IDLE_POWER

# WINDOWS FROM THE RTL BENCH
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ "${#rtl[@]}" -gt 0 ] || fail "design.json lists no files"
start=$SECONDS
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -Irtl -s salida_vdsp_tb -o "$work/rtl.vvp" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$work/sram_model.v" "${rtl[@]}" tb/salida_vdsp_tb.sv \
  > "$work/rtl_compile.log" 2>&1 || { tail -20 "$work/rtl_compile.log"; fail "iverilog could not compile the RTL bench"; }

figure() {
  awk -v name="$2" '$1 == "FIGURE" && $2 == name { value = $3 } END { if (value != "") print value }' "$1"
}

declare -A window_test window_from window_to
for test in workload idle; do
  status=0
  timeout 600 vvp -n "$work/rtl.vvp" "+test=$test" > "$work/rtl_$test.log" 2>&1 || status=$?
  [ "$status" -eq 0 ] || fail "the RTL run test=$test ended with status $status, see $work/rtl_$test.log"
  [ "$(grep -E '^BENCH (PASS|FAIL)' "$work/rtl_$test.log" | tail -1)" = "BENCH PASS" ] \
    || fail "the RTL run test=$test did not end with BENCH PASS, see $work/rtl_$test.log"
  for window in idle busy; do
    from=$(figure "$work/rtl_$test.log" "${window}_from_ns")
    to=$(figure "$work/rtl_$test.log" "${window}_to_ns")
    if [ -z "${window_test[$window]:-}" ] && [ -n "$from" ] && [ -n "$to" ]; then
      window_test[$window]=$test
      window_from[$window]=$from
      window_to[$window]=$to
    fi
  done
done
for window in idle busy; do
  [ -n "${window_test[$window]:-}" ] || fail "no RTL run printed FIGURE ${window}_from_ns and ${window}_to_ns"
  awk -v from="${window_from[$window]}" -v to="${window_to[$window]}" 'BEGIN { exit !(to > from && from >= 0) }' \
    || fail "the $window window ${window_from[$window]} to ${window_to[$window]} ns is empty"
done
echo "IDLE_POWER RTL runs $((SECONDS - start)) s"

# GATE-LEVEL RUNS
# Flip-flops and latches switch 10 ps after their clock edge. Without it the zero-delay
# buffers of a clock tree let registers on later branches take data of the same edge.
start=$SECONDS
iverilog -g2012 -DFUNCTIONAL '-DUNIT_DELAY=#0.01' -s power_window_tb -o "$work/gate.vvp" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$work/sram_model.v" "$netlist" \
  tb/salida_vdsp_tb.sv tests/power_window_tb.sv \
  > "$work/gate_compile.log" 2>&1 || { tail -20 "$work/gate_compile.log"; fail "iverilog could not compile $netlist"; }
compiled=$SECONDS

declare -A simulation
for window in idle busy; do
  timeout 1200 vvp -n "$work/gate.vvp" "+test=${window_test[$window]}" \
    "+window_from_ns=${window_from[$window]}" "+window_to_ns=${window_to[$window]}" \
    "+window_depth=$depth" "+window_vcd=$work/${window}_full.vcd" > "$work/gate_$window.log" 2>&1 &
  simulation[$window]=$!
done
for window in idle busy; do
  status=0
  wait "${simulation[$window]}" || status=$?
  log="$work/gate_$window.log"
  if [ "$status" -ne 0 ]; then
    problem "the netlist run test=${window_test[$window]} ended with status $status (124 is the time-out), see $log"
  elif [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" != "BENCH PASS" ]; then
    problem "the netlist run test=${window_test[$window]} did not end with BENCH PASS, see $log"
  fi
  for edge in from to; do
    expected=${window_from[$window]}
    [ "$edge" = from ] || expected=${window_to[$window]}
    seen=$(figure "$log" "${window}_${edge}_ns")
    if [ -z "$seen" ]; then
      problem "the netlist run test=${window_test[$window]} printed no FIGURE ${window}_${edge}_ns"
    elif ! awk -v seen="$seen" -v expected="$expected" 'BEGIN { exit !(seen - expected < 1 && expected - seen < 1) }'; then
      problem "the netlist run printed ${window}_${edge}_ns $seen against $expected in RTL, so its window missed"
    fi
  done
done
echo "IDLE_POWER netlist compile $((compiled - start)) s, runs $((SECONDS - compiled)) s (in parallel)"

# WINDOW FILES
# The wrapper turns the dump off at the window's end, and Icarus then writes every signal
# as x. That block and all after it are cut, so that the file spans only the window.
for window in idle busy; do
  [ -s "$work/${window}_full.vcd" ] || fail "no activity file for the $window window"
  awk -v span="$work/$window.span" -v names="$work/scope_names.txt" '
    BEGIN { while ((getline line < names) > 0) { split(line, pair, " "); kept[pair[1]] = pair[2] } }
    /^\$scope module / && ($3 in kept) { $3 = kept[$3] }
    /^\$dumpoff/ { exit }
    /^#[0-9]+$/ { time = substr($0, 2); if (first == "") first = time; last = time }
    { print }
    END { print first, last > span }' "$work/${window}_full.vcd" > "$work/$window.vcd"
  rm -f "$work/${window}_full.vcd"
  read -r first last < "$work/$window.span" || true
  awk -v first="${first:-}" -v last="${last:-}" -v from="${window_from[$window]}" -v to="${window_to[$window]}" \
      -v period="$core_period_ps" \
      'BEGIN { exit !(first != "" && first == int(from * 1000 + 0.5) && last >= to * 1000 - period) }' \
    || fail "the $window activity spans ${first:-nothing} to ${last:-nothing} ps, not the window ${window_from[$window]} to ${window_to[$window]} ns"
done

# POWER
power_db=""
[[ "$design" != *.odb ]] || power_db="$work/design.odb"
power_spef=""
[ -z "$spef" ] || power_spef="$work/design.spef"
start=$SECONDS
declare -A analysis
for window in idle busy; do
  env POWER_LIBERTY="$cell_liberty $work/sram_tt.lib" \
      POWER_LEF="$platform_lef/sky130_fd_sc_hd.tlef $platform_lef/sky130_fd_sc_hd_merged.lef $work/sram.lef" \
      POWER_DB="$power_db" \
      POWER_NETLIST="$netlist" \
      POWER_SPEF="$power_spef" \
      POWER_SDC=constraints/salida_vdsp_func.sdc \
      POWER_VCD="$work/$window.vcd" \
      POWER_SCOPE=power_window_tb/bench/dut \
      POWER_MACRO=sky130_sram_2kbyte_1rw1r_32x512_8 \
      timeout 1800 openroad -no_init -no_splash -threads 2 -exit scripts/idle_power.tcl \
      > "$work/power_$window.log" 2>&1 &
  analysis[$window]=$!
done

declare -A cell_mw pin_share
for window in idle busy; do
  status=0
  wait "${analysis[$window]}" || status=$?
  log="$work/power_$window.log"
  [ "$status" -eq 0 ] || { tail -5 "$log"; fail "openroad ended with status $status on the $window window, see $log"; }
  grep -q "^POWER parasitics" "$log" || fail "no parasitics line in $log"

  # Tie cells and open SRAM outputs have no wire, so a few drivers stay bare in any SPEF.
  if grep -q "^POWER parasitics spef" "$log"; then
    read -r bare partial drivers < <(awk '
      /^Found [0-9]+ unannotated drivers/ { bare = $2 }
      /^Found [0-9]+ partially unannotated drivers/ { partial = $2 }
      /^POWER driver_pins/ { drivers = $3 }
      END { print (bare == "" ? "none" : bare), (partial == "" ? "none" : partial), drivers + 0 }' "$log")
    [ "$bare" != none ] && [ "$partial" != none ] && [ "$drivers" -gt 0 ] \
      || fail "no parasitic annotation report in $log"
    awk -v bare="$bare" -v partial="$partial" -v drivers="$drivers" \
        'BEGIN { exit !(partial == 0 && bare <= 0.02 * drivers) }' \
      || problem "the SPEF leaves $bare of $drivers drivers without parasitics and $partial in part, see $log"
  fi

  # Lines after the annotation report name each origin and its pin count.
  read -r annotated pins < <(awk '
    /^Annotated [0-9]+ pin activities/ { inside = 1; next }
    inside && /^[a-z_]+ +[0-9]+$/ { total += $2; if ($1 == "vcd") vcd = $2; next }
    inside { inside = 0 }
    END { print vcd + 0, total + 0 }' "$log")
  [ "$pins" -gt 0 ] || fail "no activity annotation report in $log"

  # Standard-cell power is the design total less the SRAM instances.
  read -r total macros macro_count < <(awk '
    $1 == "Total" && NF == 6 && total == "" { total = $5 }
    /^POWER macro_instances/ { count = $3; listed = 1; next }
    listed && NF == 5 && $1 ~ /^[0-9.e+-]+$/ { sum += $4; rows++ }
    END { print (total == "" ? "none" : total), sum + 0, (rows == count ? count : "mismatch") }' "$log")
  [ "$total" != "none" ] || fail "no power total in $log"
  [ "$macro_count" = 10 ] || fail "expected 10 SRAM instances in $log, found $macro_count"

  cell_mw[$window]=$(awk -v total="$total" -v macros="$macros" 'BEGIN { printf "%.6f", (total - macros) * 1000 }')
  pin_share[$window]=$(awk -v annotated="$annotated" -v pins="$pins" 'BEGIN { printf "%.4f", annotated / pins }')
  awk -v power="${cell_mw[$window]}" 'BEGIN { exit !(power > 0) }' \
    || fail "standard-cell power of the $window window is ${cell_mw[$window]} mW"
  echo "IDLE_POWER $window window ${window_from[$window]} to ${window_to[$window]} ns (test=${window_test[$window]}):" \
       "standard cells ${cell_mw[$window]} mW, SRAMs $(awk -v macros="$macros" 'BEGIN { printf "%.4f", macros * 1000 }') mW," \
       "activity on $annotated of $pins pins ($(awk -v share="${pin_share[$window]}" 'BEGIN { printf "%.1f", share * 100 }')%)"
  awk -v share="${pin_share[$window]}" -v least="$min_pin_share" 'BEGIN { exit !(share >= least) }' \
    || problem "only ${pin_share[$window]} of the pins have activity in the $window window, below $min_pin_share"
done
echo "IDLE_POWER power analysis $((SECONDS - start)) s (in parallel)"

if grep -q "^POWER parasitics placement" "$work/power_idle.log"; then
  echo "IDLE_POWER note: placement parasitics estimated from $design, no SPEF given"
fi
if grep -q "^POWER clock_tree_built 0" "$work/power_idle.log"; then
  echo "IDLE_POWER note: no clock tree in $design, so clocks are ideal"
fi

# RATIO
ratio=$(awk -v idle="${cell_mw[idle]}" -v busy="${cell_mw[busy]}" 'BEGIN { printf "%.4f", idle / busy }')
echo "IDLE_POWER ratio $ratio (idle over busy standard-cell power, limit $limit)"
awk -v ratio="$ratio" -v limit="$limit" 'BEGIN { exit !(ratio <= limit) }' \
  || problem "the idle-power ratio $ratio is above $limit"

[ "$problems" -eq 0 ] || fail "$problems of the checks above failed"
echo "IDLE_POWER PASS"
