Crossing report
===============

Written by scripts/crossing_report.py from the flat timing of the layouts at the flow's finish stage, at revision 8fcd60e, and from the constraint files listed under Exceptions. Slack is in ns. The flat timing reads each lane's netlist and parasitics under the top, one mode and corner in each session, with the 5% on-chip variation of the constraints.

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
     - 6.620
     - 0.467
     - ``u_lane0/u_input_register.beat_data[41]$_DFF_P_/Q`` to ``u_lane0/u_serializer.shift[41]$_DFF_P_/D``
   * - u_lane1
     - slow
     - 6.725
     - 0.364
     - ``u_lane1/u_input_register.beat_data[41]$_DFF_P_/Q`` to ``u_lane1/u_serializer.shift[41]$_DFF_P_/D``
   * - u_lane2
     - slow
     - 6.738
     - 0.349
     - ``u_lane2/u_input_register.beat_data[41]$_DFF_P_/Q`` to ``u_lane2/u_serializer.shift[41]$_DFF_P_/D``
   * - u_lane3
     - slow
     - 6.649
     - 0.438
     - ``u_lane3/u_input_register.beat_data[41]$_DFF_P_/Q`` to ``u_lane3/u_serializer.shift[41]$_DFF_P_/D``
   * - u_lane0
     - fast
     - 7.759
     - 0.146
     - ``u_lane0/u_input_register.beat_data[41]$_DFF_P_/Q`` to ``u_lane0/u_serializer.shift[41]$_DFF_P_/D``
   * - u_lane1
     - fast
     - 7.807
     - 0.100
     - ``u_lane1/u_input_register.beat_data[41]$_DFF_P_/Q`` to ``u_lane1/u_serializer.shift[41]$_DFF_P_/D``
   * - u_lane2
     - fast
     - 7.820
     - 0.087
     - ``u_lane2/u_input_register.beat_data[41]$_DFF_P_/Q`` to ``u_lane2/u_serializer.shift[41]$_DFF_P_/D``
   * - u_lane3
     - fast
     - 7.769
     - 0.135
     - ``u_lane3/u_input_register.beat_data[41]$_DFF_P_/Q`` to ``u_lane3/u_serializer.shift[41]$_DFF_P_/D``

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
     - setup 3.415, hold 0.348
     - setup 5.013, hold 0.643
     -  
   * - clk_d4
     -  
     - setup 19.647, hold 0.394
     - setup 2.610, hold 0.297
   * - clk_smp
     - setup 3.394, hold 0.270
     - setup 1.759, hold 0.595
     - setup 1.066, hold 0.256

func mode, fast corner
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - launch / capture
     - clk_d2
     - clk_d4
     - clk_smp
   * - clk_d2
     - setup 7.185, hold 0.129
     - setup 7.207, hold 0.197
     -  
   * - clk_d4
     -  
     - setup 20.628, hold 0.112
     - setup 5.806, hold 0.050
   * - clk_smp
     - setup 3.768, hold 0.104
     - setup 3.772, hold 0.210
     - setup 3.263, hold 0.051

shift mode, slow corner
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - launch / capture
     - scan_clk
   * - scan_clk
     - setup 5.454, hold 0.237

