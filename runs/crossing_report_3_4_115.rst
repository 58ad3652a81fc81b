Crossing report, 115 MHz grade
==============================

Written by scripts/crossing_report.py from the flat timing of the layouts at the flow's finish stage, at revision 44c0ca2, and from the constraint files listed under Exceptions. Slack is in ns. The flat timing reads each lane's netlist and parasitics under the top, one mode and corner in each session, with the 5% on-chip variation of the constraints. The constraints are those of the 115 MHz grade (clk_smp 8.695 ns), whose crossing bound of one clk_smp period, 8.695 ns, constraints/grades.tcl gives.

Lanes' crossing registers
-------------------------

The input register launches on clk_d4 and the serializer captures on the next clk_smp edge. Fast-corner hold on this pair is the known risk of the clock plan.

.. list-table::
   :header-rows: 1
   :widths: 10 8 10 10 62

   * - lane
     - corner
     - setup
     - hold
     - worst hold path
   * - u_lane0
     - slow
     - 6.543
     - 0.476
     - ``u_lane0/u_input_register.beat_data[68]$_DFF_P_/Q`` to ``u_lane0/u_serializer.shift[68]$_DFF_P_/D``
   * - u_lane1
     - slow
     - 6.622
     - 0.404
     - ``u_lane1/u_input_register.beat_data[68]$_DFF_P_/Q`` to ``u_lane1/u_serializer.shift[68]$_DFF_P_/D``
   * - u_lane2
     - slow
     - 6.611
     - 0.412
     - ``u_lane2/u_input_register.beat_data[68]$_DFF_P_/Q`` to ``u_lane2/u_serializer.shift[68]$_DFF_P_/D``
   * - u_lane3
     - slow
     - 6.616
     - 0.402
     - ``u_lane3/u_input_register.beat_data[68]$_DFF_P_/Q`` to ``u_lane3/u_serializer.shift[68]$_DFF_P_/D``
   * - u_lane0
     - fast
     - 7.772
     - 0.111
     - ``u_lane0/u_input_register.beat_data[15]$_DFF_P_/Q`` to ``u_lane0/u_serializer.shift[15]$_DFF_P_/D``
   * - u_lane1
     - fast
     - 7.831
     - 0.058
     - ``u_lane1/u_input_register.beat_data[15]$_DFF_P_/Q`` to ``u_lane1/u_serializer.shift[15]$_DFF_P_/D``
   * - u_lane2
     - fast
     - 7.825
     - 0.060
     - ``u_lane2/u_input_register.beat_data[15]$_DFF_P_/Q`` to ``u_lane2/u_serializer.shift[15]$_DFF_P_/D``
   * - u_lane3
     - fast
     - 7.829
     - 0.052
     - ``u_lane3/u_input_register.beat_data[15]$_DFF_P_/Q`` to ``u_lane3/u_serializer.shift[15]$_DFF_P_/D``

Counter clear
-------------

The parser's clear register launches on clk_d4 and the status counters on clk_smp capture on the next clk_smp edge, timed at one clk_smp period (8.695 ns) with no exception.

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 10 62

   * - corner
     - timed at
     - setup
     - hold
     - worst setup path
   * - slow
     - 8.695
     - 4.660
     - 1.414
     - ``u_config_parser.clear_counters$_DFF_PN0_/Q`` to ``u_frame_timer.moves[1]$_DFFE_PN0P_/D``
   * - fast
     - 8.695
     - 7.093
     - 0.444
     - ``u_config_parser.clear_counters$_DFF_PN0_/Q`` to ``u_frame_timer.moves[1]$_DFFE_PN0P_/D``

Clock pairs
-----------

Each cell holds the worst setup and hold slack of the paths launched by the row's clock and captured by the column's, port delays included. An empty cell has no path. Between two functional clocks the cell also gives the longest time from launching to capturing edge over the pair's paths (timed at), which must be one clk_smp period (8.695 ns) or less. A setup check bounded by a max_delay shows as max_delay.

