#!/bin/bash
# The floorplan check passes the placed lane and fails a damaged copy of it on each damage
set -u
build=${BUILD_DIR:-build/cgt_lane}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
export LEVEL=cgt_lane BUILD_DIR=$build CHAIN_FILE=$build/scan_chains.txt

DEF_FILE=$build/4_place.def openroad -exit -no_splash scripts/check_floorplan.tcl > "$work/good.log" 2>&1
good=$?
DEF_FILE=$build/4_place.def DAMAGED_DEF=$work/damaged.def \
  openroad -exit -no_splash tests/cases/check_floorplan/damage.tcl > "$work/damage.log" 2>&1 || { tail -n 5 "$work/damage.log"; exit 1; }
DEF_FILE=$work/damaged.def openroad -exit -no_splash scripts/check_floorplan.tcl > "$work/bad.log" 2>&1
bad=$?

passed=0
failed=0
expect() {
  if grep -q "$2" "$work/$1.log"; then
    passed=$((passed + 1))
  else
    echo "missing in $1: $2"
    failed=$((failed + 1))
  fi
}
[ $good -eq 0 ] && passed=$((passed + 1)) || { echo "placed lane fails the check"; failed=$((failed + 1)); }
[ $bad -ne 0 ] && passed=$((passed + 1)) || { echo "damaged lane passes the check"; failed=$((failed + 1)); }
expect bad "check: orientation_u_input_buffer.u_macro FAIL"
expect bad "check: pin_sides FAIL"
expect bad "check: pin_order_beam FAIL"
expect bad "check: keep_outs FAIL"
expect bad "check: scan_chain_0 FAIL"
expect bad "check: spare_reach FAIL"
expect bad "check: spare_ties FAIL"
expect bad "check: spare_flops FAIL"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
