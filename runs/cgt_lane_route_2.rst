==================================================
Lane, shift-mode output hold and the output window
==================================================

With wires estimated from the extraction rules, the second pass (commit 92a09cb with the stage
scripts of the first pass and the rules) came out at +1.063 ns setup slow and +0.073 ns hold fast,
extracted, and the clk_d4 to clk_smp skew fell to 0.155 ns. The sign-off's slack and electrical
checks on that layout gave::

    PASS  electrical   19 of 19 items passed
    FAIL  slack        36 of 39 items passed
      fail output_hold/shift/slow_1p08V_125C: -0.46294 ns, 44 of 171 endpoints miss
      fail output_hold/shift/typ_1p20V_25C: -0.67656 ns, 168 of 171 endpoints miss
      fail output_hold/shift/fast_1p32V_m40C: -0.79646 ns (at least 0),
           u_input_time_stage.slot_data[0]$_DFF_PN0_/Q to slot_data[0]; 171 of 171 endpoints miss

The shift constraints give every output -1.0 ns of minimum output delay, so every output needs
1.0 ns of hold after the mean clock arrival, and the flow had repaired the functional mode alone.
The repairs now run in four scenes, both modes at both corners, and the scenes are defined before
the constraints are read, so that each mode's port delays find their reference register.

That exposed a narrow window on the outputs. In ``func`` an output must arrive within
8.695 - 5.22 - 0.25 = 3.225 ns of the mean clock at the slow corner, and in ``shift`` no earlier
than 1.05 ns at the fast corner. With the 5% derates on both sides, the path's slow delay may be at
most 2.78 times its fast delay, and the cells run from 2.64 (sg13g2_dlygate4sd3_1) to 2.74
(the scan flop's clock to Q) times. That leaves about 0.1 ns at the slow corner for the hold margin
and for the skew between the launching register and the reference register, which changes with
the corner. With a hold margin of 0.1 ns the repair padded ``probe_phase[3]`` with four delay cells
to 1.208 ns fast, which is 3.233 ns slow (its register is 0.116 ns later than the reference at the
slow corner and 0.044 ns earlier at the fast one), and func setup failed by 0.083 ns on 15
outputs.

The general hold margin went down to 0.02 ns. The SRAMs keep 0.1 ns, through 0.13 ns of hold
uncertainty on their clock pins during the repairs alone (the constraints give 0.05). The same
layout then also failed the sign-off's parasitics check on the 152 nets of the scan_en tree, whose
names equal their buffers' names, so that a SPEF reader took ``NET:NODE`` for a pin; the clock tree
stage now renames such nets (57087fd). The final pass is in the finishing record.

.. list-table::
   :header-rows: 1

   * - figure (extracted)
     - func-only repair
     - both modes, margin 0.1 ns
     - both modes, margin 0.02 ns and 0.1 ns at the SRAMs
   * - setup WNS func slow
     - +1.063 ns
     - -0.083 ns
     - -0.057 ns (sign-off +0.018 ns)
   * - hold WNS func fast
     - +0.073 ns
     - +0.075 ns
     - +0.060 ns
   * - hold WNS shift fast
     - -0.80 ns (sign-off)
     - +0.034 ns
     - +0.008 ns (sign-off +0.011 ns)
   * - hold buffers (tree and global route)
     - 204 and 67
     - 894 and 208
     - 944 and 459

The layout cannot widen the window much: the cells leave 3 to 5% between the two budgets, and the
output registers' skew against the reference takes most of it. The constraints can open it. In
``shift`` the top's registers take their scan input, so the functional outputs are not captured
there, and only ``scan_out`` would need the shift budget. This is open with the constraints.
