#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh
# Scan shift simulation through every chain of the netlist
# ============================================================================

set -u
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL scan_shift: $*"
  exit 1
}

mode=good
if [ "${1:-}" = "--bad" ]; then
  mode=bad
  shift
fi
# The globally placed database is the first with stitched chains
netlist=${1:-build/mtf_core/results/ihp-sg13g2/mtf_core/base/3_3_place_gp.odb}
work=${BUILD_DIR:-build/checks}/scan_shift_$mode
mkdir -p "$work" || fail "cannot create $work"

# Tools and sources
for tool in iverilog vvp yosys python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$netlist" ] || fail "missing netlist $netlist"
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram_dir/RM_IHPSG13_1P_512x32_c2_bm_bist.v
        $sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        tests/scan_shift/sg13g2_slgcp_1.v"
bench=tests/scan_shift/mtf_core_scan_shift_tb.sv
for file in $liberty $models $bench; do
  [ -f "$file" ] || fail "missing $file"
done

# Netlist from the database
case "$netlist" in
  *.odb)
    command -v openroad >/dev/null || fail "openroad not found"
    echo "read_db $netlist
write_verilog $work/netlist.v" >"$work/write_netlist.tcl"
    openroad -no_init -no_splash -exit "$work/write_netlist.tcl" >"$work/write_netlist.log" 2>&1 \
      || fail "openroad could not write the netlist, see $work/write_netlist.log"
    netlist=$work/netlist.v
    ;;
  *.v) ;;
  *) fail "usage: scripts/scan_shift.sh [--bad] [NETLIST.odb | NETLIST.v]" ;;
esac

# Cell models from the Liberty functions
# IHP's own models lose bits in Icarus behind a clock gate, because their
# flops update in the same region as the gated clock. These use
# nonblocking assignments.
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" \
  >"$work/cells.log" 2>&1 || fail "yosys could not read $liberty"

# Chains
python3 scripts/scan_chains.py "$netlist" --plusargs "$work/plusargs.txt" | tee "$work/chains.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "chains could not be traced"

# Bad case: one link of chain 3 cut in a copy, which is simulated with the
# lengths of the intact netlist and must fail
simulated=$netlist
if [ $mode = bad ]; then
  simulated=$work/netlist_cut.v
  python3 scripts/scan_chains.py "$netlist" --cut 3 "$simulated" || fail "could not cut chain 3"
  python3 scripts/scan_chains.py "$simulated"
fi

# Compile and run
iverilog -g2012 -DFUNCTIONAL -s mtf_core_scan_shift_tb -o "$work/scan_shift.vvp" \
  "$simulated" "$work/cells.v" $models $bench >"$work/compile.log" 2>&1 \
  || { grep -i "error" "$work/compile.log" | head -20; fail "iverilog failed, see $work/compile.log"; }
vvp -n "$work/scan_shift.vvp" $(cat "$work/plusargs.txt") >"$work/run.log" 2>&1
status=$?
grep "^scan_shift:" "$work/run.log"

if [ $status -ne 0 ]; then
  fail "vvp exited with $status, see $work/run.log"
fi
if grep -q "^FAIL scan_shift" "$work/run.log"; then
  grep "^FAIL scan_shift" "$work/run.log"
  exit 1
fi
if [ "$(grep -c '^PASS scan_shift' "$work/run.log")" -ne 1 ]; then
  fail "no verdict in $work/run.log"
fi
grep "^PASS scan_shift" "$work/run.log"
