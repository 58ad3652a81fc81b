Crossing report
===============

Written by scripts/crossing_report.py from the flat timing of the layouts at the flow's finish stage, at revision 9ad31af, and from the constraint files listed under Exceptions. Slack is in ns. The flat timing reads each lane's netlist and parasitics under the top, one mode and corner in each session, with the 5% on-chip variation of the constraints.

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
     - 6.019
     - 0.426
     - ``u_lane0/u_input_register.beat_data[53]$_DFF_P_/Q`` to ``u_lane0/u_serializer.shift[53]$_DFF_P_/D``
   * - u_lane1
     - slow
     - 6.124
     - 0.309
     - ``u_lane1/u_input_register.beat_data[53]$_DFF_P_/Q`` to ``u_lane1/u_serializer.shift[53]$_DFF_P_/D``
   * - u_lane2
     - slow
     - 6.096
     - 0.344
     - ``u_lane2/u_input_register.beat_data[53]$_DFF_P_/Q`` to ``u_lane2/u_serializer.shift[53]$_DFF_P_/D``
   * - u_lane3
     - slow
     - 6.080
     - 0.356
     - ``u_lane3/u_input_register.beat_data[53]$_DFF_P_/Q`` to ``u_lane3/u_serializer.shift[53]$_DFF_P_/D``
   * - u_lane0
     - fast
     - 7.636
     - 0.080
     - ``u_lane0/u_input_register.beat_data[53]$_DFF_P_/Q`` to ``u_lane0/u_serializer.shift[53]$_DFF_P_/D``
   * - u_lane1
     - fast
     - 7.677
     - 0.036
     - ``u_lane1/u_input_register.beat_data[53]$_DFF_P_/Q`` to ``u_lane1/u_serializer.shift[53]$_DFF_P_/D``
   * - u_lane2
     - fast
     - 7.678
     - 0.036
     - ``u_lane2/u_input_register.beat_data[53]$_DFF_P_/Q`` to ``u_lane2/u_serializer.shift[53]$_DFF_P_/D``
   * - u_lane3
     - fast
     - 7.666
     - 0.045
     - ``u_lane3/u_input_register.beat_data[53]$_DFF_P_/Q`` to ``u_lane3/u_serializer.shift[53]$_DFF_P_/D``

Clock pairs
-----------

Each cell holds the worst setup and hold slack of the paths launched by the row's clock and captured by the column's, port delays included. An empty cell has no path.

func mode, slow corner
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - launch / capture
     - clk_d2
     - clk_d4
     - clk_smp
   * - clk_d2
     - setup 3.479, hold 0.614
     - setup 5.179, hold 0.604
     -  
   * - clk_d4
     -  
     - setup 19.211, hold 0.410
     - setup 2.381, hold 0.256
   * - clk_smp
     - setup 3.292, hold 0.405
     - setup 1.437, hold 0.496
     - setup 1.024, hold 0.197

func mode, fast corner
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - launch / capture
     - clk_d2
     - clk_d4
     - clk_smp
   * - clk_d2
     - setup 7.107, hold 0.204
     - setup 7.338, hold 0.177
     -  
   * - clk_d4
     -  
     - setup 20.503, hold 0.139
     - setup 5.810, hold 0.036
   * - clk_smp
     - setup 3.708, hold 0.207
     - setup 3.737, hold 0.174
     - setup 3.249, hold 0.026

shift mode, slow corner
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - launch / capture
     - scan_clk
   * - scan_clk
     - setup 5.686, hold 0.197

