===============================
Release 1.1: counter clear ECO
===============================

Release 1.1 adds configuration opcode 5, which clears every status counter (interface
specification, section Counter clear). It is a functional ECO on the routed top of release 1.0:
the RTL and bench changes are patches in ``eco/clear_counters``, and ``eco/clear_counters/layout.tcl``
edits the release's routed database. The figures below are from one clean ``make signoff`` of
553a823 in a fresh clone with an empty build folder, at eight threads. It rebuilt the lane and
release 1.0's top, signed both off, built the ECO on that top and signed it off with
``signoff/altair_cgt_eco.toml``, then ran every own check on the ECO layout. Later commits change
no input of any layout.

.. image:: altair_cgt_eco_1_1_band.png

The north band of the ECO top from ``make picture-eco``, with the ECO's cells and nets highlighted:
the parser over lane 0 at the west, the timer and status over lane 1, the space stage over lane 2,
and the clear trunk in the channel under the output buffers (altair_cgt_eco_1_1.png shows the die).

The change in the layout
========================

The script finds everything by query. The counter registers are found by their RTL names. The
parser's CRC check, opcode bits and ``config_beat`` are found by their function:
``find_decode.py`` simulates the release netlist's parser on 512 beats, a third with a good CRC,
and keeps the nets whose values equal the CRC check or a beat bit, of either polarity. It found one
net for the CRC check (active low) and two to four copies of each other signal. Of equal nets, the
one with a free load nearest the parser's counters is taken. The sign-off's ``equiv`` check then
proves the whole layout equal to the patched RTL.

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - where
   * - clear register (``sg13g2_sdfrbpq_1``)
     - 1
     - parser region, on ``clknet_leaf_15__1025_`` (a ``clk_d4`` leaf of the parser's counters with a
       free load), chain 9 between ``commit_frame[12]`` and ``table_write[2]``
   * - opcode terms and decode (``nor3``, ``and3``, two ``and2``)
     - 4
     - beside ``config_beat`` and the CRC check; the decode is built twice, since it feeds the
       register and eight hold multiplexers
   * - clear gates (``nor2b``)
     - 72
     - one ahead of each counter register's D pin, in that register's region, 14.9 um from it on
       average and 50.9 um at most
   * - hold multiplexers (``mux2``)
     - 8
     - ahead of the bad-beat registers, which hold their value on a clear beat
   * - leaf buffers (``buf_2``)
     - 9
     - eight loads at most, four in the parser, four in the timer and status, one in the space stage
   * - trunk buffers (``buf_4``)
     - 4
     - 400 um apart at most, in the channel between the lanes and the output buffers
   * - total
     - 98
     -

Every row of the band is full of fill. A new cell takes the fill under the nearest span that is
wide enough, lies in its cells' region (or outside every region for a trunk buffer), and is crossed
by no Metal1 or Metal2 wire of the release. 153 fill cells were taken out and the gaps refilled.
The script locks every other cell for legalization, destroys the wires of the 188 nets whose pins
changed (90 nets of the release and the 98 new ones), routes globally and in detail, and checks
antennas (none). The release's finish stage then extracts each corner and writes the netlist and
DEF, and the GDS merge follows.

Where new cells go decided how many other wires moved. Three runs of the ECO stage during its
development, on the same release database with the same change, differed only in that rule:

.. list-table::
   :header-rows: 1

   * - new cells may take
     - other nets moved by the router
     - nets_rerouted
     - setup, func slow (finish stage)
   * - any fill span
     - 36
     - 224
     - +1.051 ns
   * - spans without Metal1 wires
     - 9
     - 197
     - +1.073 ns
   * - spans without Metal1 or Metal2 wires (committed)
     - 3
     - 191
     - +0.932 ns

The release's wires over fill are legal, and a new cell under them makes the router move them to
reach its pins. Keeping off wired spans left three neighbours (``_0066_``, ``u_config_parser._0346_``,
``u_config_parser._0714_``). Each lost one short Metal2 jog (1 to 2 um) for a Metal3 one beside a
new net, and the rest of each wire is as released. A wider keep-off of two sites on each side moved
four nets and took 0.14 ns more from the finish stage's setup figure, so it was not kept. The
finish stage's setup figure fell because some gates stand farther from their registers; the
sign-off's own figure is given below. The router was also asked to keep every other net's wires by
marking them dont_touch, which moved the same nets, so the script does not do it. The way that
holds every other net exactly (routing the ECO's nets in a scratch session where the others are
special wires, then splicing the wiring back) was not tried.

Before and after
================

