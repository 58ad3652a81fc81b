=========================
Trial netlist, placement
=========================

Both levels were synthesized from the full RTL and placed at the real clock in a clean clone at
commit 7e70bc8 with ``make place-lane place-top check check-top``. The lane is one layout placed four
times. Its four SRAMs stand in a column on the east edge, and the top holds the lanes along the
south edge under a band with the four output buffers.

.. list-table::
   :header-rows: 1

   * - level
     - cells (synthesis)
     - cell area placed
     - SRAM area
     - utilization
     - WNS slow
     - worst path
   * - cgt_lane
     - 7,888
     - 152,829 um2
     - 548,217 um2
     - 47.0% (target 53%)
     - +1.049 ns
     - NCO accumulator write-back
   * - altair_cgt
     - 4,827
     - 151,345 um2
     - 602,601 um2
     - 48.3% (target 50%)
     - +1.175 ns
     - output buffer read into its capture register

Both levels meet the clock at placement by more than the 5% of the period that the trial asked for.
The slack comes from ideal clocks and estimated wires, so it is an estimate. The floorplan check
passed at both levels (two scan chains each, 757 and 756 flops at the top, every flop chained).

Both levels are far below the requirements' cell estimates (15,000 for a lane, 11,000 for the top),
with ``COEF_WIDTH`` at 16, the widest accepted. The lane keeps its tables, buffers and accumulators
in the SRAMs, so its logic is mainly the rotator (4,138 cells) and the NCO with its sine table
(2,052). No logic was added to reach the estimate.

A quick global route in a development folder, not part of this run, overflowed at the top: about 4%
of the die over capacity, with a hot spot of 445% over and under output buffer 1, where lane 0's
and lane 1's north wires meet the parser, timer and space stage in the gap between buffers 1 and 2.
The lane overflowed at 0.4% of its area. The top's floorplan is being changed for that before the
clock tree is built, and the outline is derived again after the first full pass, because the lane's
cell area is about 60% of the first estimate.

.. image:: altair_cgt_place_trial.png
   :width: 100%
