=====================
Repairs (release 3.3)
=====================

Release 3.3 mends one fault that showed at the ports of ``altair_cgt`` and lays both products out
again: the NCO wrote neighbouring subchannels' words into phase accumulator entries where the bin
count held or restarted. It also clears Compact's clock slew miss of release 3.2. This record
follows the fault and its tests, the review of the repaired plan, the layout runs that decided the
new layouts and the release build. Slacks are at 125 MHz, setup at slow and hold at fast, as the
flow's final timing reads them on the sign-off's own extraction unless a sign-off run is named.

The fault and its tests
=======================

The NCO took its write-back address from the bin count (``bin - 6``), while the words it wrote came
from the read three edges earlier, whose address was ``bin - 3`` at the time. Where the count held
at a SYNC out of phase, or restarted at a move or a relock, address and words named different
subchannels for three edges, and the compare that keeps one write-back per subchannel compared
those count addresses. After a one-edge hold at bin 2 of frame 15 (odd), entries 253 and 254 took
the words of 254 and 255, with their ``last_bin``, and the half-cycle correction stayed in their
phase: port 0 bin 253 carried 3c8c9f for c38361 in every frame after the relock. A move at bin k
wrote the words of k-5 to k-3 into entries 253 to 255. The input buffer write took its address from
the count in the same way, and so did the probe's select and hold edges.

Every write address in a lane now comes with its data (37806f8): the NCO carries its read address
through two registers to the write-back and compares that, and writes back, passes on to the input
buffer and lets the probe capture only the first read of a bin (2b52ff6). The input buffer counts
its bin from a mark on bin 0 that comes through the rotator with the sample, and the probe takes its
select and holds its phase where the carried write-back address comes to 0 (204688c).

``phases_tb`` (``make top-benches``, both grades) has 12 runs. It writes frequency tables in which
neighbouring subchannels differ (lane 0 with increments on 0 to 252 and none on 253 to 255, lanes 1
and 2 on odd or even subchannels, lane 3 the default), and judges the zero-increment bins at phase
0, the running bins at their expected phase and the probe in the status word, in the frames before
the event and the 12 frames after the ones it may corrupt.

.. list-table::
   :header-rows: 1

   * - run
     - event
     - release 3.2's RTL, first failure
   * - ``hold1_bin2_odd``, ``hold1_bin2_even``
     - SYNC one edge after a clk_d4 edge, count held one edge at bin 2
     - port 0 bin 253 8ec11e for 714ee2; probe of lane 1 subchannel 254 f1e28e (255's word plus half
       a cycle)
   * - ``hold2_bin3_even``, ``hold2_bin255_odd``
     - held two edges at bin 3 or 255
     - port 0 bin 254 b0e70d for 4a98c2; bin 250 f37934 for d119d1
   * - ``hold3_bin0_odd``, ``hold3_bin0_even``
     - held three edges at bin 0
     - port 0 bin 251; probe of lane 1 subchannel 252
   * - ``hold1_bin130_even``, ``hold2_bin131_odd``, ``hold3_bin128_odd``
     - holds in mid-frame
     - port 0 bins 125, 126 and 123
   * - ``move_p39``, ``move_p1``
     - the channelizer cuts a frame to 39 or 1 beats
     - frame 55 port 0 bin 253 0e10bc for f6cf03; probe of lane 0 subchannel 255 read 17 times
       subchannel 155's increment, or subchannel 3's word
   * - ``relock_p25``
     - SYNC in phase, then the channelizer starts its frames at beat 25
     - probe of lane 0 subchannel 254 read subchannel 98's word

Every run fails on release 3.2's RTL at both grades and passes on release 3.3's, and each of its
checks was seen to fail on a bad copy. ``make top-benches-release-3-1`` still passes its rule (34 of
38 runs fail on release 3.1's RTL). ``make top-benches-case`` gains an NCO whose write-back address
comes from the count again, which all 12 runs fail. The lane run ``held_count`` now holds the count
at bins 2 and 3, where the NCO reads subchannels 255 and 0 again, and counts one probe capture and
one hold pulse a write-back frame. A survivor of the lane's mutant draw fails it by hand (a frame
start that ignores the previous write-back address gives four hold pulses in the frame with the
three-edge hold at bin 3), and so does a copy with the capture gate held open.

