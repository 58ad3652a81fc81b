Crossing report
===============

Written by scripts/crossing_report.py from the flat timing of the layouts at the flow's finish stage, at revision 553a823, and from the constraint files listed under Exceptions. Slack is in ns. The flat timing reads each lane's netlist and parasitics under the top, one mode and corner in each session, with the 5% on-chip variation of the constraints.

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
     - 6.546
     - 0.596
     - ``u_lane0/u_input_register.beat_data[3]$_DFF_P_/Q`` to ``u_lane0/u_serializer.shift[3]$_DFF_P_/D``
   * - u_lane1
     - slow
     - 6.636
     - 0.506
     - ``u_lane1/u_input_register.beat_data[3]$_DFF_P_/Q`` to ``u_lane1/u_serializer.shift[3]$_DFF_P_/D``
   * - u_lane2
     - slow
     - 6.645
     - 0.493
     - ``u_lane2/u_input_register.beat_data[3]$_DFF_P_/Q`` to ``u_lane2/u_serializer.shift[3]$_DFF_P_/D``
   * - u_lane3
     - slow
     - 6.632
     - 0.512
     - ``u_lane3/u_input_register.beat_data[3]$_DFF_P_/Q`` to ``u_lane3/u_serializer.shift[3]$_DFF_P_/D``
   * - u_lane0
     - fast
     - 7.678
     - 0.242
     - ``u_lane0/u_input_register.beat_data[3]$_DFF_P_/Q`` to ``u_lane0/u_serializer.shift[3]$_DFF_P_/D``
   * - u_lane1
     - fast
     - 7.734
     - 0.193
     - ``u_lane1/u_input_register.beat_data[3]$_DFF_P_/Q`` to ``u_lane1/u_serializer.shift[3]$_DFF_P_/D``
   * - u_lane2
     - fast
     - 7.740
     - 0.185
     - ``u_lane2/u_input_register.beat_data[3]$_DFF_P_/Q`` to ``u_lane2/u_serializer.shift[3]$_DFF_P_/D``
   * - u_lane3
     - fast
     - 7.720
     - 0.206
     - ``u_lane3/u_input_register.beat_data[3]$_DFF_P_/Q`` to ``u_lane3/u_serializer.shift[3]$_DFF_P_/D``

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
     - 4.801
     - 1.804
     - ``u_config_parser.clear_counters$_DFF_PN0_/Q`` to ``u_space_stage.collisions[6]$_DFF_PN0_/D``
   * - fast
     - 8.695
     - 7.006
     - 0.722
     - ``u_config_parser.clear_counters$_DFF_PN0_/Q`` to ``u_space_stage.collisions[6]$_DFF_PN0_/D``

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
     - setup 3.303, hold 0.512
     - setup 4.557, max_delay 6.941, hold 0.740, timed at 8.695
     -  
   * - clk_d4
     -  
     - setup 19.598, hold 0.333
     - setup 2.400, hold 0.446, timed at 8.695
   * - clk_smp
     - setup 3.407, hold 0.332, timed at 8.695
     - setup 1.053, hold 0.566, timed at 8.695
     - setup 1.037, hold 0.296

func mode, fast corner
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - launch / capture
     - clk_d2
     - clk_d4
     - clk_smp
   * - clk_d2
     - setup 7.079, hold 0.179
     - setup 7.162, max_delay 7.787, hold 0.315, timed at 8.695
     -  
   * - clk_d4
     -  
     - setup 20.598, hold 0.141
     - setup 5.698, hold 0.163, timed at 8.695
   * - clk_smp
     - setup 3.820, hold 0.080, timed at 8.695
     - setup 3.886, hold 0.109, timed at 8.695
     - setup 3.415, hold 0.016

shift mode, slow corner
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - launch / capture
     - scan_clk
   * - scan_clk
     - setup 5.381, hold 0.307

