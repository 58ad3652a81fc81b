==================================
Top sign-off on the frozen outline
==================================

The first whole sign-off of the top on the frozen outline (runs/altair_cgt_route_2.rst, at 35316d3)
failed four checks. Each was traced to its cause and fixed before the second run:

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - cause
     - fix
   * - gatesim
     - every run stopped at time 0 from random start seed 2 on both netlists
     - the lane's page assertion saw a clk_d4 edge that the random start makes at time 0, before
       rst_n was asserted
     - the assertions skip time 0 (d7eb277, assertions only); the lane was signed off again
   * - antenna
     - ratios of 377 and 926 (limit 200) at two lane 1 inputs
     - the route stage's legalization had moved their diodes 63 and 95 um from the pins
     - the eco stage puts a diode within 40 um of every lane input (2d145a5)
   * - electrical
     - 14 pins over the slew limit, worst 2.817 ns against 2.507
     - test_mode's tree is held constant in both modes, so no repair looked at it
     - the eco stage repairs that tree with the constant lifted (836bbe1)
   * - sdc
     - functional output delay of 0 ns on scan_out rejected
     - the budget split gave the top's scan_out no outside share
     - 0.5 ns outside (9ad31af)

The second run, ``signoff run signoff/altair_cgt.toml --record`` at 8edda6b on the top built at
5bb1c8b with the lane signed off at d7eb277, gave SIGNOFF PASS with 30 checks passed (excerpt in
altair_cgt_signoff_2.txt). ``make own-checks CHECK_STAGE=finish`` then passed on the same layouts:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow / hold slack, fast
     - +1.173 ns / +0.026 ns
   * - insertion delay at slow, flat
     - clk_smp 5.010 to 5.258, clk_d2 4.999 to 5.176, clk_d4 4.982 to 5.255, scan_clk 4.974 to 5.254 ns
   * - skew, worst within a domain / between domains
     - 0.280 ns (scan_clk) / 0.243 ns (clk_d4 to clk_smp)
   * - lanes' serializer capture, hold at fast
     - +0.036 ns (u_lane1, flat)
   * - test-mode reset path, rst_n to lane 0's clears, slow
     - 0.002 ns inside its 8.695 ns bound
   * - utilization
     - top 50.57%, lane 53.01%
   * - IR drop, top over its 190 feed points
     - 0.15%
   * - power, workload
     - 169.0 mW, 156.4 mW of it the SRAMs

The test-mode reset path has almost no margin. It runs through cells that the top's repairs never
see, because the lane's timing model is written for functional mode only, and the eco stage leaves
the lanes' reset inputs as routed to keep it.

The reset simulation on the final netlists then failed: ``scan_out[1,3,5,7]`` were unknown for
0.16 us after reset, because each lane's chain 1 still ended on an input register without reset.
The stitching's test for a reset read names only, and synthesis ties a flop without reset to a tie
cell. It now reads the reset pin's driver (aca1bd5). That changes both layouts, so the whole
``make signoff`` was run again from a clean checkout; its record follows in the runs table.
