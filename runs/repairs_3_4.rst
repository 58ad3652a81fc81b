=====================
Repairs (release 3.4)
=====================

Release 3.4 mends one fault that showed at the ports of ``altair_cgt`` and lays both products out
again: after a reset, a SYNC that held the bin count at bin 3 of the NCO's first frame made the NCO
read the phases left in the accumulator SRAM before the reset. The same layouts meet the own clock
check's insertion window at both tops, which release 3.3's build missed. This record follows the
fault and its tests, the layout runs and the release build. Slacks are at 125 MHz, setup at slow and
hold at fast, as the flow's final timing or the own checks read them unless a sign-off run is named.

The fault and its tests
=======================

The NCO latches its frame state where the count shows bin 3: the page in use, the run flag, the
frame parity, ``started`` (``started | frame_go``) and the first-frame mark (``frame_go &
~started``). A SYNC sampled at edge 2 of a frame stalls the dividers for two edges, so the lanes see
bins 0, 1, 2, 3, 3, 3, 4 and the latch runs three times. In the NCO's first frame the second latch
found ``started`` set and cleared the mark one edge after the read of subchannel 0, so subchannels 1
to 255 read their stored entries instead of zero. After a reset the SRAMs keep those entries, and
with the default table's increment of 0 the stale phases stayed for good: port 0 bin 1 carried
a34b55 where a86af6 was sent, in every frame until the next reset.

``started`` is now set only on an edge where the count has left bin 3 (14a015d), so every repeat of
the bin 3 latch gives the same value. The other latches at a count value load values that do not
depend on their own state, and were read for this: the NCO's page, run and parity at bin 3, the
lane's run flag at bin 0, the input time stage's write state at bin 11, control state at bin 9 and
launch at bin 15, the probe's launch at bin 31, and the frame timer's arrival frame at bin 3, flip
arming at bin 253 and cut end at bin 40. The frame number steps only where the count wraps without a
stall. A restart of the count from bin 4 or 5 to bin 3 in the NCO's first
frame would still clear the mark, but a relock's sof comes at a ``clk_d4`` edge, which after the
SYNC's realignment falls on a count that is a multiple of four, so only a restart from bin 2 is
reachable, and that one repeats no bin.

``phases_tb`` gained four runs of a reset in traffic. Every subchannel of every lane first runs with
a nonzero increment, so that every accumulator entry holds a phase other than 0 when ``rst_n``
falls for 16 to 24 cycles. The fill then restores the default tables, a SYNC locks the timer, and a
second SYNC comes at an edge of the NCO's first frame. Once the identity map is committed, three
whole output frames are compared with the rotator model at phase 0 (3,069 samples), lane 0's bin 255,
which carries the status word, through the probe, and a run fails unless every one of the 1,024
subchannels was judged. Only a SYNC at edge 2 repeats bin 3, so one run catches the fault and the
other three guard its neighbours:

.. list-table::
   :header-rows: 1

   * - run
     - SYNC in the first frame
     - RTL before 14a015d, 125 / 115 MHz
     - 14a015d, 125 / 115 MHz
   * - ``reset_hold2_bin3``
     - edge 2, bin 3 held two edges
     - fail / fail (3,057 bins wrong, probe a82798 for 0)
     - pass / pass
   * - ``reset_hold1_bin2``
     - edge 1, bin 2 held one edge
     - pass / pass
     - pass / pass
   * - ``reset_hold3_bin4``
     - edge 3, bin 4 held three edges
     - pass / pass
     - pass / pass
   * - ``reset_no_hold``
     - none
     - pass / pass
     - pass / pass

The top-bench case ``started_at_held_bin`` puts the old latch back into a copy of the NCO, and
``make top-benches-case`` passes only if ``reset_hold2_bin3`` fails on it. The reset runs pass on
release 3.1's RTL, whose timer never held its count, and joined that target's passing list.

The runs judge the phases some 19 frames after the first frame. With increment 0 every phase must
stay where the first frame left it, so a fault that zeroed the phases only later would go unseen.
That every entry held a nonzero phase before the reset follows from the accepted commit and one
probed subchannel, not from reading each entry. Two SYNCs inside the dividers' settling time, the
only other way to stretch bin 3, are not tried, because the plan does not define them.

Layout runs
===========