shift mode, fast corner
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - launch / capture
     - scan_clk
   * - scan_clk
     - setup 8.604, hold 0.047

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
     - 13.534
     - ``u_packer3.out_sof$_DFF_PN0_/RESET_B``
   * - func
     - slow
     - clk_d2
     - clk_d2
     - removal
     - 2.137
     - ``u_packer1.out_valid$_DFF_PN0_/RESET_B``
   * - func
     - slow
     - clk_d4
     - clk_d4
     - recovery
     - 30.544
     - ``u_config_parser.probe_request_subchannel[3]$_DFFE_PN0P_/RESET_B``
   * - func
     - slow
     - clk_d4
     - clk_d4
     - removal
     - 0.877
     - ``u_lane3/u_table_port.count[7]$_DFFE_PN0P_/RESET_B``
   * - func
     - slow
     - clk_d4
     - clk_smp
     - recovery
     - 4.567
     - ``u_config_parser.config_beat$_DFFE_PN0P_/RESET_B``
   * - func
     - slow
     - clk_d4
     - clk_smp
     - removal
     - 2.918
     - ``u_config_parser.config_beat$_DFFE_PN0P_/RESET_B``
   * - func
     - slow
     - clk_smp
     - clk_smp
     - recovery
     - 3.725
     - ``u_frame_timer.check_valid$_DFFE_PN0P_/RESET_B``
   * - func
     - slow
     - clk_smp
     - clk_smp
     - removal
     - 0.790
     - ``u_lane0/u_probe.captured_phase[0]$_DFFE_PN0P_/RESET_B``
   * - func
     - slow
     - unclocked
     - clk_d4
     - max_delay
     - 7.462
     - ``u_clocking.u_reset_d4.second_stage$_DFF_PN0_/RESET_B``
   * - func
     - slow
     - unclocked
     - clk_smp
     - max_delay
     - 7.465
     - ``u_clocking.u_reset_smp.second_stage$_DFF_PN0_/RESET_B``
   * - func
     - slow
     - unclocked
     - clk_d2
     - max_delay
     - 7.480
     - ``u_clocking.u_reset_d2.first_stage$_DFF_PN0_/RESET_B``
   * - func
     - slow
     - unclocked
     - unclocked
     - max_delay
     - 7.778
     - ``u_clocking.u_reset_smp._01_/A1``
   * - func
     - fast
     - clk_d2
     - clk_d2
     - recovery
     - 15.671
     - ``u_packer3.out_sof$_DFF_PN0_/RESET_B``
   * - func
     - fast
     - clk_d2
     - clk_d2
     - removal
     - 0.860
     - ``u_packer1.out_valid$_DFF_PN0_/RESET_B``
   * - func
     - fast
     - clk_d4
     - clk_d4
     - recovery
     - 33.096
     - ``u_config_parser.probe_request_subchannel[3]$_DFFE_PN0P_/RESET_B``
   * - func
     - fast
     - clk_d4
     - clk_d4
     - removal
     - 0.319
     - ``u_lane1/u_table_port.request_address[6]$_DFFE_PN0P_/RESET_B``
   * - func
     - fast
     - clk_d4
     - clk_smp
     - recovery
     - 6.968
     - ``u_config_parser.config_beat$_DFFE_PN0P_/RESET_B``
   * - func
     - fast
     - clk_d4
     - clk_smp
     - removal
     - 1.059
     - ``u_config_parser.config_beat$_DFFE_PN0P_/RESET_B``
   * - func
     - fast
     - clk_smp
     - clk_smp
     - recovery
     - 6.791
     - ``u_frame_timer.check_valid$_DFFE_PN0P_/RESET_B``
   * - func
     - fast
     - clk_smp
     - clk_smp
     - removal
     - 0.291
     - ``u_lane1/u_probe.captured_phase[0]$_DFFE_PN0P_/RESET_B``
   * - func
     - fast
     - unclocked
     - clk_d4
     - max_delay
     - 8.237
     - ``u_clocking.u_reset_d4.second_stage$_DFF_PN0_/RESET_B``
   * - func
     - fast
     - unclocked
     - clk_smp
     - max_delay
     - 8.237
     - ``u_clocking.u_reset_smp.second_stage$_DFF_PN0_/RESET_B``
   * - func
     - fast
     - unclocked
     - clk_d2
     - max_delay
     - 8.243
     - ``u_clocking.u_reset_d2.first_stage$_DFF_PN0_/RESET_B``
   * - func
     - fast
     - unclocked
     - unclocked
     - max_delay
     - 8.345
     - ``u_clocking.u_reset_smp._01_/A1``
   * - shift
     - slow
     - unclocked
     - scan_clk
     - max_delay
     - 3.394
     - ``u_frame_timer.frame_run$_DFFE_PN0P_/RESET_B``
   * - shift
     - fast
     - unclocked
     - scan_clk
     - max_delay
     - 6.710
     - ``u_lane0/u_nco.word_odd$_DFF_PN0_/RESET_B``

Exceptions
----------

