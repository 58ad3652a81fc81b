#!/bin/bash
# Each own check must fail on a bad input: a tightened limit, a damaged copy or a missing file
set -u
check=$1
cases=$(dirname "$0")
threads=${THREADS:-4}
export STAGE=${STAGE:-finish}
if [ -z "${GRADE:-}" ]; then
  echo "case $check: GRADE names the speed grade of the good runs and must be set"
  exit 1
fi
export GRADE
work=${CASES_DIR:-build/checks/${STAGE}_$GRADE/cases}/$check
rm -rf "$work"
mkdir -p "$work"
export CHECKS_DIR=$work

# Damaged constraint copies source the grades file beside them, so a run-time copy goes there
cp constraints/grades.tcl "$work/"

# Two clk_smp periods of the grade, the relation of a crossing that a bad input leaves unbounded
two_periods=$(printf 'source constraints/grades.tcl\nputs [format %%.3f [expr {2 * $smp_period}]]\n' | tclsh)
openroad_run="openroad -exit -no_splash -threads $threads"
sta_run="sta -no_splash -exit -threads $threads"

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

damage() {
  local script=$1 source=$2 target=$3
  sed -f "$cases/$script" "$source" > "$target"
  if cmp -s "$source" "$target"; then
    echo "case $check: $script changed nothing in $source"
    exit 1
  fi
}

views() {
  for level in cgt_lane altair_cgt; do
    run views_$level LEVEL=$level $openroad_run scripts/level_views.tcl
    if [ "$(cat "$work/views_$level.status")" -ne 0 ]; then
      tail -n 5 "$work/views_$level.log"
      echo "case $check: views of $level could not be written"
      exit 1
    fi
  done
}

