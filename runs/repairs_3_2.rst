==========================
Repairs (release 3.2)
==========================

Release 3.2 mends five faults of the frame timer, the configuration parser and the output read side
that showed at the ports of ``altair_cgt``, restores three targets that had been eased, and lays
both products out again. This record follows the repairs, the tests that show each fault, the layout
runs that decided the new layouts and the release build. Slacks are at 125 MHz, setup at slow and
hold at fast, as the flow's final timing reads them on the sign-off's own extraction unless a
sign-off run is named.

Faults and their tests
======================

Each fault has runs in the top benches beside the locked one (``make top-benches``, both grades).
``make top-benches-release-3-1`` runs them on release 3.1's RTL, taken from the repository at 40d281b:
every run of a mended fault fails there and the other four pass. The commits of this release hold the
causes in more detail.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - fault
     - cause
     - change
   * - a move that starts frame F loses the commit, and the tables stay busy
     - the timer armed the flip at bin 253 and flipped only at the count's wrap
     - the timer flips at the first frame that starts with number F, by the count, a move or a
       relock, or that a relock renames F; the lanes take the page selects at bins 3 and 9 from
       their port registers instead of a latch at bin 0, which a move skips
   * - a relock in the first beat of frame F starts the copy in F, into the slot control page in
       use
     - the parser compared frame-number bits with F + 2, and the relock renumbered the frames
     - the timer toggles a signal at every frame begun, and the parser counts two begins after the
       flip; the probe select uses the same toggle
   * - a probe select inside a frame spoils that frame's select 1 word
     - the lane took the new subchannel at its clk_d4 edge (bin 4), while the accumulator still
       wrote subchannels 250 to 255 of the frame before
     - the lane loads the select on clk_smp at bin 6, between the writes of subchannels 255 and 0
   * - a move by 1 to 4 beats corrupts three output frames
     - the read address and the packers' strobes came from the timer's count, which the move
       restarted
     - the output buffers are read on a read count of their own; the read on the wire finishes, a
       frame cut before its bin 18 owes its read, and the cut frame's slots are dropped
   * - a SYNC out of phase corrupts four output frames
     - the count kept its old phase until the relock, and the read side took the frame in flight
       from the new count
     - the count holds on the divider's stall edges, so the relock comes in phase; the read number
       counts from the number the count would have given

Release 3.1's RTL against this release's, runs at 125 MHz (``frames_tb`` counts corrupted or lost
output frames, the cut frame of a move aside; ``versions_tb`` counts failures):

