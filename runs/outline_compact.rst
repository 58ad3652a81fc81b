=====================================
Compact outline derived and frozen
=====================================

Compact's outline was derived from B0's routed cell areas in the release 3.0 build (own utilization
check at 8ff077e): 168,883 um2 of cells in a lane and 187,747 um2 in the top's own core. With two
512x32 and two 256x32 macros a lane holds 493,834 um2 of SRAM, so 53% needs a lane core of about
1,250,400 um2, and the top's own core at 50% about 1,580,700 um2. Lane widths on the 0.48 um site
grid and heights on the 3.78 um row grid were tried, each with the die that four lanes, their
39.84 um channels and strip and B0's margins give at 2.4:1, and the outline that lay nearest both
targets was taken. The specification's section Release 3.1 gives the figures.

.. list-table::
   :header-rows: 1

   * - candidate lane
     - die
     - lane
     - top
     - chosen
   * - 960.48 x 1323.00 um
     - 4010.88 x 1674.54 um (2.395:1)
     - 52.98%
     - 49.80%
     - yes
   * - 960.96 x 1323.00 um
     - 4012.80 x 1674.54 um
     - 52.96%
     - 49.77%
     -
   * - 960.00 x 1323.00 um
     - 4008.96 x 1670.76 um (2.400:1)
     - 53.01%
     - 50.30%
     -
   * - 961.44 x 1323.00 um
     - 4014.72 x 1674.54 um
     - 52.93%
     - 49.75%
     -

The placed trial of the first Compact build held both levels below their targets, as placement
does before the tree and repairs: the lane at 51.8% and the top at 47.6%. Routed, the lane came to
53.0% (169,055 um2 of cells) and the top to 49.7% (187,012 um2), both within a point of their
targets. Derived again from those routed cells, the outline came out the same, and it is frozen at
960.48 x 1323.00 um for a lane (1,270,715 um2 against the goal of 1,280,000 um2) and 4010.88 x
1674.54 um for the die (6,716,379 um2 against 6,755,000 um2). The north band is 302.4 um, which
holds an output buffer and an 82.6 um channel under it.

The figures of the first build are the flow's own (``make PRODUCT=compact route-lane route-top``,
at 2d9bbea's outline with the first column gaps); the record's own utilization check on the release
build gives those of the frozen layouts (runs/compact_3_1.rst).
