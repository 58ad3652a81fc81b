# Speed grades of the functional clocks, in ns

# One layout serves both grades. A session names its grade by the environment variable GRADE, which
# the flow, the own checks and the sign-off configurations set; a session without one stops here.
set grade_clocks {
  115 {clk_smp 8.695 clk_d2 17.39 clk_d4 34.78}
  125 {clk_smp 8.0 clk_d2 16.0 clk_d4 32.0}
}
if {![info exists ::env(GRADE)] || ![dict exists $grade_clocks $::env(GRADE)]} {
  error "GRADE must be set to one of the speed grades [dict keys $grade_clocks]"
}
set grade $::env(GRADE)
set smp_period [dict get $grade_clocks $grade clk_smp]
set d2_period [dict get $grade_clocks $grade clk_d2]
set d4_period [dict get $grade_clocks $grade clk_d4]

# Bounds of one clk_smp period
# Every crossing among the functional clocks and every asynchronous input is timed at one period.
set crossing_bound $smp_period

# Shares of one clk_smp period, rounded to 10 ps
# A lane port that faces the top's registers gets one period in all, 60% of it at the top. A scan
# input keeps 40% outside the block in functional mode, where it is idle.
set lane_port_outside [expr {round(60.0 * $smp_period) / 100.0}]
set scan_in_outside [expr {round(40.0 * $smp_period) / 100.0}]