func mode, slow corner
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - launch / capture
     - clk_d2
     - clk_d4
     - clk_smp
   * - clk_d2
     - setup 4.106, hold 0.440
     - setup 5.793, max_delay 6.684, hold 0.899, timed at 8.695
     -  
   * - clk_d4
     -  
     - setup 19.187, hold 0.384
     - setup 2.273, hold 0.402, timed at 8.695
   * - clk_smp
     - setup 3.252, hold 0.208, timed at 8.695
     - setup 1.590, hold 0.258, timed at 8.695
     - setup 1.079, hold 0.309

func mode, fast corner
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - launch / capture
     - clk_d2
     - clk_d4
     - clk_smp
   * - clk_d2
     - setup 7.564, hold 0.153
     - setup 7.368, max_delay 7.760, hold 0.312, timed at 8.695
     -  
   * - clk_d4
     -  
     - setup 20.477, hold 0.122
     - setup 5.704, hold 0.052, timed at 8.695
   * - clk_smp
     - setup 3.702, hold 0.039, timed at 8.695
     - setup 3.722, hold 0.079, timed at 8.695
     - setup 3.261, hold 0.037

shift mode, slow corner
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - launch / capture
     - scan_clk
   * - scan_clk
     - setup 6.053, hold 0.200

shift mode, fast corner
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - launch / capture
     - scan_clk
   * - scan_clk
     - setup 8.837, hold 0.016

Resets
------

Recovery and removal at the registers' reset pins, and the bound on the asynchronous reset pin (max_delay), which starts on no clock.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - launch
     - capture
     - check
     - slack
     - endpoint
   * - func
     - slow
     - clk_d2
     - clk_d2
     - recovery
     - 13.403
     - ``u_packer3.out_sof$_DFF_PN0_/RESET_B``
   * - func
     - slow
     - clk_d2
     - clk_d2
     - removal
     - 2.442
     - ``u_packer0.out_sof$_DFF_PN0_/RESET_B``
   * - func
     - slow
     - clk_d4
     - clk_d4
     - recovery
     - 31.177
     - ``u_lane2/u_reset_d4.reset_register_n$_DFF_PN0_/RESET_B``
   * - func
     - slow
     - clk_d4
     - clk_d4
     - removal
     - 0.877
     - ``u_lane0/u_table_port.copy_request$_DFF_PN0_/RESET_B``
   * - func
     - slow
     - clk_d4
     - clk_smp
     - recovery
     - 5.223
     - ``u_config_parser.config_beat$_DFFE_PN0P_/RESET_B``
   * - func
     - slow
     - clk_d4
     - clk_smp
     - removal
     - 2.298
     - ``u_config_parser.config_beat$_DFFE_PN0P_/RESET_B``
   * - func
     - slow
     - clk_smp
     - clk_smp
     - recovery
     - 2.061
     - ``u_frame_timer.frame_toggle$_DFFE_PN0P_/RESET_B``
   * - func
     - slow
     - clk_smp
     - clk_smp
     - removal
     - 0.860
     - ``u_clocking.sync_sampled$_DFF_PN0_/RESET_B``
   * - func
     - slow
     - unclocked
     - clk_d2
     - max_delay
     - 5.718
     - ``u_packer3.out_valid$_DFF_PN0_/RESET_B``
   * - func
     - slow
     - unclocked
     - clk_smp
     - max_delay
     - 7.244
     - ``u_clocking.u_reset_divider.second_stage$_DFF_PN0_/RESET_B``
   * - func
     - slow
     - unclocked
     - clk_d4
     - max_delay
     - 7.245
     - ``u_clocking.u_reset_d4.second_stage$_DFF_PN0_/RESET_B``
   * - func
     - slow
     - unclocked
     - unclocked
     - max_delay
     - 7.508
     - ``u_clocking.u_reset_d2._01_/A1``
   * - func
     - fast
     - clk_d2
     - clk_d2
     - recovery
     - 15.599
     - ``u_packer3.out_sof$_DFF_PN0_/RESET_B``
   * - func
     - fast
     - clk_d2
     - clk_d2
     - removal
     - 0.980
     - ``u_packer0.out_sof$_DFF_PN0_/RESET_B``
   * - func
     - fast
     - clk_d4
     - clk_d4
     - recovery
     - 33.092
     - ``u_lane2/u_reset_d4.reset_register_n$_DFF_PN0_/RESET_B``
   * - func
     - fast
     - clk_d4
     - clk_d4
     - removal
     - 0.316
     - ``u_lane2/u_table_port.copy_request$_DFF_PN0_/RESET_B``
   * - func
     - fast
     - clk_d4
     - clk_smp
     - recovery
     - 7.170
     - ``u_config_parser.config_beat$_DFFE_PN0P_/RESET_B``
   * - func
     - fast
     - clk_d4
     - clk_smp
     - removal
     - 0.862
     - ``u_config_parser.config_beat$_DFFE_PN0P_/RESET_B``
   * - func
     - fast
     - clk_smp
     - clk_smp
     - recovery
     - 6.082
     - ``u_frame_timer.frame_toggle$_DFFE_PN0P_/RESET_B``
   * - func
     - fast
     - clk_smp
     - clk_smp
     - removal
     - 0.292
     - ``u_clocking.sync_sampled$_DFF_PN0_/RESET_B``
   * - func
     - fast
     - unclocked
     - clk_d2
     - max_delay
     - 7.560
     - ``u_packer3.out_valid$_DFF_PN0_/RESET_B``
   * - func
     - fast
     - unclocked
     - clk_d4
     - max_delay
     - 8.157
     - ``u_clocking.u_reset_d4.second_stage$_DFF_PN0_/RESET_B``
   * - func
     - fast
     - unclocked
     - clk_smp
     - max_delay
     - 8.157
     - ``u_clocking.u_reset_divider.second_stage$_DFF_PN0_/RESET_B``
   * - func
     - fast
     - unclocked
     - unclocked
     - max_delay
     - 8.252
     - ``u_clocking.u_reset_d2._01_/A1``
   * - shift
     - slow
     - unclocked
     - scan_clk
     - max_delay
     - 2.349
     - ``u_lane0/u_input_time_stage.go_read$_DFF_PN0_/RESET_B``
   * - shift
     - fast
     - unclocked
     - scan_clk
     - max_delay
     - 6.259
     - ``u_lane0/u_input_time_stage.go_read$_DFF_PN0_/RESET_B``