shift mode, fast corner
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - launch / capture
     - scan_clk
   * - scan_clk
     - setup 8.682, hold 0.051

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
     - 13.601
     - ``u_packer3.out_valid$_DFF_PN0_/RESET_B``
   * - func
     - slow
     - clk_d2
     - clk_d2
     - removal
     - 1.997
     - ``u_packer1.out_valid$_DFF_PN0_/RESET_B``
   * - func
     - slow
     - clk_d4
     - clk_d4
     - recovery
     - 29.899
     - ``u_lane0/u_reset_d4.reset_register_n$_DFF_PN0_/RESET_B``
   * - func
     - slow
     - clk_d4
     - clk_d4
     - removal
     - 0.962
     - ``u_lane0/u_probe.probe_select[4]$_DFF_PN0_/RESET_B``
   * - func
     - slow
     - clk_d4
     - clk_smp
     - recovery
     - 4.750
     - ``u_config_parser.config_beat$_DFFE_PN0P_/RESET_B``
   * - func
     - slow
     - clk_d4
     - clk_smp
     - removal
     - 2.751
     - ``u_config_parser.config_beat$_DFFE_PN0P_/RESET_B``
   * - func
     - slow
     - clk_smp
     - clk_smp
     - recovery
     - 2.517
     - ``u_lane3/u_reset_smp.reset_register_n$_DFF_PN0_/RESET_B``
   * - func
     - slow
     - clk_smp
     - clk_smp
     - removal
     - 0.973
     - ``u_lane2/u_input_time_stage.slot_port[0]$_DFF_PN0_/RESET_B``
   * - func
     - slow
     - unclocked
     - clk_d2
     - max_delay
     - 7.566
     - ``u_clocking.u_reset_d2.second_stage$_DFF_PN0_/RESET_B``
   * - func
     - slow
     - unclocked
     - clk_d4
     - max_delay
     - 7.569
     - ``u_clocking.u_reset_d4.first_stage$_DFF_PN0_/RESET_B``
   * - func
     - slow
     - unclocked
     - clk_smp
     - max_delay
     - 7.570
     - ``u_clocking.u_reset_divider.second_stage$_DFF_PN0_/RESET_B``
   * - func
     - slow
     - unclocked
     - unclocked
     - max_delay
     - 7.889
     - ``u_clocking.u_reset_divider._01_/A1``
   * - func
     - fast
     - clk_d2
     - clk_d2
     - recovery
     - 15.708
     - ``u_packer3.out_valid$_DFF_PN0_/RESET_B``
   * - func
     - fast
     - clk_d2
     - clk_d2
     - removal
     - 0.797
     - ``u_packer1.out_valid$_DFF_PN0_/RESET_B``
   * - func
     - fast
     - clk_d4
     - clk_d4
     - recovery
     - 32.716
     - ``u_lane0/u_reset_d4.reset_register_n$_DFF_PN0_/RESET_B``
   * - func
     - fast
     - clk_d4
     - clk_d4
     - removal
     - 0.350
     - ``u_lane1/u_table_port.request_address[6]$_DFFE_PN0P_/RESET_B``
   * - func
     - fast
     - clk_d4
     - clk_smp
     - recovery
     - 6.951
     - ``u_config_parser.config_beat$_DFFE_PN0P_/RESET_B``
   * - func
     - fast
     - clk_d4
     - clk_smp
     - removal
     - 1.073
     - ``u_config_parser.config_beat$_DFFE_PN0P_/RESET_B``
   * - func
     - fast
     - clk_smp
     - clk_smp
     - recovery
     - 6.270
     - ``u_lane3/u_reset_smp.reset_register_n$_DFF_PN0_/RESET_B``
   * - func
     - fast
     - clk_smp
     - clk_smp
     - removal
     - 0.348
     - ``u_lane1/u_input_time_stage.slot_port[0]$_DFF_PN0_/RESET_B``
   * - func
     - fast
     - unclocked
     - clk_d2
     - max_delay
     - 8.277
     - ``u_clocking.u_reset_d2.second_stage$_DFF_PN0_/RESET_B``
   * - func
     - fast
     - unclocked
     - clk_smp
     - max_delay
     - 8.277
     - ``u_clocking.u_reset_divider.second_stage$_DFF_PN0_/RESET_B``
   * - func
     - fast
     - unclocked
     - clk_d4
     - max_delay
     - 8.277
     - ``u_clocking.u_reset_d4.first_stage$_DFF_PN0_/RESET_B``
   * - func
     - fast
     - unclocked
     - unclocked
     - max_delay
     - 8.387
     - ``u_clocking.u_reset_divider._01_/A1``
   * - shift
     - slow
     - unclocked
     - scan_clk
     - max_delay
     - 0.049
     - ``u_lane3/u_nco.read_address[7]$_DFF_PN0_/RESET_B``
   * - shift
     - slow
     - unclocked
     - unclocked
     - max_delay
     - 3.447
     - ``lane_pin_diode_1037/A``
   * - shift
     - fast
     - unclocked
     - scan_clk
     - max_delay
     - 5.543
     - ``u_lane3/u_nco.read_address[7]$_DFF_PN0_/RESET_B``
   * - shift
     - fast
     - unclocked
     - unclocked
     - max_delay
     - 6.790
     - ``lane_pin_diode_1037/A``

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