Release 1.0's top and the ECO top from the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - source
   * - setup, func slow
     - +1.108 ns
     - +1.053 ns
     - sign-off ``slack``
   * - hold, func fast
     - +0.073 ns
     - +0.073 ns
     - sign-off ``slack``
   * - hold, shift fast
     - +0.047 ns
     - +0.047 ns
     - sign-off ``slack``
   * - setup / hold, flat, func slow
     - +1.037 / +0.296 ns
     - +1.037 / +0.296 ns
     - own flat timing
   * - setup / hold, flat, func fast
     - +3.415 / +0.016 ns
     - +3.415 / +0.016 ns
     - own flat timing
   * - setup / hold, flat, shift slow and fast
     - +5.380 / +0.047 ns
     - +5.381 / +0.047 ns
     - own flat timing
   * - clear register to ``clk_smp`` counters, slow / fast
     - none
     - setup +4.801 / +7.006 ns, hold +1.804 / +0.722 ns, timed at 8.695 ns
     - crossing report
   * - insertion, ``clk_d4`` at slow
     - 785 registers, 5.006 to 5.211 ns
     - 786 registers, 5.006 to 5.222 ns
     - own clock check
   * - skew, ``clk_smp`` / ``clk_d2`` / ``clk_d4`` at slow
     - 0.390 / 0.146 / 0.205 ns
     - 0.391 / 0.146 / 0.215 ns
     - own clock check
   * - utilization, top without lanes
     - 50.64%
     - 50.71%
     - own utilization check
   * - cell area
     - 190,193 um2
     - 191,234 um2
     - sign-off figures
   * - cells added / removed / moved / resized
     -
     - 98 / 0 / 0 / 0 (goals: at most 98 / 0 / 0)
     - sign-off ``frozen``
   * - nets rerouted
     -
     - 191 (goal: at most 191)
     - sign-off ``frozen``
   * - scan chain 9
     - 756 flops
     - 757 flops (chain 8: 757)
     - own scan shift
   * - power, workload
     - 169.13 mW
     - 169.14 mW
     - sign-off ``power``

The worst functional setup path at slow is now ``u_config_parser.beat[49]`` to
``u_config_parser.rejected_commits[6]``: the CRC check and the commit's frame comparison, which
synthesis of the patched RTL names as the top's longest path, with a clear gate added. That path lost
0.055 ns against the release's worst path (an output buffer's read data), and it is still the
only change of margin. Flat timing is set by the lanes and did not move. The clear register's
``clk_d4`` leaf gained one load, and the ``clk_d4`` registers' latest arrival moved 0.011 ns.

The release database
====================

The same ``make signoff`` rebuilt release 1.0 from the commits that carry the ECO. Its routed
layouts equal the release build at 3f7b424 (runs/release_1_0.rst): the top's final DEF (sha256
3a33d4d5cd762bed...) and netlist (a6254856e64adc09...), and the lane's DEF and netlist, are the
same bytes. The top's GDS has the same records, and differs only in the dates that its structure
headers carry. The release's sign-off runs in that ``make signoff`` gave SIGNOFF PASS for
``cgt_lane`` and ``altair_cgt``, and its own checks passed. The ECO's files are kept out of every
release stage's content stamps: the shared flow files are listed by name in the Makefile, and a
new file under flow/ stops make.

Sign-off of the ECO top
=======================

``signoff/altair_cgt_eco.toml`` includes the locked ``altair_cgt`` limits unchanged and adds a
[frozen] table against the release's final DEF that keeps ports, pins, pin order, outline,
placement and the clock tree, with the clear register excepted from the clock tree, since it is a
new sink of a ``clk_d4`` leaf. The check leaves fill cells out of placement and of its figures, so
fill needs no entry, and cells_moved and cells_removed of 0 mean logic and clock cells. Its goals
are cells_moved and cells_removed 0, cells_added at most 98 (the change) and nets_rerouted at most
191 (the 188 nets whose pins change and the three neighbours of the first run with the committed
placement rule). The design description names the patched sources under build/, and the bench
has twelve runs, the twelfth ``test=clear``.

In the ``make signoff`` run every check passed but ``record``, which has no row before the first
``--record`` run:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 97 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed, 145 s
   PASS  bench        16 of 16 items passed, 146 s
   PASS  rtl          7 of 7 items passed, 338 s
           note: not a full proof: 112 of 6744 compare points rest on 20000 random cycles
           (u_config_parser.bad_beats[0], u_config_parser.bad_beats[1], u_config_parser.bad_beats[2] and 109 more)
   PASS  goals        8 of 8 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for altair_cgt_eco: run once with --record, and commit it

The release and record runs that followed are in runs/release_1_1.rst. The ``rtl`` check leaves
112 compare points to random cycles, against 111 on release 1.0's top; ``equiv``, which compares
the layout with the resynthesized patched RTL, proved every point.

Own checks on the ECO layout
============================

``make signoff`` ran them with ``CHECK_TOP=altair_cgt_eco``, and all passed: utilization 50.71%,
insertion delay and skew (above), flat timing in both modes at both corners, the crossing report
with the counter clear's section (runs/crossing_report_1_1.rst), the reset simulation on the
patched RTL and on the ECO's synthesized netlist, the scan shift through all ten chains of the ECO
netlist with the ECO's chain list (longest 757 flops), the wrap benches on the patched timer and
parser, and both mutant proofs on the patched RTL. ``make crossing-report-case
CHECK_TOP=altair_cgt_eco`` sees the report fail when a copy of the constraints takes the clear over
two ``clk_smp`` periods (17.390 ns).

Not done or open
================

- Three nets of the release moved by one short jog each, named above. Holding every other net by
  special wiring was not tried, because it needs the ECO's wiring spliced back from a scratch
  session and the three jogs did not justify that risk in this release.
- The finish stage's own setup figure at slow fell from +1.073 ns to +0.932 ns between the second
  and third runs above, while the sign-off reads +1.053 ns; the two extract and time differently,
  and the sign-off's figure is the one that counts.
- The first ECO runs used a scratch build; only the committed script's results come from
  ``make signoff``.