Exceptions
----------

Every exception, case analysis and clock made on an inner pin in the constraint files, with the comment that gives its reason.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - file
     - exception
     - reason
   * - constraints/altair_cgt.func.sdc:14
     - ``create_generated_clock -name clk_d2 -source [get_ports clk_smp] -master_clock clk_smp -divide_by 2 $mux_d2``
     - Divided clocks. Generated on the output of the test multiplexer after each divider register, where the clock roots begin. The divider registers themselves sit ahead of the roots and clock nothing but them.
   * - constraints/altair_cgt.func.sdc:15
     - ``create_generated_clock -name clk_d4 -source [get_ports clk_smp] -master_clock clk_smp -divide_by 4 $mux_d4``
     - Divided clocks. Generated on the output of the test multiplexer after each divider register, where the clock roots begin. The divider registers themselves sit ahead of the roots and clock nothing but them.
   * - constraints/altair_cgt.func.sdc:34
     - ``set_max_delay $crossing_bound -from $reset_release -to $reset_capture``
     - Divided-clock crossing. clk_d2 and clk_d4 rise together, so by default a clk_d2 launch half a clk_d4 period in is captured by the next clk_d4 edge, a whole clk_d2 period later. Every crossing among the functional clocks is timed at one clk_smp period. The one such path is the reset release from the clk_d2 synchronizer into the clk_d4 one, bounded here at one clk_smp period, clock latencies included, with its hold check left on the common edge. The other paths from clk_d2 to clk_d4 start on scan lockup latches that open on the falling edge and are already timed at one clk_smp period. No path runs from clk_d4 to clk_d2. A bound between the two clocks themselves would make the crossing check take them as unrelated, and the crossing report fails on any pair of functional clocks timed above one clk_smp period.
   * - constraints/altair_cgt.func.sdc:40
     - ``set_case_analysis 0 [get_ports test_mode]``
     - Scan off: test_mode and scan_en are 0 in functional mode
   * - constraints/altair_cgt.func.sdc:41
     - ``set_case_analysis 0 [get_ports scan_en]``
     - Scan off: test_mode and scan_en are 0 in functional mode
   * - constraints/altair_cgt.func.sdc:73
     - ``set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]``
     - Asynchronous reset. rst_n has no clock. It must reach the reset synchronizers' clears within one clk_smp period, and the synchronizers, not a hold check, keep its release clean.
   * - constraints/altair_cgt.func.sdc:74
     - ``set_false_path -hold -from [get_ports rst_n]``
     - Asynchronous reset. rst_n has no clock. It must reach the reset synchronizers' clears within one clk_smp period, and the synchronizers, not a hold check, keep its release clean.
   * - constraints/altair_cgt.shift.sdc:20
     - ``set_case_analysis 1 [get_ports test_mode]``
     - Scan shift: test_mode and scan_en are 1
   * - constraints/altair_cgt.shift.sdc:21
     - ``set_case_analysis 1 [get_ports scan_en]``
     - Scan shift: test_mode and scan_en are 1
   * - constraints/altair_cgt.shift.sdc:48
     - ``set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]``
     - Asynchronous reset. In test mode the synchronizers are bypassed and rst_n reaches the clears straight from its pin. It must arrive within one clk_smp period, and is held high throughout a shift, so it has no hold check.
   * - constraints/altair_cgt.shift.sdc:49
     - ``set_false_path -hold -from [get_ports rst_n]``
     - Asynchronous reset. In test mode the synchronizers are bypassed and rst_n reaches the clears straight from its pin. It must arrive within one clk_smp period, and is held high throughout a shift, so it has no hold check.
   * - constraints/cgt_lane.func.sdc:15
     - ``set_case_analysis 0 [get_ports test_mode]``
     - Scan off: test_mode and scan_en are 0 in functional mode
   * - constraints/cgt_lane.func.sdc:16
     - ``set_case_analysis 0 [get_ports scan_en]``
     - Scan off: test_mode and scan_en are 0 in functional mode
   * - constraints/cgt_lane.shift.sdc:10
     - ``set_case_analysis 1 [get_ports test_mode]``
     - Scan shift: test_mode and scan_en are 1
   * - constraints/cgt_lane.shift.sdc:11
     - ``set_case_analysis 1 [get_ports scan_en]``
     - Scan shift: test_mode and scan_en are 1
   * - constraints/cgt_lane.shift.sdc:48
     - ``set_max_delay 4.0 -ignore_clock_latency -from $resets``
     - Resets in shift. In test mode the top bypasses its reset synchronizers, so rst_n reaches the lane's reset ports straight from its pin, asynchronously. It must reach every clear within one clk_smp period, and has no hold check because it is held high throughout a shift. Of that period the lane takes 4.0 ns from its reset ports at both grades, and the top keeps the rest from rst_n to them (4.695 ns at 115 MHz, 4.0 ns at 125 MHz).
   * - constraints/cgt_lane.shift.sdc:49
     - ``set_false_path -hold -from $resets``
     - Resets in shift. In test mode the top bypasses its reset synchronizers, so rst_n reaches the lane's reset ports straight from its pin, asynchronously. It must reach every clear within one clk_smp period, and has no hold check because it is held high throughout a shift. Of that period the lane takes 4.0 ns from its reset ports at both grades, and the top keeps the rest from rst_n to them (4.695 ns at 115 MHz, 4.0 ns at 125 MHz).
