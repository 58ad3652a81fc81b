#!/bin/bash
# The floorplan check fails a copy of the routed top whose parser spare groups are moved away
set -u
build=${BUILD_DIR:-build/altair_cgt}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
export LEVEL=altair_cgt BUILD_DIR=$build FLOORPLAN_STAGE=finish

DEF_FILE=$build/final.def DAMAGED_DEF=$work/damaged.def \
  openroad -exit -no_splash tests/cases/check_floorplan/parser_groups.tcl > "$work/damage.log" 2>&1 || { tail -n 5 "$work/damage.log"; exit 1; }
DEF_FILE=$work/damaged.def openroad -exit -no_splash scripts/check_floorplan.tcl > "$work/bad.log" 2>&1
bad=$?
grep -h "^damage:" "$work/damage.log"
grep -h "check: spare_second_reach" "$work/bad.log"
[ $bad -ne 0 ] || { echo "damaged top passes the check"; exit 1; }
grep -q "check: spare_second_reach FAIL" "$work/bad.log" || { echo "missing in bad: check: spare_second_reach FAIL"; exit 1; }
echo "damaged top fails the second group rule, as it must"
