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
     - 6.410
     - 0.401
     - ``u_lane0/u_input_register.beat_data[87]$_DFF_P_/Q`` to ``u_lane0/u_serializer.shift[87]$_DFFE_PP_/D``
   * - u_lane1
     - slow
     - 6.307
     - 0.495
     - ``u_lane1/u_input_register.beat_data[87]$_DFF_P_/Q`` to ``u_lane1/u_serializer.shift[87]$_DFFE_PP_/D``
   * - u_lane2
     - slow
     - 6.433
     - 0.389
     - ``u_lane2/u_input_register.beat_data[87]$_DFF_P_/Q`` to ``u_lane2/u_serializer.shift[87]$_DFFE_PP_/D``
   * - u_lane3
     - slow
     - 6.287
     - 0.514
     - ``u_lane3/u_input_register.beat_data[87]$_DFF_P_/Q`` to ``u_lane3/u_serializer.shift[87]$_DFFE_PP_/D``
   * - u_lane0
     - fast
     - 7.740
     - 0.070
     - ``u_lane0/u_input_register.beat_data[87]$_DFF_P_/Q`` to ``u_lane0/u_serializer.shift[87]$_DFFE_PP_/D``
   * - u_lane1
     - fast
     - 7.739
     - 0.072
     - ``u_lane1/u_input_register.beat_data[87]$_DFF_P_/Q`` to ``u_lane1/u_serializer.shift[87]$_DFFE_PP_/D``
   * - u_lane2
     - fast
     - 7.722
     - 0.093
     - ``u_lane2/u_input_register.beat_data[87]$_DFF_P_/Q`` to ``u_lane2/u_serializer.shift[87]$_DFFE_PP_/D``
   * - u_lane3
     - fast
     - 7.687
     - 0.119
     - ``u_lane3/u_input_register.beat_data[87]$_DFF_P_/Q`` to ``u_lane3/u_serializer.shift[87]$_DFFE_PP_/D``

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
     - 3.984
     - 1.626
     - ``u_config_parser.clear_counters$_DFF_PN0_/Q`` to ``u_space_stage.collisions[2]$_DFF_PN0_/D``
   * - fast
     - 8.695
     - 6.854
     - 0.501
     - ``u_config_parser.clear_counters$_DFF_PN0_/Q`` to ``u_space_stage.collisions[2]$_DFF_PN0_/D``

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
     - setup 4.146, hold 0.468
     - setup 5.703, max_delay 6.327, hold 1.031, timed at 8.695
     -  
   * - clk_d4
     -  
     - setup 19.093, hold 0.370
     - setup 2.290, hold 0.389, timed at 8.695
   * - clk_smp
     - setup 2.433, hold 0.462, timed at 8.695
     - setup 1.508, hold 0.422, timed at 8.695
     - setup 1.132, hold 0.310

func mode, fast corner
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - launch / capture
     - clk_d2
     - clk_d4
     - clk_smp
   * - clk_d2
     - setup 7.540, hold 0.164
     - setup 7.422, max_delay 7.624, hold 0.370, timed at 8.695
     -  
   * - clk_d4
     -  
     - setup 20.472, hold 0.105
     - setup 5.705, hold 0.070, timed at 8.695
   * - clk_smp
     - setup 3.456, hold 0.155, timed at 8.695
     - setup 3.809, hold 0.198, timed at 8.695
     - setup 3.441, hold 0.089

shift mode, slow corner
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - launch / capture
     - scan_clk
   * - scan_clk
     - setup 6.126, hold 0.311

