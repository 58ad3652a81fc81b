=====================================
Release 2.2: metal-only fix A1
=====================================

A1 is the first change made on the 2.1 base (A0) in metal alone: the parser's four configuration
counters load the clear edge's event in place of zero (specification, section Release 2.2:
metal-only fix A1). This record gives the trace of the compare path that the fix loads, the gate
change as the fix stage made it, the routing rounds, and the figures of the A1 build against A0.
Figures are from the release build (Release build, below) unless a line names another run.

Compare path from 2.0 to 2.1
============================

Before the fix we traced why the top's compare path (``u_frame_timer.arrival_frame[1]`` to
``u_config_parser.rejected_commits[6]``, a ``clk_smp`` to ``clk_d4`` crossing timed at 8.000 ns)
lost 0.257 ns from the 2.0 rebuild (+0.629 ns, then the top's 129th endpoint) to 2.1 (+0.372 ns,
the top's first). Copies of both sign-off timing scripts, with full path reports added,
reproduced each sign-off's reports byte for byte.

.. list-table::
   :header-rows: 1

   * - part
     - 2.0 (ns)
     - 2.1 (ns)
     - effect on slack (ns)
   * - launch clock latency
     - 5.398
     - 5.340
     - +0.058
   * - data path, clock to D
     - 6.562
     - 6.706
     - -0.144
   * - capture clock latency
     - 4.965
     - 4.794
     - -0.171
   * - clock reconvergence pessimism
     - 0.203
     - 0.201
     - -0.001
   * - library setup time
     - 0.328
     - 0.327
     - +0.001
   * - slack
     - +0.629
     - +0.372
     - -0.257

The capture clock arrives 0.171 ns earlier. The 2.1 ``clk_d4`` tree put its first buffer beside the
``clk_d4`` multiplexer, which then drives 30 fF in place of 56 fF (0.102 ns faster), and its branch
to the parser has one buffer fewer (0.057 ns). Over the whole top the mean ``clk_d4`` arrival fell
by 0.169 ns and ``clk_smp`` by 0.071 ns. The tree stage had the two clocks within 0.011 ns in both
builds; after routing 2.0's ``clk_d4`` came out 0.084 ns late and 2.1's 0.014 ns early, so 2.0 held
about 0.1 ns on this crossing that no stage had planned. The data path has the same 35 gates with
the same masters and no buffer. Its first 21 parser stages sit in fewer rows in 2.1, their output
nets grew from 244 to 333 um and their loads from 204 to 227 fF, which costs 0.187 ns, and the last
14 stages give 0.043 ns back. Placement already differed after the place stage, where the top's
netlist and constraints were the same and only the lane views (with the lanes' spares) differed.
No spare cell lies within 20 um of a parser net. Not established: whether the lane views, the spares
or ordinary placement noise started the difference, and why the tree's first buffer moved.

Gate change
===========

The fix stage (``eco/count_after_clear/fix.tcl``) reads the A0 DEF, finds the five registers by
name, their D gates and early inputs by structure, the clear leaves by tracing the clear register
through buffers and inverters, and the count bits of ports 1 to 3 by their function of the three
``foreign_config`` registers, and stops on any difference from the derivation. It found the inverted
clear leaf ``_0680_`` (two loads, both ``dropped_beats`` logic) as the tap, the count bits on
``_0666_`` and ``_0669_``, and 72 free gates in the top's groups. Every change took the nearest group
that had all of its gates free within 230 um of the changed gate:

.. list-table::
   :header-rows: 1

   * - bit
     - spare gates (group)
     - from the changed gate
     - taps
     - pins moved, ties cut
   * - ``bad_beats[0]``
     - NOR2, inverter (``spare_parser_1``)
     - 109, 99 um
     - inverted Q ``_0704_``, true clear
     - B2 of the D gate and the saturation NOR2's input to the inverter's output; C1 from the clear
       leaf to ``spare_parser_1_tielo_0``; the NOR2's and inverter's inputs off their ties
   * - ``rejected_commits[0]``
     - NAND2, inverter, NOR2 (``spare_parser_2``)
     - 106, 106, 102 um
     - not-full ``_0774_``, reject term ``_0772_``, inverted clear
     - the carry NAND3's not-full pin to the inverter; the D gate's clear pin to the NOR2
   * - ``dropped_writes[0]``
     - NAND2, inverter, NOR2 (``spare_parser_2``)
     - 98, 105, 102 um
     - not-full ``_0749_``, event ``_0743_``, inverted clear
     - as ``rejected_commits[0]``
   * - ``dropped_beats[0]``
     - A21OI, XNOR2 as inverter (``spare_parser_2``)
     - 48, 52 um
     - count bit 0, true clear, old D net ``_0682_``
     - D to the inverter's output
   * - ``dropped_beats[1]``
     - A21OI, inverter (``spare_parser_1``)
     - 185, 212 um
     - count bit 1, true clear, old D net ``_0685_``
     - D to the inverter's output
   * - true clear
     - NAND2 as inverter, B on its tie-high (``spare_parser_1``)
     - 
     - inverted clear
     - 

That is 13 gates and one tie-low input; no spare flop and no diode. The inverted clear leaf went from
two loads to seven, and every tie from at most eight loads to fewer. The changed nets are 33: 20 of
the base (the two clear leaves that lost the D gates' clear pins, the tap, the two count bits, the
event and not-full nets of two bits, ``bad_beats[0]``'s inverted Q, the two ``dropped_beats`` D nets
and the eight tie nets of the two groups) and the 13 gate outputs. None of them had wiring on a held
layer, which the stage checks; the Q nets of the counters run on Metal5 to the status block and are
untouched.

Routing
=======

Each round holds every other net as special wiring, with its path shapes and its DEF patches, and
routes the changed nets and the neighbours released so far on Metal1 to Metal4. A round that leaves
a routing rule marker releases the held signal nets within 0.1 um of it, except those on a held layer
or a clock, and the next round starts again. The release build's stage ended clean in round 3:

.. code-block:: text

   fix: round 1, 6 routing rule markers
   fix: round 1: _0073_ lies at a routing rule marker but stays held (held layer)
   fix: round 1: _0075_ lies at a routing rule marker but stays held (held layer)
   fix: round 1: _0358_ lies at a routing rule marker but stays held (held layer)
   fix: round 1: net11033 lies at a routing rule marker but stays held (held layer)
   fix: round 1, 5 neighbours to release
   fix: round 2, 2 routing rule markers
   fix: round 2, 1 neighbours to release
   fix: round 3, 0 routing rule markers
   fix: round 3 clean, 6 neighbours released, 0 antenna violations
   database: 0 routing rule markers on the spliced layout
   finish: 0 antenna violations, 0 routing rule markers

The six released neighbours are parser signal nets beside changed pins (``_0556_``, ``_0681_``,
``_0702_``, ``_0717_``, ``_0752_``, ``_0763_``), rerouted on Metal1 to Metal3. No clock net moved.
So 39 nets were routed, against the 33 that the change itself derives; the ``nets_rerouted`` goal
is 39, and review row M2 holds only in part.

How we got there:

* The flow's router stopped before routing with no access point at three changed pins
  (``_1671_/Y``, the D gates' B pins of two counters), which held wiring shuts in. Releasing the
  neighbours around them round by round did not clear it, since two run on Metal5. OpenROAD's router
  takes its access points from the cell alone and routed them, so the fix stage routes in OpenROAD
  (tools/README.rst, Metal-only fix).
* The first OpenROAD rounds left markers that its own check did not show but the finish stage's
  did (three on the spliced layout). The held wiring had been built from the wires' path shapes
  alone, without the DEF's patches (``RECT``), so the router saw less metal than the layout has.
  The stage now reads the patches from the DEF, 12,687 of them, and the database stage checks the
  spliced layout and stops on any marker.
* A first gate plan forced ``rejected_commits[0]``'s and ``dropped_writes[0]``'s own Q low, and
  tapped ``bad_beats[0]``'s Q. Their Q nets run on Metal5, which a rerouted net would lose, so the
  stage now refuses any changed net with wiring on a held layer and the forms above leave Q alone.

Release build
=============

A fresh clone of 607d162 was built with ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``: the lane,
the base top (A0) and the A1 stage from nothing, the six configurations, and every own check at
both grades on A0 and on A1 (the record was committed at 86298a3). The lane's and A0's final DEFs
came out byte for byte those of the 2.1 rebuild, and the fix stage's gate map and routed nets those
of the development build. The release runs, the hand-off, the mask list and the record tables were
then made on the same layouts at 86298a3 and later commits that change no layout.

.. code-block:: text

   SIGNOFF PASS cgt_lane_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cgt_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS altair_cgt_125: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS altair_cgt: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS altair_cgt_a1_125: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS altair_cgt_a1: 31 passed; not applicable: rebuilt, faults, record

The A1 configurations' frozen check passed its 13 items (ports, pins, pin order, outline, placement,
base layers, clock tree and the six held layers), with cells added, removed, moved and resized all 0
and 39 nets rerouted against the goal of 39. Antenna, DRC and LVS passed with no diode connected.
Every own check passed on A1 at both grades: utilization (50.65%), clocks (insertion 4.91 to
5.26 ns, skew at most 0.349 ns), flat timing, the crossing report (the counter clear timed at one
``clk_smp`` period), the reset simulation on the patched RTL and the A1 synthesis, the scan shift
through all ten chains on the A1 netlist (609/608 and 772/772 flops, no mismatch), the parser's
wrap bench, the clear cases against A0 and A1, the proofs of the two survivors and the floorplan
check with the used spares' rules:

.. code-block:: text

   check: spare_used pass: 13 used gates in 2 groups, each input driven once and each tie within 8 loads; 0 faults
   note: spare reach that remains with the 2 used groups left out: 1514 registers, 92 without a whole group within 250 um, farthest group 424.7 um
   PASS slack func slow: 0 of 37 rows negative, worst 0.178 ns (setup clk_smp to clk_d4)
   PASS slack func fast: 0 of 37 rows negative, worst 0.044 ns (hold clk_d4 to clk_smp)

The 92 registers without a whole free group in reach are the parser's, whose two near groups the fix
used; their nine free gates remain for a later fix there.

Mask list (``make mask-list-a1``, the A0 and A1 GDS compared layer by layer, vias counted on their
layers); ``make mask-list-a1-case`` fails on a copy with one Metal5 box added:

.. code-block:: text

   Metal1  8/0   altair_cgt  9.999
   Metal2  10/0  altair_cgt  244.493
   Via1    19/0  altair_cgt  3.255
   Via2    29/0  altair_cgt  10.049
   Metal3  30/0  altair_cgt  259.423
   Via3    49/0  altair_cgt  1.805
   Metal4  50/0  altair_cgt  194.770
   PASS mask list: 7 masks differ, all among Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4

Hand-off (``make handoff-a1``): the A1 views read at each grade gave every sign-off slack exactly,
the chip example ran at both grades, and the LEF and pin order equal the base's pin by pin. The LEF
file itself is not byte-identical: its writer puts the supply pins in the database's net order, which
the spliced DEF changed.

Before and after
================

Only one path lost more than 20 ps. The setup at slow in functional mode lost 0.194 ns at both
grades, on the configuration compare path into ``rejected_commits[6]``: the commit rejection term's
driver, a NOR2_2, now drives 33 fF in place of 7 fF, since its one new pin is the spare NOR2 about
100 um away, and its delay rose from 0.107 to 0.243 ns with the carry NAND3 after it 0.060 ns slower.
That was the derived loss (specification, section Release 2.2: metal-only fix A1, Timing), and the
path keeps +0.178 ns at 125 MHz and +0.873 ns at 115 MHz. Flat timing, whose worst path at 125 MHz
on A0 was the lane's rotator adder (+0.280 ns), now has this path first. Hold only gained, and the
clock arrival at the parser's 229 registers moved by at most 4.3 ps.

.. include:: fix_a1_compare.rst

.. image:: altair_cgt_a1_fix.png
   :width: 600

The picture shows the parser's region of A1: the fix's nets in the first highlight colour, the six
released neighbours in the second, the 13 used spare gates in the third (``make picture-a1``).

Not run or open
===============

* The router's pin access does not see held wiring, so six neighbours were routed again: the
  ``nets_rerouted`` figure is 39, not the 33 that the change derives (review row M2).
* The stage's routing rounds are judged by the router's own markers and then by the database stage's
  check of the spliced layout. A marker against a net on a held layer cannot be cleared by releasing
  it; none was left in the release build.
* The A1 timing models were written at the layout grade, as the base's are; the trial of writing
  them with the 115 MHz constraints was not run on A1.
* No gate-level simulation of the clear cases alone on the A1 netlist was run beyond the sign-off's
  gatesim of the twelve bench runs.
