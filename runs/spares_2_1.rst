==========================================
Spare cells: insertion and closure (2.1)
==========================================

Release 2.1 puts spare groups into both levels after global placement (flow/spares.tcl, sourced by
the place stage), as the Altair-CGT specification gives them in section Release 2.1: spare cells for
metal-only changes. This record follows the runs that decided the stage and the closure, and
compares the release 2.1 build with a rebuild of release 2.0. The release build is a fresh clone of
d0279ab built with ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (runs/release_2_1.rst). Release
2.0 was rebuilt from bb4824c with ``make signoff THREADS=8`` in a clone of its own, and its layouts
and figures came out as release 2.0's (runs/rebuilds.rst).

Placement of the groups
=======================

The stage reads every standard-cell register with its clock tree on the legal placement, the divider
registers as a tree of their own. Candidate points lie on a lattice of 20 um by five rows over the
core, where a group's rows clear every macro with its halo, every blockage and the keep-outs. Points
are then taken greedily by the registers that they reach, counted to the far corner of the group's
rows within 230 um. The release build's place logs give:

::

    cgt_lane:   spares: 1197 registers on the trees clk_d4 clk_smp
                spares: 1293 candidate points reach a register
                spares: 15 groups, 260 cells with 20 flops, 3175 um2, 0.24 points of utilization; chains 609, 608
    altair_cgt: spares: 1514 registers on the trees clk_d2 clk_d4 clk_smp root
                spares: 1015 candidate points reach a register
                spares: 19 groups, 334 cells with 30 flops, 4318 um2, 0.28 points of utilization; chains 772, 772

.. list-table::
   :header-rows: 1

   * - level
     - groups by area
     - spare flops
   * - ``cgt_lane``
     - 4 along the logic column, 3 in the south strip (in the crossing region), 3 in the NCO channel,
       2 in the middle gap, 3 in the slot channel
     - 15 ``clk_smp``, 5 ``clk_d4``
   * - ``altair_cgt``
     - 8 in the channels under the output buffers, 5 at the packers (two at packer 1), 3 in the
       parser's gap, one by the frame timer and status, one by the space stage, one in the clocking
       region of the south strip
     - 18 ``clk_smp``, 8 ``clk_d2``, 3 ``clk_d4``, 1 at the ``clk_smp`` root

The groups of each area, their places and every spare flop's chain position are in the integration
notes, section Spare cells.

The plan before placement had counted about 15 groups in a lane and 18 at the top. The top's nine
``clk_d2`` flops serve the packers and the output registers along the band, whose ``clk_smp``
registers outnumber them, and the group in the clocking region carries four flops (``clk_smp``,
``clk_d2``, ``clk_d4`` and the root). On the routed levels the floorplan check measured the
farthest cell of the nearest group from any register and the nearest spare flop of each register's
tree (``make check-final``):

::

    cgt_lane:   check: spare_reach pass: 1197 registers, 0 without a whole group within 250 um, farthest group 222.7 um
                check: spare_flop_reach pass: 0 registers without a spare flop of their tree within 250 um, farthest 218.0 um
                check: spare_keep_outs pass: 0 spare cells in 118 keep-outs
    altair_cgt: check: spare_reach pass: 1514 registers, 0 without a whole group within 250 um, farthest group 225.1 um
                check: spare_flop_reach pass: 0 registers without a spare flop of their tree within 250 um, farthest 225.1 um
                check: spare_keep_outs pass: 0 spare cells in 131 keep-outs

Pictures of the routed levels with the spare cells highlighted (``make picture-spares``):
runs/cgt_lane_2_1_spares.png and runs/altair_cgt_2_1_spares.png.

Runs that decided the stage
===========================

**First full build, before the fixes below.** The lane signed off but for its record, and the own
checks failed on the top in four places:

::

    FAIL utilization altair_cgt finish: 51.13% over a core of 1565435 um2, target 50% within 1.0 points
    check: scan_enable_tree FAIL: 2 nets over a fanout of 8 net8835:10 net8640:10
    check: spare_reach FAIL: 1514 registers, 1 without a whole group within 250 um, farthest group 250.1 um
    check: spare_keep_outs FAIL: 5 spare cells in 131 keep-outs {spare_clocking_0_flop_clk_d4 in clock multiplexer ...

The two scan_en nets held eight loads and two antenna diodes, which the check had counted as loads;
a diode takes no data and is no load of the tree, and the check now leaves it out. A read data
register of output buffer 3 had moved 10 um after placement, and the reach had been planned to the
group's point, 205 um, so its far cells ended at 250.1 um; the reach is now planned to the far corner
of the group's rows at 230 um. The clock multiplexers' padding, legalized in the tree stage, pushed
the clocking group within 30 um of the multiplexers; the spare cells are now fixed once the place
stage has legalized them, and the plan keeps 40 um from the multiplexers. The synthesized netlists
use ``a22oi`` 907 and 850 times against ``mux2`` 2 and 10 times, and ``xnor2`` 386 and 269 times
against ``xor2`` 265 and 118 times, so the group takes an A22OI for the MUX2 and an XNOR2 for the
XOR2, 7.3 um2 less a group. The top's utilization moved with the placement by about 0.3 points
between builds at the same number of spares (51.13% here, 50.65% on the release build, 50.5% on
release 2.0); the spares themselves take 0.28 points.

**Second build.** Both lane configurations failed one removal check at fast:

::

    fail removal/func/fast_1p32V_m40C: -0.007619 ns (at least 0), rst_d4_n to
      u_reset_d4.reset_register_n$_DFF_PN0_/RESET_B; 1 of 257 endpoints miss

The lane's reset ports have a minimum input delay of 0 from the mean clock arrival, which the timer
reads at the register nearest the mean. The flow's final timing took a spare ``clk_d4`` flop at
0.479 ns as that register, the sign-off the input register's bit 38 at 0.434 ns, so the flow saw
+0.037 ns and left the path alone. The repairs now keep 0.1 ns of hold at the registers behind the
reset ports, as at the SRAMs, and the path ends at +0.132 ns in the flow's view.

The flat clock check of that build then failed on ``clk_d4`` insertion (one register at 5.377 ns,
limit 5.35) and on ``scan_clk`` (eight at 4.840 ns, limit 4.85), and a rebuild of the lane failed the
lane's skew from ``clk_d4`` to ``clk_smp`` (0.313 ns, limit 0.3). The routed lane read its ``clk_d4``
registers 0.093 ns earlier than its ``clk_smp`` registers, where release 2.0's came out level by
chance, because the tree stage balances the two roots on estimates. The lane's ECO stage
(flow/eco_cgt_lane.tcl) now pads the ``clk_d4`` root on the routed, extracted wires; with one more
pad the two means came within 0.035 ns, and the flat check passed every insertion and skew target.

The ECO stage
=============

The top's clock balancing in the ECO stage measured on the router's extraction, which read the mean
``clk_smp`` register 0.115 ns later than the sign-off (runs/flow_correlation_2_0.rst), with a fixed
allowance of 0.03 ns. It now reads each corner's parasitics from the sign-off's extractor at the
start of every round (``read_routed_parasitics``), and the allowance is gone. The timer stays the
router's: on the release build its final branch figures and the finish stage's, read on the same
parasitics, agree within 0.007 ns. Within a round, the sizes of new pads are chosen on wires that are
not extracted yet, and the next round measures them again. The shift branch's 0.09 ns allowance
stays as measured in release 1.0.

Before and after
================

Release 2.0 rebuilt from bb4824c against the release 2.1 build, from their sign-off reports and own
checks (``scripts/release_compare.py``):

.. include:: spares_2_1_compare.rst

Every slack that lost more than 20 ps is at the top and keeps a wide margin:

* Functional setup at slow, -0.084 ns at both grades (+0.372 ns at 125 MHz). The worst path is now
  the configuration compare path, ``u_frame_timer.arrival_frame[1]`` to
  ``u_config_parser.rejected_commits[6]``, where release 2.0's worst was the output buffer 3 read
  (+0.456 ns). The compare path runs from the frame timer's region over lane 1 to the parser's over
  lane 0, both of which now hold spare groups, and it was +0.629 ns in release 2.0. Its cells were
  placed again with the groups in place; which moves cost the 0.26 ns was not traced.
* Shift setup at slow, -0.094 ns (+1.508 ns at 125 MHz, +2.203 ns at 115 MHz): the test-mode reset
  from ``rst_n`` to ``u_frame_timer.arrival_frame[1]``, the same frame timer register, against its
  one-period bound.
* Shift setup at typ, -0.033 ns, on the same path.
* Flat shift setup at fast, -0.216 ns, on a lockup latch into the parser, still +8.414 ns.

Hold, which binds at fast, did not get worse anywhere: the worst flat hold is +0.044 ns (+0.041 ns in
release 2.0), now on the lane's fill flag from ``u_table_port.fill_done`` to ``fill_sample``, with
the serializer capture at +0.059 ns, and the sign-off's worst hold is +0.071 ns in the lane and
+0.110 ns at the top. The lane's setup at slow gained 0.031 ns and its rotator adder stays its first
path.

What was not run
================

The spare cells are not exercised by any test of the function: their outputs are open and the
flops' ``Q`` reaches only the next flop's ``SCD``, so only the scan shift and the floorplan check
touch them. No metal-only change was made on this base, so the antenna and timing figures of a fix
that uses the spares are not known.