case $check in
  check-utilization)
    run good LEVEL=cgt_lane $openroad_run scripts/check_utilization.tcl
    show_good good "^[A-Z]* utilization cgt_lane $STAGE:"
    run tightened LEVEL=cgt_lane UTILIZATION_TARGET=20 $openroad_run scripts/check_utilization.tcl
    expect_failure tightened "^FAIL utilization cgt_lane $STAGE:.*target 20% within"
    run loosened LEVEL=cgt_lane UTILIZATION_TARGET=60 $openroad_run scripts/check_utilization.tcl
    expect_failure loosened "^FAIL utilization cgt_lane: cannot run, UTILIZATION_TARGET"
    run missing LEVEL=cgt_lane DEF_FILE=$work/missing.def $openroad_run scripts/check_utilization.tcl
    expect_failure missing "^FAIL utilization: cannot run, .*missing.def missing"
    ;;

  check-clocks)
    views
    run good MODE=func CORNER=slow $sta_run scripts/check_clocks.tcl
    show_good good "clocked registers func slow"
    lane_netlist=$work/views/cgt_lane/netlist.v
    [ "$STAGE" = finish ] && lane_netlist=${BUILD:-build}/cgt_lane/final.v
    damage lane_clock_tied.sed "$lane_netlist" "$work/lane_clock_tied.v"
    run tied MODE=func CORNER=slow NETLIST_cgt_lane=$work/lane_clock_tied.v $sta_run scripts/check_clocks.tcl
    expect_failure tied "^FAIL clocked registers func slow:.*u_serializer.keep"
    run loosened MODE=func CORNER=slow CLOCK_LIMITS="skew_domain 0.9" $sta_run scripts/check_clocks.tcl
    expect_failure loosened "^FAIL clocks: cannot run, CLOCK_LIMITS sets skew_domain"
    run no_grade -u GRADE MODE=func CORNER=slow $sta_run scripts/check_clocks.tcl
    expect_failure no_grade "^FAIL session: cannot run, GRADE must be set"

    # Read data registers: the limit tightened below the worst early arrival of the good run, one
    # register clocked from the lane's clock port ahead of its tree, and a buffer on a DOUT net
    show_good good "^figure dout slow:"
    worst=$(sed -n 's/^figure dout slow: .* worst early arrival \(-\?[0-9.]*\) ns at \(\S*\) \([AB]\),.*/\1 \2 \3/p' "$work/good.log")
    if [ -z "$worst" ]; then
      echo "case $check: no worst early arrival in $work/good.log"
      exit 1
    fi
    read -r worst_early worst_macro worst_port <<< "$worst"
    tightened=$(printf '%.3f' "$(echo "$worst_early - 0.010" | bc -l)")
    run dout_tightened MODE=func CORNER=slow CLOCK_LIMITS="dout_early $tightened" $sta_run scripts/check_clocks.tcl
    expect_failure dout_tightened "^FAIL dout $worst_macro $worst_port slow:.*worst early arrival $worst_early ns (limit $tightened ns)"
    damage dout_register_early.sed "$lane_netlist" "$work/dout_register_early.v"
    run dout_early MODE=func CORNER=slow NETLIST_cgt_lane=$work/dout_register_early.v $sta_run scripts/check_clocks.tcl
    expect_failure dout_early "^FAIL dout u_lane0/u_input_buffer.u_macro B slow:.*worst early arrival"
    awk -f "$cases/dout_buffer.awk" "$lane_netlist" "$lane_netlist" > "$work/dout_buffer.v" || exit 1
    run dout_buffer MODE=func CORNER=slow NETLIST_cgt_lane=$work/dout_buffer.v $sta_run scripts/check_clocks.tcl
    expect_failure dout_buffer "^FAIL dout u_lane0/u_input_buffer.u_macro B slow:.*1 registers through logic"
    ;;

  flat-timing)
    views
    run good MODE=func CORNER=slow $sta_run scripts/flat_timing.tcl
    show_good good "crossing u_lane0 clk_d4 to clk_smp setup func slow"
    damage fast_sample_clock.sed constraints/altair_cgt.func.sdc "$work/fast_sample_clock.sdc"
    run fast_clock MODE=func CORNER=slow SDC_FILE=$work/fast_sample_clock.sdc $sta_run scripts/flat_timing.tcl
    expect_failure fast_clock "^FAIL crossing u_lane0 clk_d4 to clk_smp setup func slow"
    run no_grade -u GRADE MODE=func CORNER=slow $sta_run scripts/flat_timing.tcl
    expect_failure no_grade "^FAIL session: cannot run, GRADE must be set"
    rm "$work/views/cgt_lane/slow.spef"
    run missing MODE=func CORNER=slow $sta_run scripts/flat_timing.tcl
    expect_failure missing "^FAIL session: cannot run, .*cgt_lane/slow.spef missing"
    ;;

  crossing-report)
    views
    for mode in func shift; do
      for corner in slow fast; do
        run flat_$mode.$corner MODE=$mode CORNER=$corner $sta_run scripts/flat_timing.tcl
        [ -s "$work/flat_timing/$mode.$corner.tsv" ] || { echo "case $check: no flat timing table for $mode $corner"; exit 1; }
      done
    done
    sdc_files="constraints/altair_cgt.func.sdc constraints/altair_cgt.shift.sdc constraints/cgt_lane.func.sdc constraints/cgt_lane.shift.sdc"
    run good python3 scripts/crossing_report.py --tables "$work/flat_timing" --sdc $sdc_files --output "$work/good.rst"
    show_good good "exception reasons"
    damage reset_reason_removed.sed constraints/altair_cgt.func.sdc "$work/altair_cgt.func.sdc"
    reset_line=$(grep -n -m 1 '^set_max_delay .*get_ports rst_n' "$work/altair_cgt.func.sdc" | cut -d: -f1)
    run no_reason python3 scripts/crossing_report.py --tables "$work/flat_timing" \
      --sdc "$work/altair_cgt.func.sdc" constraints/altair_cgt.shift.sdc --output "$work/no_reason.rst"
    expect_failure no_reason "^FAIL exception reasons:.*altair_cgt.func.sdc:$reset_line[^0-9]"
    run no_grade -u GRADE python3 scripts/crossing_report.py --tables "$work/flat_timing" --sdc $sdc_files \
      --output "$work/no_grade.rst"
    expect_failure no_grade "^FAIL crossing report: cannot run, GRADE is not set"
    other_grade=$(printf 'source constraints/grades.tcl\nputs [lsearch -inline -not [dict keys $grade_clocks] $grade]\n' | tclsh)
    run other_grade GRADE=$other_grade python3 scripts/crossing_report.py --tables "$work/flat_timing" --sdc $sdc_files \
      --output "$work/other_grade.rst"
    expect_failure other_grade "^FAIL crossing report: cannot run, .*a table of the $GRADE MHz grade in a report of the $other_grade MHz grade"
    mkdir -p "$work/three_tables"
    cp "$work"/flat_timing/func.*.tsv "$work"/flat_timing/shift.slow.tsv "$work/three_tables"
    run missing python3 scripts/crossing_report.py --tables "$work/three_tables" --sdc $sdc_files --output "$work/missing.rst"
    expect_failure missing "^FAIL crossing report: cannot run, .*shift.fast.tsv missing"
    damage divided_bound_removed.sed constraints/altair_cgt.func.sdc "$work/divided_bound_removed.sdc"
    run flat_unbounded MODE=func CORNER=slow SDC_FILE=$work/divided_bound_removed.sdc $sta_run scripts/flat_timing.tcl
    run unbounded python3 scripts/crossing_report.py --tables "$work/flat_timing" --sdc $sdc_files --output "$work/unbounded.rst"
    expect_failure unbounded "^FAIL crossing relation func slow:.*clk_d2 to clk_d4 at $two_periods"
    damage clear_two_cycles.sed constraints/altair_cgt.func.sdc "$work/clear_two_cycles.sdc"
    run flat_clear MODE=func CORNER=slow SDC_FILE=$work/clear_two_cycles.sdc $sta_run scripts/flat_timing.tcl
    run clear_two_cycles python3 scripts/crossing_report.py --tables "$work/flat_timing" --sdc $sdc_files \
      --output "$work/clear_two_cycles.rst"
    expect_failure clear_two_cycles "^FAIL counter clear timed at one clk_smp period at slow: $two_periods"
    ;;

  *)
    echo "unknown check '$check'"
    exit 1
    ;;
esac

echo "case $check: $passed passed, $failed failed"
[ $failed -eq 0 ]
