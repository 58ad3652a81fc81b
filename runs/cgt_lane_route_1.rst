==========================================
Lane, first full pass to the routed layout
==========================================

The lane went from its placement through the new clock tree, routing and finishing stages for the
first time at commit 92a09cb, with the stage scripts as first written (they were committed later,
in ff3d0ed and 99a5304). The stages repaired the functional mode only, with a hold margin of 0.1 ns
everywhere, and estimated wires from the technology LEF's layer values. Routing was clean, but the
extracted layout did not look like the one that the repairs had seen.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree (estimate)
     - global route (estimate)
     - extracted
   * - setup WNS, slow
     - +1.307 ns
     - +1.234 ns
     - +0.157 ns
   * - hold WNS, fast
     - +0.100 ns
     - +0.101 ns
     - +0.108 ns
   * - clk_smp insertion, slow
     - 1.054 ns (spread 0.055)
     - 1.218 ns (spread 0.306)
     - 1.259 ns (spread 0.298)
   * - clk_d4 insertion, slow
     - 1.022 ns
     - 1.049 ns
     - 1.093 ns
   * - worst clk_d4 to clk_smp skew
     - 0.082 ns
     -
     - 0.336 ns (probe_select to captured_phase)

Global routing left 991 tracks over the adjusted capacity on 409 gcell edges, 12 of them with no
free track, tightest at (331, 648) um where the logic column meets the 60 um gap between the
frequency table and the input buffer. The detailed router cleared 4,043 first-pass violations in
its first iteration and ended with no DRC marker and no antenna violation. Utilization was 47.4%
with 159,292 um2 of cells.

Two things went wrong between the estimates and extraction. The worst data path, through the NCO's
sine table into ``u_nco.cosine_magnitude[2]``, had +1.62 ns by the LEF values on the global routes
and +0.157 ns extracted; the same path read -0.52 ns when the platform's extraction rules priced the
global routes. The clock trunk took detours around the SRAM column, which blocks Metal1 to Metal3
and half of Metal4: ``clknet_1_0_0_clk_smp`` was routed with 1,910 um of wire for a 949 um bounding
box, and a leaf net with 1,213 um for 288 um. Registers in the slot channel, fed from a buffer in
the middle gap across the input buffer, came 0.2 ns late.

The fix was to let every stage from the tree on estimate wires from the platform's extraction rules
(the tool layer's stage settings, a95cc53). Built with those estimates, the tree's global-route
spread fell from 0.31 to 0.10 ns in a trial on this placement, and the repairs saw the slow paths.
The next pass is in the record of the second route run.
