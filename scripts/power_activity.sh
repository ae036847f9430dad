#!/usr/bin/env bash
# ============================================================================
# power_activity.sh
# Workload and idle switching activity of a gate-level netlist
# ============================================================================

set -u
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL power_activity: $*"
  exit 1
}

[ $# -eq 2 ] || fail "usage: scripts/power_activity.sh NETLIST.v OUTDIR"
netlist=$1
work=$2
case "$netlist" in
  *.v) ;;
  *) fail "the netlist must be Verilog: $netlist" ;;
esac
mkdir -p "$work" || fail "cannot create $work"

# Tools and sources
for tool in verilator yosys python3 make; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -f "$(verilator --getenv VERILATOR_ROOT)/include/verilated_saif_c.h" ] \
  || fail "$(verilator --version) has no SAIF tracing"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$netlist" ] || fail "missing netlist $netlist"
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram_dir/RM_IHPSG13_1P_512x32_c2_bm_bist.v
        $sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        tests/scan_shift/sg13g2_slgcp_1.v"
bench=tb/mtf_core_tb.sv
driver=tests/power/mtf_core_power_main.cpp
for file in $liberty $models $bench $driver design.json; do
  [ -f "$file" ] || fail "missing $file"
done

# Runs and clock period as the sign-off bench gives them
settings=$(python3 -c '
import json
design = json.load(open("design.json"))
runs = design["bench"]["plusargs"]
print(design["clocks"][0]["period_ns"])
print(next(run for run in runs if run.split()[0] == "+test=workload"))
print(next(run for run in runs if run.split()[0] == "+test=idle"))
') || fail "design.json gives no clock period, workload run or idle run"
period=$(echo "$settings" | sed -n 1p)
workload_args=$(echo "$settings" | sed -n 2p)
idle_args=$(echo "$settings" | sed -n 3p)

# The flow may rewrite its results during a run, so the netlist is
# simulated from a copy that stays beside its activity files.
cp "$netlist" "$work/netlist.v" || fail "cannot copy $netlist"

# Cell models from the Liberty functions
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" \
  >"$work/cells.log" 2>&1 || fail "yosys could not read $liberty"

# Compile. Cell instances of Yosys netlists are named _NNN_, and Verilator
# leaves names with a leading underscore out of its traces unless told to
# keep them.
start=$EPOCHREALTIME
verilator --cc --exe --build -j 2 --timing --trace-saif --trace-underscore \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -DFUNCTIONAL \
  --top-module mtf_core_tb --Mdir "$work/obj" -o bench \
  "$work/netlist.v" "$work/cells.v" $models $bench $driver >"$work/build.log" 2>&1 \
  || { grep "%Error" "$work/build.log" | head -20; fail "verilator failed, see $work/build.log"; }
echo "power_activity: compile $(awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.0f", b - a }') s"

# A run passes with BENCH PASS, no BENCH FAIL and no Verilator error
check_run() {
  local log=$1
  local status=$2
  [ "$status" -eq 0 ] || fail "the bench exited with $status, see $log"
  if grep -q "^BENCH FAIL\|^%Error\|^ERROR" "$log"; then
    grep "^BENCH FAIL\|^%Error\|^ERROR" "$log" | head -10
    fail "the bench failed on the netlist, see $log"
  fi
  grep -q "^BENCH PASS" "$log" || fail "no BENCH PASS in $log"
}

figure() {
  sed -n "s/^FIGURE $2 \([0-9.]*\)\$/\1/p" "$1" | tail -1
}

# Each run twice. The first finds the window from the bench's own figures,
# which it prints only once the window has ended. The second records the
# window alone.
record() {
  local name=$1
  local args=$2
  local from_figure=$3
  local to_figure=$4
  local log=$work/${name}_find.log
  local saif=$work/$name.saif

  start=$EPOCHREALTIME
  "$work/obj/bench" $args +period_ns=$period >"$log" 2>&1
  check_run "$log" $?
  local find_seconds=$(awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.1f", b - a }')
  local from=$(figure "$log" $from_figure)
  local to=$(figure "$log" $to_figure)
  [ -n "$from" ] && [ -n "$to" ] || fail "$name: no FIGURE $from_figure and $to_figure in $log"

  rm -f "$saif"
  log=$work/${name}_record.log
  start=$EPOCHREALTIME
  "$work/obj/bench" $args +period_ns=$period +saif_file=$saif +saif_from_ns=$from +saif_to_ns=$to >"$log" 2>&1
  check_run "$log" $?
  local record_seconds=$(awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.1f", b - a }')
  [ "$(figure "$log" $from_figure)" = "$from" ] && [ "$(figure "$log" $to_figure)" = "$to" ] \
    || fail "$name: the window moved between the two runs, see $log"

  [ -s "$saif" ] || fail "$name: $saif is missing or empty"
  grep -q "^(DURATION [1-9]" "$saif" || fail "$name: $saif has no duration"
  grep -q "^  (INSTANCE dut\$" "$saif" || fail "$name: $saif has no scope mtf_core_tb/dut"
  grep -q "(TC [1-9]" "$saif" || fail "$name: $saif records no transition"

  echo "power_activity: $name: window $from to $to ns, runs $find_seconds s and $record_seconds s, $saif"
}

record workload "$workload_args" saturated_start_ns saturated_end_ns
record idle "$idle_args" idle_start_ns idle_end_ns
echo "PASS power_activity: $work/workload.saif and $work/idle.saif of $work/netlist.v, scope mtf_core_tb/dut"