The runs do not judge the frames in flight at the event, and a hold at bin 1 cannot be reached,
since the count holds only at bins 2, 3 and 0 of a beat. The plan's review (below) found that the
three-edge hold put a sample rotated by no defined phase into the input buffer, which lands in a
frame in flight, so no run shows it.

Review of the repaired plan
===========================

One reviewer worked the repaired plan with the requirements (doc/design_review.rst, Repairs
(release 3.3), F8 to F13). F8, the last repeat after a three-edge hold, is mended in the RTL (only
the first read of a bin is written). F9 stays open: an in-phase SYNC during even frame 40 renames
frame 41 to 0, so frames 40 and 0 share their buffer pages and the output frame of 40 is lost. The
plan allows a SYNC during traffic to corrupt the frames in flight and now states the case; pages
that toggle at every frame begun would change the buffers' addressing at both levels. F10 to F13
are text, now in the plan.

Layout runs
===========

The repaired lane kept its setup (+0.326 ns on the first build, +0.446 ns on the last), but the
flat clock check failed B0 on three counts, each traced to the new lane's trees:

.. list-table::
   :header-rows: 1

   * - build
     - flat clock check
     - cause and change
   * - first, whole-tree balance of the lane's clk_d4 root
     - in-lane skew 0.376 ns (limit 0.3); clk_smp 5.051 to 5.357 ns; scan_clk from 4.791 ns
     - the balance met the means of both whole trees, and the input register, by the clock pins,
       came 0.27 ns ahead of the serializer; the root is balanced at the beat crossing instead
   * - beat crossing balanced from the ports
     - in-lane skew 0.363 ns at ``fill_done`` into ``fill_sample``
     - the lane's constraints drive the clk_d4 port net with a small buffer, 0.2 ns of it, where
       the top's tree drives it in far less: each side is counted from its port's loads
   * - from the ports' loads
     - in-lane 0.114 ns; clk_smp from 4.848 ns (8 rotator registers), scan_clk from 4.823 ns
     - the lane's clk_smp registers spread over 0.27 ns (0.17 ns in release 3.2), and the top's
       window takes a lane's spread whole: the lane ECO pads every leaf more than 0.06 ns ahead of
       its clock's mean
   * - with the leaf pads
     - B0 passed: clk_smp 4.955 to 5.185 ns, in-lane 0.081 ns
     - 
   * - Compact with the same flow
     - clk_d4 from 4.816 ns (12 registers), the lane's clk_d4 spread 0.30 ns
     - clk_d4 leaves are padded too; the last build read Compact's clk_d4 from 4.867 ns

The carried read address cost power and area. On the development build the B0 lane drew 31.555 mW
against its goal of 31.5 mW, its top 175.64 mW against 175.0 mW, Compact's top 173.38 mW against
173.2 mW, and the B0 lane's utilization was 54.03% against its band's end at 54%. The rotator carried
the eight-bit bin through four registers; it now carries a one-bit mark of bin 0, and the input
buffer counts from it, which brought the lane to 31.428 mW. The probe's capture register, which
since release 3.2 compares with the lane's own ``clk_smp`` select and is no longer a crossing capture,
went behind a clock gate. With both, the last development build read the lanes at 31.172 mW (B0) and
30.782 mW (Compact) and the tops at 174.23 mW and 172.18 mW with their lanes, and the B0 lane at
53.98%.

Compact's clock slew at the typical corner (151.63 ps in release 3.2) came from one ``clk_d2`` leaf
that fed a reset synchronizer register in the clocking strip and the buffer in front of
``clk_d2_out``'s port buffer, 166 um up the channel between lanes 1 and 2, where the legalizer had
kept both forwarded clocks' buffers out of the clocking region. They now join that region under
their pins (ad20601). On release 3.2's lanes that alone brought Compact's worst clock slew to 117.36
ps, and it stays near that with the new lanes.

Release build
=============

The layouts were rebuilt in one clean clone, brought forward commit by commit, with ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record``. Each build showed a fault that the development builds had not
run into, and the last commit of each is its layout's:

.. list-table::
   :header-rows: 1

   * - build
     - result
     - change that followed
   * - 0fc558e
     - all eight configurations SIGNOFF PASS; own checks failed both tops' floorplan check, a scan_en
       net of 10 loads (Compact 9) against 8, left by the clock tree stage's setup repair
     - the top's route stage splits scan_en nets over the limit (cb50482)
   * - cb50482
     - CI's floorplan check on the placed B0 lane failed: spare group column_4 in the span of port
       buffer row 347, where the legalization after the repairs had moved beat output buffers
     - the spare keep-outs over port buffer rows reach three rows each way; the top's clock root
       ECO drops its late allowance for the shift branches and centres to 0.01 ns (3bf10d3)
   * - 3bf10d3
     - lanes SIGNOFF PASS; both tops failed the sign-off's electrical check, 24 scan enables of the
       clocking strip at 3.24 ns slew (limit 2.51 ns) behind a buffer 190 um away; B0 passed every
       own check, Compact missed its scan_clk insertion window by 27 ps
     - the top ECO's design repair lifts scan_en's case analysis as it did test_mode's (ce33e69)
   * - ce33e69
     - all eight configurations SIGNOFF PASS with their goals met (record 779774b); own checks failed the clock
       insertion window at both tops (B0 clk_smp from 4.811 ns, scan_clk from 4.813 ns;
       Compact clk_smp to 5.355 ns, scan_clk to 5.357 ns), every other own check passed
     - none: the session ended here

The development build of ce33e69 showed the cost of the last change: with the design repair now
reaching the scan_en tree, the clock root ECO's six rounds moved the branches by 0.05 to 0.11 ns a
round without settling, and B0's ``clk_smp`` registers ended at 4.811 to 5.270 ns. The branches'
spread, 0.46 to 0.47 ns against a window of 0.5 ns, leaves the ECO no room, and comes mostly from
the lanes (their ``clk_smp`` registers spread over 0.15 to 0.20 ns behind the ports' loads) and the
top's gated branches, which arrive last.


Mutants
=======

The lanes' draws in the release build (``cgt_lane_125`` and ``cgt_lane_compact_125``, the same draw)
caught 28 of 30 and 15 of 20 control mutants. Their survivors, with the run that kills each or the
reason that none does:

.. list-table::
   :header-rows: 1

   * - survivor
     - killed by, or why none can
   * - the NCO's frame start with its previous-address compare stuck at 1 (101)
     - ``held_count``, run on that copy by hand: four probe hold pulses in one frame
   * - the write gate's bin 11 taken as bin 10 (25)
     - none: the write state takes ``frame_go`` and the frame tag, which the lane changes at bin 3 at
       the latest, and the reads take it at bin 9 of the next frame; no proof was run
   * - ``launch_port`` left out of its reset (20), ``go_word`` stuck at 1 (93), the table port's accept,
       the test-mode reset bypass and ``frame_go``'s bin 0 load (90, 92, 107)
     - release 3.2's survivors, with the lane runs and proofs that release 3.2 gave them

The top's draw of the first function run of the carried address (``altair_cgt_125`` at the
development build) also left ``u_probe.hold_due`` out of its reset alive. It changes no output, since
the hold register it clocks is itself held in reset and loads zero on the first edge after, and no
proof was run. The tops' draws of the release build were not read before this record was written.


.. list-table::
   :header-rows: 1

   * - figure, 125 MHz (115 MHz)
     - B0 3.3
     - B0 3.2
     - Compact 3.3
   * - lane power
     - 31.27 (28.77) mW
     - 31.12 (28.63) mW
     - 30.70 (28.25) mW
   * - top power
     - 174.39 (160.45) mW
     - 173.91 (160.01) mW
     - 171.99 (158.24) mW
   * - setup, lane / top
     - +0.453 / +0.399 ns
     - +0.340 / +0.444 ns
     - +0.425 / +0.420 ns
   * - hold, lane / top / flat
     - +0.070 / +0.030 / +0.030 ns
     - +0.051 / +0.056 / +0.046 ns
     - +0.019 / +0.040 / +0.040 ns
   * - utilization, lane / top
     - 54.00% / 50.98%
     - 53.82% / 50.85%
     - 53.25% / 50.11%
   * - clock slew at typical, top
     - 124.28 ps
     - 118.36 ps
     - 113.29 ps (151.63 ps in 3.2)

The hand-off views were not written on this build and make signoff was not run again with
--release; the crossing reports of both products and grades are runs/crossing_report_3_3_*.rst.
