===========================
Outline derived and frozen
===========================

The first full pass ran on the first estimate of the outline (lanes of 1030 x 1470 um). Its routed
lane came out at 48.5% (175,335 um2 of cells, runs/cgt_lane_finish_1.rst) and its routed top at
50.7% with 188,857 um2 (runs/altair_cgt_route_1.rst). The lane's cells were about 60% of the
estimate, so the outline was derived again, as the specification's Frozen outline section shows.

A first derivation from the first pass's 175,335 um2 gave lanes of 992.64 x 1394.82 um. Routed on
that outline the lane reached only 51.9%, with 159,270 um2 of cells: the first pass carried hold
buffers for a shift-mode output budget that the lane's constraints no longer ask for (commit
5cf78f6). The second derivation took the lane's cells from that run and the top's from the first
routed top, and gave 983.52 x 1375.92 um. The same run then showed one SRAM data pin 4 ps over its
slew limit in the lane's ``--only slack,electrical`` sign-off, which the route stage's 10% repair
margin (bfdf591) removed.

.. list-table::
   :header-rows: 1

   * - lane outline
     - commit
     - cells (um2)
     - utilization
     - WNS slow
     - hold WNS fast
     - router markers
   * - 1030 x 1470
     - 57087fd
     - 175,335
     - 48.5%
     - +0.018 ns
     - +0.011 ns
     - 0
   * - 992.64 x 1394.82
     - 55923ce with the outline edit
     - 159,270
     - 51.9%
     - +1.127 ns
     - +0.033 ns
     - 0
   * - 983.52 x 1375.92
     - 26fc328
     - 158,257
     - 53.0%
     - +1.089 ns
     - +0.048 ns
     - 0

The figures of the last two rows are the finish stage's own (``make route-lane``); the first row is
the lane's whole sign-off at 57087fd. The derived outline was frozen at 26fc328 together with the RTL
at 7d71234.
