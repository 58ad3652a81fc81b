#!/bin/bash
# Each own check must fail on a bad input: a tightened limit, a damaged copy or a missing file
set -u
check=$1
cases=$(dirname "$0")
threads=${THREADS:-4}
export STAGE=${STAGE:-finish}
work=${CASES_DIR:-build/checks/$STAGE/cases}/$check
rm -rf "$work"
mkdir -p "$work"
export CHECKS_DIR=$work
openroad_run="openroad -exit -no_splash -threads $threads"

passed=0
failed=0

# Runs a check into a log of the work folder; its exit status goes beside the log
run() {
  local log=$1
  shift
  env "$@" > "$work/$log.log" 2>&1
  echo $? > "$work/$log.status"
}

# The bad run must exit non-zero and print the expected line
expect_failure() {
  local log=$1 pattern=$2
  if [ "$(cat "$work/$log.status")" -ne 0 ] && grep -q "$pattern" "$work/$log.log"; then
    echo "case $check $log: fails as it must: $(grep -m 1 "$pattern" "$work/$log.log")"
    passed=$((passed + 1))
  else
    echo "case $check $log: MISSING failure '$pattern' (exit $(cat "$work/$log.status"), log $work/$log.log)"
    failed=$((failed + 1))
  fi
}

# The same item on the good input, for comparison
show_good() {
  local log=$1 pattern=$2
  local line
  line=$(grep -m 1 "$pattern" "$work/$log.log")
  echo "case $check $log: ${line:-no line '$pattern' (exit $(cat "$work/$log.status"), log $work/$log.log)}"
}

case $check in
  check-utilization)
    run good LEVEL=cgt_lane $openroad_run scripts/check_utilization.tcl
    show_good good "^[A-Z]* utilization cgt_lane $STAGE:"
    run tightened LEVEL=cgt_lane UTILIZATION_TARGET=20 $openroad_run scripts/check_utilization.tcl
    expect_failure tightened "^FAIL utilization cgt_lane $STAGE:.*target at most 20%"
    run loosened LEVEL=cgt_lane UTILIZATION_TARGET=60 $openroad_run scripts/check_utilization.tcl
    expect_failure loosened "^FAIL utilization cgt_lane: cannot run, UTILIZATION_TARGET"
    run missing LEVEL=cgt_lane DEF_FILE=$work/missing.def $openroad_run scripts/check_utilization.tcl
    expect_failure missing "^FAIL utilization: cannot run, .*missing.def missing"
    ;;

  *)
    echo "unknown check '$check'"
    exit 1
    ;;
esac

echo "case $check: $passed passed, $failed failed"
[ $failed -eq 0 ]