shift mode, fast corner
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - launch / capture
     - scan_clk
   * - scan_clk
     - setup 8.777, hold 0.026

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
     - 13.811
     - ``u_packer3.out_valid$_DFF_PN0_/RESET_B``
   * - func
     - slow
     - clk_d2
     - clk_d2
     - removal
     - 1.970
     - ``u_packer1.out_valid$_DFF_PN0_/RESET_B``
   * - func
     - slow
     - clk_d4
     - clk_d4
     - recovery
     - 29.459
     - ``u_lane0/u_reset_d4.reset_register_n$_DFF_PN0_/RESET_B``
   * - func
     - slow
     - clk_d4
     - clk_d4
     - removal
     - 0.861
     - ``u_lane1/u_probe.probe_select[0]$_DFF_PN0_/RESET_B``
   * - func
     - slow
     - clk_d4
     - clk_smp
     - recovery
     - 4.383
     - ``u_config_parser.config_beat$_DFFE_PN0P_/RESET_B``
   * - func
     - slow
     - clk_d4
     - clk_smp
     - removal
     - 3.073
     - ``u_config_parser.config_beat$_DFFE_PN0P_/RESET_B``
   * - func
     - slow
     - clk_smp
     - clk_smp
     - recovery
     - 2.454
     - ``u_lane0/u_reset_smp.reset_register_n$_DFF_PN0_/RESET_B``
   * - func
     - slow
     - clk_smp
     - clk_smp
     - removal
     - 1.147
     - ``u_lane1/u_input_time_stage.slot_port[0]$_DFF_PN0_/RESET_B``
   * - func
     - slow
     - unclocked
     - clk_d4
     - max_delay
     - 7.603
     - ``u_clocking.u_reset_d4.second_stage$_DFF_PN0_/RESET_B``
   * - func
     - slow
     - unclocked
     - clk_smp
     - max_delay
     - 7.617
     - ``u_clocking.u_reset_divider.first_stage$_DFF_PN0_/RESET_B``
   * - func
     - slow
     - unclocked
     - unclocked
     - max_delay
     - 7.912
     - ``u_clocking.u_reset_divider._01_/A1``
   * - func
     - slow
     - unclocked
     - clk_d2
     - max_delay
     - 8.015
     - ``u_clocking.u_reset_d2.first_stage$_DFF_PN0_/RESET_B``
   * - func
     - fast
     - clk_d2
     - clk_d2
     - recovery
     - 15.739
     - ``u_packer3.out_valid$_DFF_PN0_/RESET_B``
   * - func
     - fast
     - clk_d2
     - clk_d2
     - removal
     - 0.848
     - ``u_packer1.out_valid$_DFF_PN0_/RESET_B``
   * - func
     - fast
     - clk_d4
     - clk_d4
     - recovery
     - 32.592
     - ``u_lane0/u_reset_d4.reset_register_n$_DFF_PN0_/RESET_B``
   * - func
     - fast
     - clk_d4
     - clk_d4
     - removal
     - 0.317
     - ``u_lane2/u_probe.probe_select[0]$_DFF_PN0_/RESET_B``
   * - func
     - fast
     - clk_d4
     - clk_smp
     - recovery
     - 6.857
     - ``u_config_parser.config_beat$_DFFE_PN0P_/RESET_B``
   * - func
     - fast
     - clk_d4
     - clk_smp
     - removal
     - 1.148
     - ``u_config_parser.config_beat$_DFFE_PN0P_/RESET_B``
   * - func
     - fast
     - clk_smp
     - clk_smp
     - recovery
     - 6.264
     - ``u_lane0/u_reset_smp.reset_register_n$_DFF_PN0_/RESET_B``
   * - func
     - fast
     - clk_smp
     - clk_smp
     - removal
     - 0.411
     - ``u_lane2/u_input_time_stage.slot_data[10]$_DFF_PN0_/RESET_B``
   * - func
     - fast
     - unclocked
     - clk_d4
     - max_delay
     - 8.290
     - ``u_clocking.u_reset_d4.second_stage$_DFF_PN0_/RESET_B``
   * - func
     - fast
     - unclocked
     - clk_smp
     - max_delay
     - 8.294
     - ``u_clocking.u_reset_divider.first_stage$_DFF_PN0_/RESET_B``
   * - func
     - fast
     - unclocked
     - unclocked
     - max_delay
     - 8.398
     - ``u_clocking.u_reset_divider._01_/A1``
   * - func
     - fast
     - unclocked
     - clk_d2
     - max_delay
     - 8.446
     - ``u_clocking.u_reset_d2.first_stage$_DFF_PN0_/RESET_B``
   * - shift
     - slow
     - unclocked
     - scan_clk
     - max_delay
     - 0.002
     - ``u_lane0/u_nco.read_address[4]$_DFF_PN0_/RESET_B``
   * - shift
     - slow
     - unclocked
     - unclocked
     - max_delay
     - 3.667
     - ``lane_pin_diode_260/A``
   * - shift
     - fast
     - unclocked
     - scan_clk
     - max_delay
     - 5.551
     - ``u_lane0/u_nco.read_address[4]$_DFF_PN0_/RESET_B``
   * - shift
     - fast
     - unclocked
     - unclocked
     - max_delay
     - 6.880
     - ``lane_pin_diode_260/A``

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
   * - constraints/altair_cgt.func.sdc:23
     - ``set_case_analysis 0 [get_ports test_mode]``
     - Scan off: test_mode and scan_en are 0 in functional mode
   * - constraints/altair_cgt.func.sdc:24
     - ``set_case_analysis 0 [get_ports scan_en]``
     - Scan off: test_mode and scan_en are 0 in functional mode
   * - constraints/altair_cgt.func.sdc:56
     - ``set_max_delay 8.695 -ignore_clock_latency -from [get_ports rst_n]``
     - Asynchronous reset. rst_n has no clock. It must reach the reset synchronizers' clears within one clk_smp period, and the synchronizers, not a hold check, keep its release clean.
   * - constraints/altair_cgt.func.sdc:57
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
   * - constraints/cgt_lane.shift.sdc:46
     - ``set_max_delay 8.695 -ignore_clock_latency -from $resets``
     - Resets in shift. In test mode the top bypasses its reset synchronizers, so rst_n reaches the lane's reset ports straight from its pin, asynchronously. It must reach every clear within one clk_smp period, and has no hold check because it is held high throughout a shift.
   * - constraints/cgt_lane.shift.sdc:47
     - ``set_false_path -hold -from $resets``
     - Resets in shift. In test mode the top bypasses its reset synchronizers, so rst_n reaches the lane's reset ports straight from its pin, asynchronously. It must reach every clear within one clk_smp period, and has no hold check because it is held high throughout a shift.
