#!/usr/bin/env bash
set -u
root=${1:-.}
work=${2:-build/xcheck/rtl}
started=$(date +%s)

fail() {
  echo "FAIL $*"
  echo "xcheck: FAIL ($(($(date +%s) - started)) s)"
  exit 1
}

# INPUTS
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
rtl=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' \
  "$root/design.json" "$root") || fail "cannot read $root/design.json"
bench="tests/xcheck/xcheck_tb.sv tests/cells/sg13g2_slgcp_1.sv"
for file in $rtl $models $bench; do
  test -f "$file" || fail "$file is missing"
done
mkdir -p "$work"

# BUILD
# Icarus only widens the sensitivity of processes that select constant
# bits, which is harmless here. Any other limitation it reports fails.
iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o "$work/xcheck.vvp" $bench $rtl $models > "$work/build.log" 2>&1 \
  || { tail -5 "$work/build.log"; fail "iverilog could not build the RTL, see $work/build.log"; }
if grep "sorry:" "$work/build.log" | grep -qv "constant selects in always_\* processes"; then
  grep "sorry:" "$work/build.log" | grep -v "constant selects in always_\* processes" | head -5
  fail "iverilog did not take the RTL as written, see $work/build.log"
fi

# RUN
vvp -n "$work/xcheck.vvp" > "$work/xcheck.log" 2>&1
status=$?
grep "^FAIL\|^ERROR\|^XCHECK\|checked$" "$work/xcheck.log"
verdict=$(grep "^XCHECK " "$work/xcheck.log" | tail -1)
if [ $status -ne 0 ] || [ "$verdict" != "XCHECK PASS" ] || grep -q "^FAIL\|^ERROR" "$work/xcheck.log"; then
  fail "an output was unknown, an assertion failed or the run was incomplete, see $work/xcheck.log"
fi
echo "xcheck: PASS ($(($(date +%s) - started)) s)"
