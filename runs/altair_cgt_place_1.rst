========================================
Top placement 1: congestion in the band
========================================

The placed top of the trial run (commit 7e70bc8) overflowed at a quick global route. We ran the
layout stages of both levels in a development folder, lane first and its abstract from the placed
lane, then ``global_route -allow_congestion -verbose`` with ``write_guides`` on ``4_place.odb``, with
the layer adjustments of the settings. The nets that cross the band were counted from the guides
with ``scripts/band_crossings.py`` and the maps drawn with ``scripts/congestion_picture.py``. The
final state is commit ad0762d. All slack here is estimated on placed wires with ideal clocks.

Before
======

::

  [WARNING GRT-9012] 4% of the die asks for more than detailed routing can fill, up to 445% near (1915.2, 1569.6) um.
  [INFO GRT-9011] Tightest area (1915.2, 1569.6) (1944.0, 1598.4) um: 445% of what detailed routing can fill; 3.9% of the die is above 100%.
  Total           979569        321804           32.85%            15 / 11 / 15851

.. image:: altair_cgt_place_1_before.png
   :width: 100%

Over an output buffer only Metal5 runs east and west, because the SRAM blocks Metal1 to Metal4.
The band at output buffer 1 (x 1950 um) has about 600 tracks that way: 440 on Metal5 over the
buffer and 170 on Metal3 and Metal5 in its 48 um channel, where the output stage's own registers,
tie cells and pin wires also sit. Metal5 over the buffer is reached only from the gaps at its ends.
575 nets crossed there:

.. list-table::
   :header-rows: 1

   * - nets at x 1950 um
     - before
     - after
   * - lane 0's beat, to the parser
     - 98
     - 0
   * - scan_en tree
     - 71
     - 11
   * - slots of lanes 0 and 1
     - 57
     - 88
   * - table, frame and page nets to every lane
     - 78
     - 79
   * - probes to status (lanes 0 and 1 before, 2 and 3 after)
     - 48
     - 48
   * - space stage to output stages 0 and 1
     - 86
     - 55
   * - frame timer to output stages 0 and 1
     - 15
     - 19
   * - status word and strobes to packer 0
     - 24
     - 0
   * - output stage 1 and packer 1
     - 50
     - 51
   * - all
     - 575
     - 407

The parser's nets to the timer and status (about 70) now cross output buffer 0 instead, which
carries 297 nets where it carried 272.

The causes, largest first:

- The repairs buffered 588 nets against switching neighbours, which no sign-off limit asks for.
  Repeating the repair on one placement with and without those buffers gave 1,724 and 589 buffers,
  977 and 261 of them in the rows under the output buffers. Each such buffer pulls its wires from
  Metal5 down into the channel and back up on TopMetal1, which has about one free track per gcell
  over a buffer (the red columns in the picture).
- The lanes' north pins stood along the whole edge, 7 tracks apart, so 163 of the 258 lay under an
  output buffer and reached the band only through its channel.
- The parser, timer, status and space stage shared the gap between buffers 1 and 2, so buffer 1
  carried lane 0's 96-bit beat, both lanes' slots and probes and the status word back to packer 0.
- The scan_en tree was built before the final placement, along snake bands across the whole die:
  111 mm of half-perimeter, 71 of its nets across buffer 1.
- Packer 1's region took the east end of buffer 1's channel, where every wire of that channel
  leaves.

The table, frame, page and probe nets were already one net each along the band (43 to 45 table
nets at every cut), so that candidate needed no change. An RTL change does not help either. With
the space stage split into the output stages, the four lanes' slots would run along the whole band
(176 nets at buffer 1) in place of the slots and writes now (172).

Fix
===

- Lane pins over the lane's logic column, west of its SRAMs and so west of the top's buffer, two
  tracks apart (commit f8e7ffa). The lane's own quick global route improved too, from 1,638 to 523
  overflowed tracks and from 138% to 102% at the worst, this with its repairs' switching-neighbour
  buffers gone as well.
- Parser over lane 0, timer and status over lane 1, space stage over lane 2.
- Packers in the channel heads and the next gap's west edge, out of the buffers' channels, and no
  cells in the channels below the lanes' top.
- Three SRAM straps of Metal5 over each output buffer (were six), above the periphery.
- The settings hook at placement too, so repairs leave out the switching-neighbour buffers (commit
  85a7a1e), and the scan_en tree rebuilt by the repair after global placement (about 39 mm).

Trials, each at global route of the placed top:

.. list-table::
   :header-rows: 1

   * - state
     - overflowed tracks
     - worst gcell
     - die over 100%
   * - trial placement
     - 15,851
     - 445%
     - 3.9%
   * - lane pins, parser over lane 0, three SRAM straps, scan_en tree rebuilt
     - 13,039
     - 402%
     - 3.7%
   * - and no switching-neighbour buffers
     - 1,897
     - 179%
     - 2.0%
   * - and timer, status, space stage and packers as above
     - 350
     - 110%
     - 0.3%
   * - the same at commit ad0762d, where placement estimates wires from the extraction rules
     - 830
     - 115%
     - 0.4%

The last two differ by the extraction rules that the settings hook now brings to placement: the
wires come out about 0.27 fF/um, so the repair puts in 650 buffers where it put in 290, and more of
them stand under the buffers.

Rejected, each worse than the state before it: repair buffers moved from under the buffers to the
buffers' ends (601 against 350, they crowd the mouths of the channels); output buffers turned to
face north with their channel under the band's top (1,444, 280% where lane, buffer and channel
meet, and -0.24 ns); the output stages held in their own channels by regions (24,040); a repeater
in every gap on the table, frame, page and probe nets (1,057, and the repair still split the
1.1 mm segments). Moving the buffers up or down within the band was not tried as a run: the band is
48.6 um taller than a buffer, and 40 um of that must stay in front of the pins.

After
=====

::

  [INFO GRT-9011] Tightest area (2001.6, 1540.8) (2030.4, 1569.6) um: 115% of what detailed routing can fill; 0.4% of the die is above 100%.
  Total           992075        263304           26.54%             6 /  3 / 830

.. image:: altair_cgt_place_1_after.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - overflowed tracks
     - 15,851
     - 830
   * - worst gcell
     - 445%
     - 115%
   * - die over 100%
     - 3.9%
     - 0.4%
   * - nets across the band at buffers 0, 1, 2
     - 272, 575, 367
     - 297, 407, 296
   * - WNS slow, placed
     - +1.175 ns
     - +0.162 ns
   * - cell area
     - 151,345 um2
     - 147,451 um2
   * - utilization
     - 48.3%
     - 48.1%

The floorplan check passes on both levels (``scripts/check_floorplan.tcl``, 0 failures), with its
new items for the units' gaps and the lanes' pins. The worst path is now the frame timer's arrival
frame over lane 1 into the parser's commit check over lane 0, a crossing from clk_smp to clk_d4 timed
at one clk_smp period (+0.16 ns).

Still open: 830 tracks over, in the east half of buffer 1's channel, where output stage 1's wires
(about 65 at x 2000 um) meet the band's nets that the repair buffers there pull down. The
re-derived outline adds to the band. With the lane at 985 x 1390 um (die 4108.8 x 1712.3 um, band
272 um) the same scripts gave 332 tracks and 110%, with the lane placed at 51.9%. Not run here: the
clock tree, repairs and routing, and the lane's routed abstract.