The first build of the mended RTL (14a015d, with release 3.3's flow) laid out a lane whose
``clk_smp`` registers spread over 0.135 ns behind the ports' loads, against 0.218 ns in release
3.3's build, and 1.339 ns after the port on average against 1.492 ns. The top's branches then spread
over 0.27 ns (B0) and 0.32 ns (Compact) instead of 0.46 to 0.47 ns, and the clock root ECO brought
B0's inside the window after two rounds. Its remaining rounds, which chase each branch's centre to
0.01 ns, moved them again: the ``scan_clk`` padding asked for -0.027 ns and moved the shift branch by
-0.058 ns, then asked for +0.031 ns and moved it by +0.062 ns. In release 3.3's build the same rounds
missed their estimates by up to 0.07 ns, because each pad change reroutes the long root net behind
it. The rounds now stop once every branch in both modes lies 0.04 ns inside both ends of the window
(44c0ca2).

The first build passed B0's own clock check (``clk_smp`` 4.963 to 5.255 ns), but flat timing read
``scan_in[6]`` into lane 3's first scan register at -0.001 ns at fast in functional mode. The eco
stage already gave the registers behind the top's scan inputs 0.09 ns more hold for the flat view,
whose input delay counts from the mean arrival over the lanes' registers too, but the lanes' own
chains begin behind the same ports and the top sees them only as lane pins. Those pins' clocks now
take the allowance as well (44c0ca2).

.. list-table::
   :header-rows: 1

   * - build
     - top clock root ECO
     - own checks at 125 MHz
   * - 14a015d, B0
     - five rounds of changes, branches 4.960 to 5.275 ns at the end
     - clocks passed (``clk_smp`` 4.963 to 5.255 ns); flat timing -0.001 ns (hold, ``scan_in[6]``)
   * - 14a015d, Compact
     - five rounds of changes, branches 4.902 to 5.298 ns at the end
     - not run
   * - 44c0ca2, B0
     - settled after two rounds, every branch 0.066 ns or more inside the window
     - all passed: ``clk_smp`` 4.964 to 5.256 ns, ``scan_clk`` 4.896 to 5.230 ns
   * - 44c0ca2, Compact
     - settled after two rounds, every branch 0.055 ns or more inside the window
     - all passed: ``clk_smp`` 4.965 to 5.286 ns, ``scan_clk`` 4.926 to 5.260 ns

Release build
=============

The release build is one clean clone of main at 44c0ca2, built with ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` in 38 min 47 s. Its four final DEFs are byte for byte those of the
development build of the same commit. All eight configurations gave SIGNOFF PASS with their goals
met, and every own check passed at both grades in both products (record ac59326). The hand-off
views of both products were then written in the same clone and every hand-off check and its bad-input
case passed, and ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` at ac59326 gave SIGNOFF PASS for
all eight configurations again, with every own check passed.

.. list-table::
   :header-rows: 1

   * - figure, 125 MHz (115 MHz)
     - B0 3.4
     - B0 3.3
     - Compact 3.4
     - Compact 3.3
   * - lane power
     - 31.13 (28.64) mW
     - 31.27 (28.77) mW
     - 30.68 (28.22) mW
     - 30.70 (28.25) mW
   * - top power
     - 174.08 (160.16) mW
     - 174.39 (160.45) mW
     - 171.83 (158.10) mW
     - 171.99 (158.24) mW
   * - setup, lane / top
     - +0.384 / +0.435 ns
     - +0.453 / +0.399 ns
     - +0.438 / +0.437 ns
     - +0.425 / +0.420 ns
   * - hold, lane / top / flat
     - +0.066 / +0.016 / +0.016 ns
     - +0.070 / +0.030 / +0.030 ns
     - +0.059 / +0.111 / +0.061 ns
     - +0.019 / +0.040 / +0.040 ns
   * - ``clk_smp`` registers at slow, flat
     - 4.964 to 5.256 ns
     - 4.811 to 5.270 ns (missed)
     - 4.965 to 5.286 ns
     - 4.893 to 5.355 ns (missed)
   * - ``scan_clk`` registers at slow, flat
     - 4.896 to 5.230 ns
     - 4.813 to 5.299 ns (missed)
     - 4.926 to 5.260 ns
     - to 5.357 ns (missed)
   * - utilization, lane / top
     - 53.92% / 50.81%
     - 54.00% / 50.98%
     - 53.16% / 50.23%
     - 53.25% / 50.11%
   * - clock slew at typical, top
     - 109.18 ps
     - 124.28 ps
     - 101.89 ps
     - 113.29 ps

B0's top hold is +0.016 ns, in shift mode at fast, and flat timing reads the same figure into
``u_packer0.out_data[23]``. The crossing reports of both products and grades are runs/crossing_report_3_4_*.rst.

Mutants
=======

The lanes' draws (``cgt_lane_125`` and ``cgt_lane_compact_125``, the same draw) and the tops' draws
(``altair_cgt_125`` and ``altair_cgt_compact_125``) of the release build passed. Their survivors,
with the run that kills each or the reason that none does:

.. list-table::
   :header-rows: 1

   * - survivor
     - killed by, or why none can
   * - lanes: ``started`` set on every edge, the bin 3 condition stuck at 0 (105)
     - ``reset_hold2_bin3``, and the top-bench case ``started_every_edge`` (4de582a) runs it on that copy
   * - lanes: the probe's frame start with its previous-address compare stuck at 1 (101)
     - ``held_count``, run on that copy by hand in release 3.3
   * - lanes: ``frame_go``'s bin 0 load on every edge (107), the table port's accept (90), the
       test-mode reset bypass (92)
     - the lane runs ``fill_frame``, ``busy_writes`` and ``reset_release``
   * - lanes: ``launch_port`` left out of its reset (20), ``go_word`` stuck at 1 (93)
     - ``make mutant-proofs``
   * - lanes: the write gate's bin 11 taken as bin 10 (25)
     - none: it differs only where a move at bin 10 cuts a frame, whose slots the space stage drops;
       no proof was run
   * - tops: ``read_first`` left out of its reset (6)
     - ``make mutant-proofs``
   * - tops: the write-back compare stuck at 1 (101), the probe's select loaded on every edge (99)
     - the lane run ``held_count`` (its case ``write_back_every_repeat``) and the top-bench case
       ``probe_select_every_edge``
   * - tops: ``u_frame_timer.read_aligned`` left out of its reset (30), the cut mark set at every
       restart (96)
     - none, as in releases 3.2 and 3.3: the first changes only the read of the first frames after
       a reset, the second only frames that a renaming relock may corrupt; no proof was run