shift mode, fast corner
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - launch / capture
     - scan_clk
   * - scan_clk
     - setup 8.801, hold 0.061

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
     - 13.796
     - ``u_packer3.out_sof$_DFF_PN0_/RESET_B``
   * - func
     - slow
     - clk_d2
     - clk_d2
     - removal
     - 2.539
     - ``u_packer1.out_sof$_DFF_PN0_/RESET_B``
   * - func
     - slow
     - clk_d4
     - clk_d4
     - recovery
     - 28.969
     - ``u_config_parser.probe_subchannel[6]$_DFFE_PN0P_/RESET_B``
   * - func
     - slow
     - clk_d4
     - clk_d4
     - removal
     - 1.008
     - ``u_lane0/u_table_port.request_select$_DFF_PN0_/RESET_B``
   * - func
     - slow
     - clk_d4
     - clk_smp
     - recovery
     - 3.221
     - ``u_config_parser.config_beat$_DFFE_PN0P_/RESET_B``
   * - func
     - slow
     - clk_d4
     - clk_smp
     - removal
     - 3.985
     - ``u_config_parser.config_beat$_DFFE_PN0P_/RESET_B``
   * - func
     - slow
     - clk_smp
     - clk_smp
     - recovery
     - 2.733
     - ``u_packer3.pair_valid$_DFFE_PN0P_/RESET_B``
   * - func
     - slow
     - clk_smp
     - clk_smp
     - removal
     - 0.876
     - ``u_lane2/u_input_time_stage.control_tag[3]$_DFF_PN0_/RESET_B``
   * - func
     - slow
     - unclocked
     - clk_d2
     - max_delay
     - 6.218
     - ``u_packer3.out_valid$_DFF_PN0_/RESET_B``
   * - func
     - slow
     - unclocked
     - clk_d4
     - max_delay
     - 7.373
     - ``u_clocking.u_reset_d4.second_stage$_DFF_PN0_/RESET_B``
   * - func
     - slow
     - unclocked
     - clk_smp
     - max_delay
     - 7.759
     - ``u_clocking.u_reset_smp.second_stage$_DFF_PN0_/RESET_B``
   * - func
     - slow
     - unclocked
     - unclocked
     - max_delay
     - 7.803
     - ``u_clocking.u_reset_d4._01_/A1``
   * - func
     - fast
     - clk_d2
     - clk_d2
     - recovery
     - 15.827
     - ``u_packer3.out_sof$_DFF_PN0_/RESET_B``
   * - func
     - fast
     - clk_d2
     - clk_d2
     - removal
     - 0.813
     - ``u_packer1.out_sof$_DFF_PN0_/RESET_B``
   * - func
     - fast
     - clk_d4
     - clk_d4
     - recovery
     - 32.576
     - ``u_config_parser.probe_subchannel[6]$_DFFE_PN0P_/RESET_B``
   * - func
     - fast
     - clk_d4
     - clk_d4
     - removal
     - 0.351
     - ``u_lane0/u_table_port.request_select$_DFF_PN0_/RESET_B``
   * - func
     - fast
     - clk_d4
     - clk_smp
     - recovery
     - 6.648
     - ``u_config_parser.config_beat$_DFFE_PN0P_/RESET_B``
   * - func
     - fast
     - clk_d4
     - clk_smp
     - removal
     - 1.282
     - ``u_config_parser.config_beat$_DFFE_PN0P_/RESET_B``
   * - func
     - fast
     - clk_smp
     - clk_smp
     - recovery
     - 6.400
     - ``u_packer3.pair_valid$_DFFE_PN0P_/RESET_B``
   * - func
     - fast
     - clk_smp
     - clk_smp
     - removal
     - 0.306
     - ``u_lane2/u_input_time_stage.control_tag[3]$_DFF_PN0_/RESET_B``
   * - func
     - fast
     - unclocked
     - clk_d2
     - max_delay
     - 7.650
     - ``u_packer3.out_valid$_DFF_PN0_/RESET_B``
   * - func
     - fast
     - unclocked
     - clk_d4
     - max_delay
     - 8.294
     - ``u_clocking.u_reset_d4.second_stage$_DFF_PN0_/RESET_B``
   * - func
     - fast
     - unclocked
     - clk_smp
     - max_delay
     - 8.348
     - ``u_clocking.u_reset_smp.second_stage$_DFF_PN0_/RESET_B``
   * - func
     - fast
     - unclocked
     - unclocked
     - max_delay
     - 8.411
     - ``u_clocking.u_reset_d4._01_/A1``
   * - shift
     - slow
     - unclocked
     - scan_clk
     - max_delay
     - 2.812
     - ``u_packer3.pair_valid$_DFFE_PN0P_/RESET_B``
   * - shift
     - fast
     - unclocked
     - scan_clk
     - max_delay
     - 6.583
     - ``u_lane0/u_nco.word_first$_DFF_PN0_/RESET_B``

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
