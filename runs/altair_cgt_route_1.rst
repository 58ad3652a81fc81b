==============================
Top route 1: trees and routing
==============================

The top was taken from its floorplan to a routed, finished layout at commit 47a7f5e, in a
development folder, with the stages floorplan, scan_swap, pdn, place, cts, route and finish. The
lane under it was placed and routed in the same folder from commit f8e7ffa's pins, and the top read
the lane's abstract of that routed lane, whose models give its internal clock insertion (about
1.1 ns at the slow corner). The GDS was merged with the SRAMs' and that lane's GDS
(``scripts/merge_gds.py``, 667 cells). The clock figures come from ``scripts/check_clocks.tcl``, flat
with each lane's netlist and parasitics, and the slack from one session per mode and corner on the
extracted parasitics.

Clock roots
===========

The tree builder alone left the registers of clk_smp at 1.92 ns, and those of clk_d2 and clk_d4 at
3.90 and 4.33 ns, because the divider registers hung at clk_smp leaves. The domains were 2 ns apart,
and the repair put in 1,633 hold buffers before it gave up. ``flow/cts_altair_cgt.tcl`` now clocks
the four divider registers from the clk_smp root ahead of its tree, evens out the three trees and
pads ahead of the clk_smp multiplexer to the target. scan_clk reached the multiplexers at 2.0 ns,
against 2.5 ns for the padded functional clock, and gets its own padding, with 0.6 to 1.1 ns more on
the branches to the divided roots.

Estimates at the tree stage are not what extraction finds, and the figures moved from run to run:

.. list-table::
   :header-rows: 1

   * - trial (same placement)
     - top clk_smp registers at the tree stage
     - after routing, flat
     - note
   * - aim 5.10 ns
     - 5.115 ns
     - 5.44 ns mean, 5.32 to 5.64
     - every domain above the window
   * - aim 4.78 ns
     - 4.744 ns
     - 5.00 ns mean
     - a lane clk_d4 cluster at 4.81, a parser leaf at 5.76
   * - aim 4.81 ns, lanes' clk_d4 pins a buffer later
     - 4.867 ns
     - 5.18 ns mean, 5.04 to 5.44
     - a parser leaf buffer legalized 100 um from its registers
   * - aim 4.74 ns, last pad sized to the aim
     - 4.760 ns
     - 5.08 ns mean, 4.91 to 5.28
     - clk_d4 parser leaf at 5.63 again
   * - same, tree buffers joined to their registers' regions
     - 4.811 ns
     - 5.23 ns mean, 5.03 to 5.35
     - spread 0.32 ns, but 13 router markers and 287 antenna faults
   * - same, 40 um keep-out at each channel mouth (the layout below)
     - 4.734 ns
     - 5.15 ns mean, 4.97 to 5.29
     - clk_d2 came out 0.27 ns below clk_smp

The legalizer keeps cells that belong to no region out of the regions, which is why the parser's
leaf buffers were pushed out of its gap; the tree buffers now join the regions of their registers.
Lowering the top's placement density to 0.45 to make room spread the band's wiring and overflowed
more (4,157 tracks, 275 antenna faults), and was dropped.

Routing
=======

::

  [INFO GRT-9011] Tightest area (1828.8, 1684.8) (1857.6, 1713.6) um: 122% of what detailed routing can fill; 0.6% of the die is above 100%.
  Total           992075        290448           29.28%             6 /  6 / 1365
  finish: 0 antenna violations, 0 routing rule markers

The global route still overflows by 1,365 tracks, in the band over output buffer 1, but the detailed
router closed it to no markers, with Metal5 carrying 35% of the wire (2.02 m in all). 1,133 diodes
stand at the lanes' pins before global routing. The global router added jumpers on 388 nets, and
the antenna repair one more.

.. image:: altair_cgt_route_1.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup, func slow
     - -0.533 ns, 8 endpoints, -2.265 ns in all (scan_out[0] to [7])
     - 0
   * - hold, func fast
     - -0.013 ns, 1 endpoint (u_output_stage1.checked[21], scan data pin)
     - 0
   * - setup and hold, shift slow and fast
     - +2.912 / +0.123 ns and +6.341 / -0.013 ns
     - 0
   * - insertion clk_smp, slow
     - 4.968 to 5.291 ns, mean 5.146
     - 4.85 to 5.35
   * - insertion clk_d2, slow
     - 4.759 to 5.139 ns, 91 registers below
     - 4.85 to 5.35
   * - insertion clk_d4, slow
     - 5.066 to 5.401 ns, 2 registers above
     - 4.85 to 5.35
   * - insertion scan_clk, slow
     - 4.822 to 5.460 ns, 1,200 registers outside
     - 4.85 to 5.35
   * - skew within and between domains, lane ports
     - all within their limits (clk_smp to clk_d2 0.417 ns, the largest against 0.5)
     - 0.7, 0.5, 0.3 and 0.2 ns
   * - router markers, antenna faults
     - 0, 0
     - 0
   * - cell area, utilization
     - 188,857 um2, 50.7%
     - 50%, within one point

Open
====

- Insertion: the routed roots move by up to 0.2 ns against each other from run to run, which the
  tree-stage estimates cannot foresee, so clk_d2 and scan_clk fall out of the 0.5 ns window. The
  roots need evening out on extracted wires after routing (a metal change of the pad chains), or on
  global routes before detailed routing.
- scan_out[0] to [7] in functional mode: the lane's constraints give its own scan_out path the whole
  5.2 ns that the top's constraints also give the top, and the lane's last chain register takes
  5.9 ns from its clock pin to its scan_out pin. The two levels need that budget split.
- One hold miss of 13 ps at the fast corner, on a scan data pin.
- The clock check's divider-fanout item fails on the lanes' own diode on their clk_d4 input
  (u_lane0/ANTENNA_1), which it counts as a data pin.
- With the outline of the first full pass (die 4.1 x 1.71 mm, lanes 0.985 x 1.39 mm), the top's
  core would be about 1.51 mm2, and these 188,857 um2 of cells with the SRAMs would fill 52% of it.
- Not run: the sign-off command, the flat timing and crossing report, the strict antenna deck, and
  KLayout's DRC and LVS on the merged GDS.
