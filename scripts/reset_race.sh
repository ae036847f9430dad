#!/usr/bin/env bash
# ============================================================================
# reset_race.sh
# Core reset race simulation of mtf_core in Icarus
# ============================================================================

set -u
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL reset_race: $*"
  exit 1
}

[ $# -eq 0 ] || fail "usage: scripts/reset_race.sh"

work=${BUILD_DIR:-build/checks}/reset_race
rm -rf "$work"
mkdir -p "$work/runs" || fail "cannot create $work"

# Tools and sources
for tool in iverilog vvp python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram_dir/RM_IHPSG13_1P_512x32_c2_bm_bist.v
        $sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $cell_dir/sg13g2_stdcell.v
        $cell_dir/sg13g2_udp.v"
bench=tests/reset_race/mtf_core_reset_race_tb.sv
runner=tests/reset_race/reset_race.py

rtl=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the file list of design.json"
[ -n "$rtl" ] || fail "design.json lists no files"
for file in $rtl $models $bench $runner; do
  [ -f "$file" ] || fail "missing $file"
done

# Compile once, then every run of the sweep
iverilog -g2012 -DFUNCTIONAL -s mtf_core_reset_race_tb -o "$work/reset_race.vvp" \
  $rtl $models $bench >"$work/compile.log" 2>&1 \
  || { grep -v "sorry:" "$work/compile.log" | head -20; fail "iverilog failed, see $work/compile.log"; }

python3 $runner --vvp "$work/reset_race.vvp" --work "$work/runs" >"$work/report.log" 2>&1
status=$?
cat "$work/report.log"

if [ $status -ne 0 ]; then
  grep -q "^FAIL reset_race" "$work/report.log" || fail "the runner exited with $status, see $work/report.log"
  exit 1
fi
if [ "$(grep -c '^PASS reset_race' "$work/report.log")" -ne 1 ]; then
  fail "no verdict in $work/report.log"
fi
