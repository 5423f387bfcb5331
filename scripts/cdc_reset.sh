#!/usr/bin/env bash
set -u
rtl=${1:-rtl/moab_reg_cdc.sv}
work=${2:-build/cdc/rtl}
bench=tests/cdc/reg_cdc_reset_tb.sv
started=$(date +%s)

fail() {
  echo "FAIL $*"
  echo "cdc-reset-test: FAIL ($(($(date +%s) - started)) s)"
  exit 1
}

# INPUTS
command -v verilator > /dev/null || fail "verilator is not installed"
for file in $bench rtl/moab_sync.sv $rtl; do
  test -f "$file" || fail "$file is missing"
done
rm -rf "$work"
mkdir -p "$work"

# BUILD
# The bench forces request and busy_seen by name, so an RTL without either
# flop stops here.
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --Mdir "$work/obj" \
  --top-module reg_cdc_reset_tb -o bench $bench rtl/moab_sync.sv "$rtl" > "$work/build.log" 2>&1 \
  || { grep -m5 "%Error" "$work/build.log"; fail "verilator could not build the testbench, see $work/build.log"; }

# RUN
"$work/obj/bench" > "$work/run.log" 2>&1
status=$?
grep "^ERROR\|^CDC RESET\|cfg_rst_n falls" "$work/run.log"
resets=$(grep -c "cfg_rst_n falls" "$work/run.log")
if [ $status -ne 0 ] || ! grep -q "^CDC RESET PASS$" "$work/run.log" || grep -q "^ERROR\|^CDC RESET FAIL" "$work/run.log"; then
  fail "the payload changed under the core, a check failed or the run was incomplete, see $work/run.log"
fi
[ "$resets" -eq 2 ] || fail "$resets register port resets in the run, expected 2, see $work/run.log"
echo "cdc-reset-test: PASS ($(($(date +%s) - started)) s)"