Every exception, case analysis and clock made on an inner pin in the constraint files, with the comment that gives its reason.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - file
     - exception
     - reason
   * - constraints/altair_cgt.func.sdc:11
     - ``create_generated_clock -name clk_d2 -source [get_ports clk_smp] -master_clock clk_smp -divide_by 2 $mux_d2``
     - Divided clocks. Generated on the output of the test multiplexer after each divider register, where the clock roots begin. The divider registers themselves sit ahead of the roots and clock nothing but them.
   * - constraints/altair_cgt.func.sdc:12
     - ``create_generated_clock -name clk_d4 -source [get_ports clk_smp] -master_clock clk_smp -divide_by 4 $mux_d4``
     - Divided clocks. Generated on the output of the test multiplexer after each divider register, where the clock roots begin. The divider registers themselves sit ahead of the roots and clock nothing but them.
   * - constraints/altair_cgt.func.sdc:30
     - ``set_max_delay 8.695 -from $reset_release -to $reset_capture``
     - Divided-clock crossing. clk_d2 and clk_d4 rise together, so by default a clk_d2 launch at 17.39 ns is captured by the clk_d4 edge at 34.78 ns, a whole clk_d2 period later. Every crossing among the functional clocks is timed at one clk_smp period. The one such path is the reset release from the clk_d2 synchronizer into the clk_d4 one, bounded here at 8.695 ns, clock latencies included, with its hold check left on the common edge. The other paths from clk_d2 to clk_d4 start on scan lockup latches that open on the falling edge and are already timed at 8.695 ns. No path runs from clk_d4 to clk_d2. A bound between the two clocks themselves would make the crossing check take them as unrelated, and the crossing report fails on any pair of functional clocks timed above 8.695 ns.
   * - constraints/altair_cgt.func.sdc:36
     - ``set_case_analysis 0 [get_ports test_mode]``
     - Scan off: test_mode and scan_en are 0 in functional mode
   * - constraints/altair_cgt.func.sdc:37
     - ``set_case_analysis 0 [get_ports scan_en]``
     - Scan off: test_mode and scan_en are 0 in functional mode
   * - constraints/altair_cgt.func.sdc:69
     - ``set_max_delay 8.695 -ignore_clock_latency -from [get_ports rst_n]``
     - Asynchronous reset. rst_n has no clock. It must reach the reset synchronizers' clears within one clk_smp period, and the synchronizers, not a hold check, keep its release clean.
   * - constraints/altair_cgt.func.sdc:70
     - ``set_false_path -hold -from [get_ports rst_n]``
     - Asynchronous reset. rst_n has no clock. It must reach the reset synchronizers' clears within one clk_smp period, and the synchronizers, not a hold check, keep its release clean.
   * - constraints/altair_cgt.shift.sdc:17
     - ``set_case_analysis 1 [get_ports test_mode]``
     - Scan shift: test_mode and scan_en are 1
   * - constraints/altair_cgt.shift.sdc:18
     - ``set_case_analysis 1 [get_ports scan_en]``
     - Scan shift: test_mode and scan_en are 1
   * - constraints/altair_cgt.shift.sdc:45
     - ``set_max_delay 8.695 -ignore_clock_latency -from [get_ports rst_n]``
     - Asynchronous reset. In test mode the synchronizers are bypassed and rst_n reaches the clears straight from its pin. It must arrive within one clk_smp period, and is held high throughout a shift, so it has no hold check.
   * - constraints/altair_cgt.shift.sdc:46
     - ``set_false_path -hold -from [get_ports rst_n]``
     - Asynchronous reset. In test mode the synchronizers are bypassed and rst_n reaches the clears straight from its pin. It must arrive within one clk_smp period, and is held high throughout a shift, so it has no hold check.
   * - constraints/cgt_lane.func.sdc:12
     - ``set_case_analysis 0 [get_ports test_mode]``
     - Scan off: test_mode and scan_en are 0 in functional mode
   * - constraints/cgt_lane.func.sdc:13
     - ``set_case_analysis 0 [get_ports scan_en]``
     - Scan off: test_mode and scan_en are 0 in functional mode
   * - constraints/cgt_lane.shift.sdc:10
     - ``set_case_analysis 1 [get_ports test_mode]``
     - Scan shift: test_mode and scan_en are 1
   * - constraints/cgt_lane.shift.sdc:11
     - ``set_case_analysis 1 [get_ports scan_en]``
     - Scan shift: test_mode and scan_en are 1
   * - constraints/cgt_lane.shift.sdc:47
     - ``set_max_delay 4.0 -ignore_clock_latency -from $resets``
     - Resets in shift. In test mode the top bypasses its reset synchronizers, so rst_n reaches the lane's reset ports straight from its pin, asynchronously. It must reach every clear within one clk_smp period, and has no hold check because it is held high throughout a shift. Of that period the lane takes 4.0 ns from its reset ports, and the top keeps 4.695 ns from rst_n to them.
   * - constraints/cgt_lane.shift.sdc:48
     - ``set_false_path -hold -from $resets``
     - Resets in shift. In test mode the top bypasses its reset synchronizers, so rst_n reaches the lane's reset ports straight from its pin, asynchronously. It must reach every clear within one clk_smp period, and has no hold check because it is held high throughout a shift. Of that period the lane takes 4.0 ns from its reset ports, and the top keeps 4.695 ns from rst_n to them.