.. list-table::
   :header-rows: 1

   * - run
     - release 3.1
     - release 3.2
   * - ``frames_tb.move_p1`` to ``move_p4``
     - 3 each, FAIL
     - 1, 2, 2, 1, PASS
   * - ``frames_tb.move_p5``, ``move_p20``, ``move_p63``
     - 2 each, FAIL (frame two before the cut frame corrupted)
     - 1 each, PASS
   * - ``frames_tb.sync_in_phase``
     - 2 (status frame numbers 65534 and 65535), PASS
     - 0, PASS
   * - ``frames_tb.sync_out_of_phase``, ``_2``, ``_3``
     - 4 each, FAIL
     - 2 each, PASS
   * - ``frames_tb.rev_move_p1``, ``rev_move_p4``, ``rev_move_p32``, ``rev_move_p63``
     - 3, 3, 2, 2, FAIL
     - 2, 1, 1, 1, PASS
   * - ``frames_tb.rev_sync_out_of_phase``
     - 4, FAIL
     - 2, PASS
   * - ``versions_tb.commit_move_20``, ``_50``, ``_63``
     - 74 failures each
     - PASS
   * - ``versions_tb.copy_relock``, ``_43``, ``_45``
     - 23, 23, 37 failures (the lanes' page assertion fires for F = 42)
     - PASS
   * - ``versions_tb.probe_select``
     - 8 failures
     - PASS

``make top-benches-case`` runs one faulty copy of the RTL for each bench, which must fail: a probe
that loads its select on every edge (the sign-off's mutant draw had left it alive), a count that
runs on through the SYNC's stall, and a space stage that writes the cut frame's slots. The lane's
new directed run ``held_count`` counts one accumulator write-back per subchannel and frame across
holds of one to three edges, and fails on an NCO that writes back on every repeat.

A review of the repaired plan found F1 to F7 (doc/design_review.rst, section Repairs). F1 (the owed
read), F2 (the cut frame's slots), F3 (a renamed frame F), F4 (status strobes on the read count),
F5 (the single write-back) and F7 are in the RTL and the specification. F6 took out a first version
that held the output read pipeline at a SYNC: it needed an enable on the SRAM read data registers,
which must take DOUT with no cell between, and the top's first layout had its worst path there
(+0.161 ns into ``u_output_stage3.read_data_captured[30]``).

Layout runs
===========

The first lane with the beat budgeted against ``clk_smp`` stopped in the spare stage:

.. code-block:: text

   spares: no group in reach of u_input_time_stage.buffer_word\[27\]$_DFF_P_ (clk_smp) at 895.2 922.3
   Error: place.tcl, 21 spares: 7 registers have too few candidate points in reach

Global placement had left two input buffer read registers (``buffer_word[24]`` and ``[31]``) 75 um
into the channel under the slot control memory, and the keep-out from each DOUT pin to its register
closed the channel's east end to every group. The place stage now moves every SRAM read data
register beside its DOUT pin before legalization (``flow/place_cgt_lane.tcl``, 111 registers), and
the lane routed clean at +0.410 ns setup and +0.057 ns hold.

The tops then showed three faults of the new RTL, each mended before the release build:

.. list-table::
   :header-rows: 1

   * - run
     - finding
     - change
   * - B0 top, first
     - setup +0.147 ns into ``read_data_captured[30]``, utilization 51.6%
     - read pipeline no longer held (F6)
   * - B0 top, second
     - setup +0.171 ns from the commit comparison into ``page_frequency``, utilization 51.1%: the new
       timer registers and the hold delays on three comparisons fed by the parser's ``clk_d4``
       registers added about 9,000 um2 of cells
     - comparisons registered and cut to two, the read number worked out from ``frame_number``
       instead of a 32-register history; the top came to +0.455 ns and 50.9%
   * - Compact top
     - setup +0.031 ns from the divider's combinational stall through the count into
       ``probe_strobe``
     - the stall reaches the timer from a register worked out one edge ahead, with an assertion
       that it equals the divider's stall
   * - B0 top, synthesis
     - synthesis buffered ``clk_d2``'s 204 loads inside ``u_mux_d2``, and the floorplan's constraints
       stopped: ``create_generated_clock: -source names more than one object``
     - synthesis puts no buffers on the three clock roots

Coupling repairs
================

The router can repair nets that switching neighbours disturb, with one switch for resets, SRAM
inputs and wires over hardened blocks together. Release 3.1 had it off at both levels. A trial on
release 3.1's RTL, at THREADS=4, compared both settings (the off case reproduced release 3.1 exactly):

.. list-table::
   :header-rows: 1

   * - figure
     - lane on
     - lane off
     - top on (lane on)
     - top off (lane on)
   * - repair buffers at placement
     - 363
     - 325
     - 1,481
     - 838
   * - global route, tracks over capacity
     - 704
     - 337
     - 487
     - 394
   * - detailed route violations
     - 0
     - 0
     - 0
     - 0
   * - setup / hold at finish
     - +0.383 / +0.045 ns
     - +0.396 / +0.053 ns
     - +0.377 / +0.091 ns
     - +0.449 / +0.043 ns
   * - utilization
     - 53.76%
     - 53.81%
     - 50.91%
     - 50.44%
   * - antennas
     - clean
     - clean
     - one net fails
     - clean

With the repairs on at the top, the tree put the leaf buffer of lane 1's ``clk_d4`` pin in the
channel east of the lane at (2028, 193) um, where it stood in the south strip at (1190, 38) um
without them, and that pin's Metal3 wire broke the antenna rule (ratio 311 against 200). The
overflow around the output buffers also grew from 94 to 252 tracks. The lane therefore takes the
repairs (``coupling_repairs`` in ``flow/settings.tcl``) and the top does not. The top's resets and
output buffer inputs are neither repaired for coupling nor checked for it, and the README and the
integration notes say so. Compact's lane with the repairs on had +0.264 ns setup (0.090 ns below its
off case) and passed the quick sign-off checks.

Mutants
=======

The sign-off's mutant draws of the release build left these survivors in the repaired logic, each
with the run that kills it or the reason that none can:

.. list-table::
   :header-rows: 1

   * - survivor
     - killed by, or why none can
   * - the probe's select load at bin 6 stuck at 1, or inverted
     - ``versions_tb.probe_select`` (``make top-benches-case`` runs the first)
   * - the NCO's repeated write-back address compare stuck at 1
     - the lane's directed run ``held_count`` (``make lane-benches-case``)
   * - the cut frame's mark set on every edge with a restart stuck at 1
     - ``frames_tb.rev_move_p32``, run on that copy by hand: frame 40 sent with 224 bins wrong
   * - ``read_aligned`` left out of its reset
     - none: ``check_valid`` is 0 after reset, so the first bin 18 starts a read whatever its value;
       no proof was run
   * - the cut frame's mark also set at a relock that renames a frame
     - none: a relock renames a frame before its bin 11, where the lanes take its tag, so no slot
       carries the old number; no proof was run

The draws' other survivors are release 3.1's and keep their lane runs and proofs.

Release build
=============

The release build is a clean clone of main at e1f452f, brought forward in the same folder to
2f26802, whose layouts the stage stamps rebuilt from the committed files alone; the B0 top DEF of an
earlier trial at 18ef631 came out byte for byte as in the development build. A first recording run
at 18ef631 with both ``--record`` and ``--release`` was refused by the sign-off, and its own checks
found the timer reading the divider registers and B0's ``clk_smp`` insertion up to 5.373 ns, which
909d992 mended. A recording run at 9ccf854, with long clock leaves upsized in the top's ECO stage,
passed every sign-off check but moved the flat insertion delay of both products outside its window,
so that change was taken back (2f26802). The layouts of 2f26802 were then recorded with ``--record``
(bddbdb0):

.. code-block:: text

   SIGNOFF PASS cgt_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cgt_lane_125: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS altair_cgt: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS altair_cgt_125: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS cgt_lane_compact: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cgt_lane_compact_125: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL altair_cgt_compact (not signed off): 28 passed; failed: clocks
   SIGNOFF FAIL altair_cgt_compact_125 (not signed off): 28 passed; failed: clocks
           fail slew/func/typ_1p20V_25C: 151.63 ps (at most 150), u_clocking.u_reset_d2.first_stage$_DFF_PN0_/CLK; 1 of 1590 pins over

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` then ran every check again on the same layouts
at bddbdb0, with nothing built in between, in 22 minutes:

.. code-block:: text

   SIGNOFF PASS cgt_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS cgt_lane_125: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS altair_cgt: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS altair_cgt_125: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS cgt_lane_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS cgt_lane_compact_125: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL altair_cgt_compact (not signed off): 29 passed; failed: clocks
   SIGNOFF FAIL altair_cgt_compact_125 (not signed off): 29 passed; failed: clocks

Every own check passed on B0 at both grades in both runs. On Compact every own check passed but the ``scan_clk``
insertion delay (8 registers at 4.839 ns, under the window's 4.85 ns end). Both Compact misses stand
in signoff/pending.

.. list-table::
   :header-rows: 1

   * - figure, 125 MHz (115 MHz)
     - B0 3.2
     - B0 3.1
     - Compact 3.2
     - Compact 3.1
   * - lane power
     - 31.12 (28.63) mW
     - 31.13 (28.64) mW
     - 30.61 (28.16) mW
     - 30.70 (28.25) mW
   * - top power
     - 173.91 (160.01) mW
     - 173.77 (159.88) mW
     - 171.82 (158.09) mW
     - 171.69 (157.97) mW
   * - setup, lane / top
     - +0.340 / +0.444 ns
     - +0.396 / +0.484 ns
     - +0.359 / +0.472 ns
     - +0.354 / +0.498 ns
   * - hold, lane / top / flat
     - +0.051 / +0.056 / +0.046 ns
     - +0.053 / +0.041 / +0.041 ns
     - +0.006 / +0.073 / +0.030 ns
     - +0.067 / +0.068 / +0.047 ns
   * - utilization, lane / top
     - 53.82% / 50.85%
     - 53.81% / 50.49%
     - 53.02% / 50.50%
     - 53.03% / 49.81%
   * - top cell area
     - 193,473 um2
     - 187,747 um2
     - 198,905 um2
     - 187,937 um2

B0's lane setup is 56 ps below release 3.1's, more than the 20 ps that the specification allows
without a named path. The lane's worst path is now the rotator's (``u_rotator.i_low_cosine[21]``).
The trial with the coupling repairs on lost 13 ps on release 3.1's RTL, and the rest came with the
lane's new RTL and the beat's budget against ``clk_smp``; the path was not traced further. The top's
cell area grew by 5,726 um2 (3.0%), and its utilization stays inside the band by 0.15 points. Compact's lane hold is
+0.006 ns at fast, on ``u_table_port.request_data[5]`` from the table port's input.

On B0's layouts ``make handoff`` wrote the views, and ``make handoff-check``, ``handoff-cases``,
``handoff-example``, ``handoff-pins`` and ``handoff-pins-case`` passed: every compared slack was
within 0.1 ps of its sign-off run, the LEF's 626 pins and the pin order are release 2.1's, and each
damaged copy failed as it must.

Not run on this build: the hand-off views of Compact, a netlist equivalence of the hand-off
netlists beyond the sign-off's own, and any check of coupling at the top.
