#!/usr/bin/env bash
# ============================================================================
# reset_x.sh
# Four-state reset simulation of mtf_core in Icarus
# ============================================================================

set -u
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL reset_x: $*"
  exit 1
}

mode=good
if [ "${1:-}" = "--bad" ]; then
  mode=bad
elif [ $# -gt 0 ]; then
  fail "usage: scripts/reset_x.sh [--bad]"
fi

work=${BUILD_DIR:-build/checks}/reset_x_$mode
mkdir -p "$work" || fail "cannot create $work"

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
bench=tests/reset_x/mtf_core_reset_x_tb.sv

rtl=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the file list of design.json"
[ -n "$rtl" ] || fail "design.json lists no files"
for file in $rtl $models $bench; do
  [ -f "$file" ] || fail "missing $file"
done

# Bad case: a copy of mtf_momentum.sv without the reset of word_valid,
# the register behind trk_valid, which must fail
if [ $mode = bad ]; then
  altered=$work/mtf_momentum.sv
  sed '0,/^ *word_valid *<= *1'"'"'b0;/{/^ *word_valid *<= *1'"'"'b0;/d}' rtl/mtf_momentum.sv >"$altered"
  if cmp -s rtl/mtf_momentum.sv "$altered"; then
    fail "could not remove the reset of word_valid from the copy"
  fi
  rtl=$(echo "$rtl" | sed "s|^rtl/mtf_momentum.sv\$|$altered|")
fi

# Compile and run
iverilog -g2012 -DFUNCTIONAL -s mtf_core_reset_x_tb -o "$work/reset_x.vvp" \
  $rtl $models $bench >"$work/compile.log" 2>&1 \
  || { grep -v "sorry:" "$work/compile.log" | head -20; fail "iverilog failed, see $work/compile.log"; }
vvp -n "$work/reset_x.vvp" >"$work/run.log" 2>&1
status=$?
grep "^reset_x:" "$work/run.log"

if [ $status -ne 0 ]; then
  fail "vvp exited with $status, see $work/run.log"
fi
if grep -q "^FAIL reset_x" "$work/run.log"; then
  grep "^FAIL reset_x" "$work/run.log"
  exit 1
fi
if [ "$(grep -c '^PASS reset_x' "$work/run.log")" -ne 1 ]; then
  fail "no verdict in $work/run.log"
fi
grep "^PASS reset_x" "$work/run.log"
