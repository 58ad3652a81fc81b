====================
Design review record
====================

The plan was reviewed against the requirements before design work, by working concrete cases through
it. Each row gives the failing case, its severity, the fix now in the Altair-CGT specification, and
the test or run that covers it with its state. Bench runs are named by their plusargs
(``test=NAME``) and run in ``signoff run signoff/altair_cgt.toml --only bench``.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by, state
   * - R1
     - The clk_d4 reset synchronizer was released first, but its clock comes from a divider held in
       reset by the clk_smp synchronizer, so reset never ended.
     - high
     - The divider leaves reset first, then clk_smp logic, clk_d2, and the clk_d4 side last.
     - ``test=resets`` and ``test=reset_random`` pass (CI at f8a45a1); the four-state reset simulation
       passes on the RTL (``make reset-xcheck-rtl``).
   * - R2
     - The beam ports are on clk_d4 and clk_d2 but only clk_smp left the block, so the timing model
       timed 396 input bits against 8.695 ns instead of 34.78 ns.
     - high
     - ``clk_d2_out`` and ``clk_d4_out`` leave the block, defined as generated clocks on those ports.
     - Top sign-off timing in both modes passes (runs/altair_cgt_signoff_2.rst); the integration
       notes' constraint example was read against the top's slow timing model.
   * - R3
     - With the insertion delay as a ceiling, a 3.5 ns tree in a chip balanced to 5.1 ns launches
       outputs 1.6 ns early, about -1.3 ns of hold on all 200 output bits at the chip.
     - medium
     - 5.1 ns within 0.25 ns on every clock, roots padded, port delays from the mean arrival.
     - ``make own-checks``: every clock 4.97 to 5.26 ns at slow after the eco stage re-pads the roots
       (runs/altair_cgt_signoff_2.rst).
   * - R4
     - Output buffer 1 above the middle channel covered the space claimed by the parser, timer and
       space stage, and the 4.28 mm outline had no channel east of lane 3 for out3.
     - medium
     - Packers at the channel heads, a 40 um strip east of lane 3. The first placed top then
       overflowed at output buffer 1, so the shared units were spread over the gaps between buffers
       (parser over lane 0, timer and status over lane 1, space stage over lane 2) and the lanes'
       north pins moved out from under the buffers.
     - Floorplan check passes on the placed top; the band's global route fell from 15,851 to 830
       overflowed tracks (runs/altair_cgt_place_1.rst); pictures committed.
   * - R5
     - The NCO zeroed accumulators while the frequency table was undefined, so phase became X and
       every output after the first commit was X in simulation.
     - high
     - The table ports fill a default map after reset; the NCO starts after the fill, taking every
       accumulator as zero in its first frame.
     - Every bench run starts from reset with unknown SRAM contents and passes on the RTL (CI at
       f8a45a1), and on both netlists from three random starts and from all ones in the top's
       sign-off (runs/altair_cgt_signoff_2.rst).
   * - R6
     - After a full load and commit, a retune that rewrote one entry switched all lanes to a
       never-written spare page, and later partial updates undid earlier ones.
     - high
     - After each flip the table port copies the page in use into the spare page, with writes held.
     - ``test=versions`` passes (CI at f8a45a1).
   * - R7
     - A table write formed at a clk_d4 edge from the old page select landed in the page that port B
       reads, because the spare page becomes the page in use between F and F+1.
     - medium
     - Writes are dropped from a commit until the copy after the last flip ends, status shows busy,
       and the lane asserts that port A never writes a page in use.
     - ``test=versions`` with the lane's assertion passes (CI at f8a45a1).
   * - R8
     - A carrier moved from bin 40 to bin 41 left bin 40 repeating two old samples, and bins outside
       the first map showed power-up contents with valid high.
     - medium
     - Every version writes every output location once a frame; the frame tag zeroes and counts an
       unwritten location. An idle slot code was rejected because it relies on the tag alone.
     - ``test=routes`` passes (CI at f8a45a1).
   * - R9
     - The NCO counted frame parity from an arbitrary sof, so a bank counting that frame as odd saw a
       half-cycle step (2^23 LSB against a limit of one). A corrupted sof could also shift the count.
     - high
     - The frame number is cleared at the first port-0 sof after SYNC; a new sof position takes
       effect only after it repeats, without changing the count.
     - ``test=retune`` and ``test=frames`` pass (CI at f8a45a1).
   * - R10
     - Each level synchronized rst_n on its own, so lane 0's clk_d4 side could leave reset one edge
       before the top and forward a beat to a parser still in reset.
     - medium
     - rst_n is synchronized once a clock at the top; the lanes take timed resets registered once.
     - ``test=resets`` passes (CI at f8a45a1); recovery and removal of every reset pass in the flat
       timing of the routed levels (runs/crossing_report.rst).
   * - R11
     - With outputs invalid until the first commit, the controller could not read the frame number
       that the commit must name.
     - medium
     - Outputs are valid once the timer is locked and the fill has ended, with zero samples, and
       status carries the frame number.
     - ``test=early_status`` passes (CI at f8a45a1).
   * - R12
     - The divider registers sit at the root, about 2.7 ns ahead of leaf registers, and the
       serializer read them, missing the skew limit by 2 ns and needing 1.4 ns of hold delay.
     - high
     - All logic takes the beat phase from the frame timer; the divider drives only clock roots and
       is left out of skew groups.
     - ``make own-checks``: skew at most 0.28 ns within a domain and 0.24 ns between domains, and the
       divider registers drive only clock roots (runs/altair_cgt_signoff_2.rst).
   * - R13
     - A lane sized at 52.9% from pre-layout area gains 14,000 to 19,000 um2 of hold, crossing and
       tree buffers and ends at about 54%.
     - medium
     - The outline is derived from the routed cell area of the first full pass.
     - The outline was derived from the first full pass (runs/outline_derivation.rst); the routed lane
       on it is at 53.0% in its whole sign-off (runs/cgt_lane_signoff_2.rst).
   * - R14
     - Four 1.04 mm lanes fix a die about 4.3 mm wide, and at 2.4:1 the area left to the top gives
       46%, not 50%.
     - medium
     - Lane shape and die derived together (about 1.03 x 1.47 mm lanes, 4.28 x 1.78 mm die).
     - ``make own-checks``: lane 53.01%, top 50.57% on a 2.40:1 die (runs/altair_cgt_signoff_2.rst).

Second review
=============

These cases were worked through the plan after the first review. Each held for the plan as it then
stood, and the specification now settles it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by, state
   * - S1
     - The retune rule updated the phase before use, mixing the old and new increments: a move from
       bin 4 to bin 5 at frame 7 with a new increment of 2^22 stepped the carrier by 2^22 LSB.
     - high
     - Rotate by the stored phase plus the half-cycle correction; write back that sum plus the
       current increment; the probe shows the rotator's phase.
     - ``test=retune`` passes, largest step 0 LSB over 48 checks (CI at f8a45a1).
   * - S2
     - After rst_n alone the divider restarts at its own phase while the channelizer keeps its own, so
       inputs are sampled while changing and frame parity can be wrong.
     - high
     - A SYNC must follow every rst_n; until it arrives no beat is accepted, the timer stays
       unlocked and output valid stays low.
     - ``test=sync`` and ``test=resets`` pass (CI at f8a45a1).
   * - S3
     - With the sof repeat rule applied to the first sof after a moving SYNC, the frame number ends
       one off the synthesis banks' and parity is inverted.
     - high
     - The first port-0 sof after SYNC sets position and frame 0 at once; the repeat rule applies
       only to later sof pulses.
     - ``test=frames`` passes (CI at f8a45a1). It failed first, on a lane that took its frame tag
       only at bin 0 and so lost the first frame at a new position; fixed in the lane.
   * - S4
     - SYNC, arriving 3.75 ns after the 5.1 ns leaf arrival, reached the root-level divider after the
       edge that should capture it, and at the fast corner one edge earlier.
     - high
     - SYNC is captured by a leaf register at the balanced arrival and passed to the divider as a
       timed path; the extra cycle is part of the divider's phase rule.
     - ``test=sync`` passes (CI at f8a45a1); setup and hold of the SYNC register and the path into
       the divider pass in the top's sign-off at both corners (runs/altair_cgt_signoff_2.rst).
   * - S5
     - Table writes sent while the tables were busy had no defined outcome and nowhere to wait, and
       writes during the reset fill collided with it.
     - medium
     - Writes during the fill, a pending commit or the copy are dropped and counted; status shows
       busy.
     - ``test=versions`` and ``test=early_status`` pass (CI at f8a45a1).
   * - S6
     - Two lanes could address one output port in one slot with no defined winner, and an AND-OR
       crossbar could write a third bin with a valid tag.
     - medium
     - One write per port and slot: unmuted before muted, then the lowest lane; the loser is dropped
       whole and counted.
     - ``test=routes`` passes (CI at f8a45a1).

Verification
============

These cases were found while the benches and the sign-off's mutant check ran on the frozen RTL.
Up to V9 none needs a change to the specification, and each row says how the case is covered instead. V10, found on revision 3, changed the reset of four registers.

The lane's mutant check at the 125 MHz grade runs the top's testbench with the lane at ``u_lane0``
and left four survivors (V4 to V7). Three of them change the lane's ports in ways that the top's
runs did not show, so the lane now has a testbench of its own (``make lane-benches``) with one
directed run for each. The fourth changes no port and is proved like V2. Two more survivors of the
lane's draw had no run (V8 and V9). The first changes a port and has a directed run, and the second
is proved like V4.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by, state
   * - V1
     - The commit rule across the frame-number wrap (65535 to 0) was never simulated. The frame
       number restarts at every SYNC and a wrap takes 65,536 frames (146 ms), far beyond the time
       of the top-level runs, so a comparison of F with N that was not modular would pass them all.
     - medium
     - The frame timer and the configuration parser are simulated alone across the wrap. The timer
       counts from SYNC through two wraps, the second by a moved sof in frame 65535. The parser
       takes 22 commits from frame 65530 on, with its frame number driven by the bench.
     - ``make wrap-benches`` passes: 33,556,093 timer edges checked, 22 commits with 12 rejected and
       every flip and copy in its frame. ``make wrap-benches-case`` sees each bench fail on a copy of
       its unit with one line changed (a frame number that stops at 65535, a plain comparison of F
       with N + 1). Both are in CI (run at 1549437).
   * - V2
     - The mutant "read_first without its reset" in lane 2's NCO survived every run of the top's
       mutant check. read_first feeds only word_first, which the same clear holds, and every clear
       of the NCO lasts across a clk_smp edge, so no input can show it.
     - low
     - No design change. The mutant is made again from the RTL by a sed script and proved to change
       none of the NCO's outputs.
     - ``make mutant-proofs`` proves it by induction from a start of zeros (length 2), on the top cut
       down to lane 2's NCO with its other inputs free and test_mode at 0. ``make
       mutant-proofs-case`` sees the proof fail by a trace when read_first is inverted instead. Both
       are in CI (run at ad84859).
   * - V3
     - The mutant "held_phase[2] inverted" in lane 2's probe survived every run. The inverted bit
       also feeds its own hold path, so it toggles on every edge, and the launch at bin 31 comes an
       even 24 edges after the hold at bin 7, when it reads true again. The timer's bin only counts
       on by one, restarts at 0 or jumps to 3, so that distance never changes.
     - low
     - No design change. The mutant is made again by a sed script and proved to change nothing at
       the probe's output.
     - ``make mutant-proofs`` proves it by induction (length 27) on the top cut down to the frame
       timer, lane 2's bin register and its probe, with the probe's phase inputs and select and the
       timer's sof free. ``make mutant-proofs-case`` sees the proof fail by a trace of 38 cycles when
       captured_phase[2] is inverted the same way, because its hold comes an odd or even number of
       edges after the capture. Both were in CI from ad84859 until revision 3. In revision 3
       held_phase loads on its gated clock and has no hold path of its own, so the inverted bit
       reaches probe_phase and the locked retune run fails on it. The proof was retired at
       cbde72c, and the case is now covered by the retune run.
   * - V4
     - The mutant "launch_port without its reset" in the lane's input time stage survived. go_word is
       held at 0 during every reset and the lane's reset register keeps each reset across a
       ``clk_smp`` edge, so that edge clears the unreset register before any slot leaves.
     - low
     - No design change. The mutant is made again by a sed script and proved to change none of the
       time stage's outputs.
     - ``make mutant-proofs`` proves it by induction (length 2) on the lane cut down to the time
       stage, its reset register and the timer input registers, with the SRAM read data, the rotated
       samples and ``fill_done`` free. ``make mutant-proofs-case`` sees the proof fail by a trace when
       the unreset launch_port also loses its clear by go_word. Both are in CI (run at c4919ff).
   * - V5
     - The mutant "test_mode stuck at 1 in u_reset_d4" bypasses the lane's ``clk_d4`` reset register
       in functional mode, so the ``clk_d4`` logic leaves reset one edge early. The top's runs did
       not catch that edge.
     - low
     - No design change. The lane bench releases ``rst_d4_n`` just after a ``clk_d4`` edge, as the
       top's synchronizer does, at a first reset and at one in traffic.
     - ``make lane-benches`` (``test=reset_release``) passes, with beat_valid following in_valid from
       the second edge after the release and table_busy falling 513 edges after it. The mutant fails
       both checks (``make lane-benches-case``). Both are in CI (run at c4919ff).
   * - V6
     - The mutant "~table_busy stuck at 1 in accept" lets the table port take requests while busy.
       The top's parser drops writes while the lanes show busy (S5), so the top's runs did not
       show it.
     - low
     - No design change. The lane bench holds a table write through the whole reset fill and
       another through a copy into the spare page, and checks that both are dropped.
     - ``make lane-benches`` (``test=busy_writes``) passes, with every valid slot over six frames on
       the default map on both pages. The mutant writes the slot at the fill's last cycle and
       disturbs the copy, so it fails (``make lane-benches-case``). Both are in CI (run at c4919ff).
   * - V7
     - The mutant "go_word stuck at 1 in launch_mute" sends slots of frames that did not run with the
       mute bit of the last slot control word read. The top's space stage writes only valid slots.
     - low
     - No design change. The lane bench writes every slot unmuted, runs three frames and then four
       that do not run, and checks that every slot that is not valid leaves muted and cleared.
     - ``make lane-benches`` (``test=idle_mute``) passes. The mutant sends unmuted slots in the
       idle frames, and unknown ones before the first read, so it fails (``make lane-benches-case``).
       Both are in CI (run at c4919ff).
   * - V8
     - The mutant "bin == 8'd0 stuck at 1" in the lane's frame state latch loads frame_go on every
       ``clk_smp`` edge instead of at edge 0. When the reset fill ends early in a frame that has
       ``frame_run`` high, before the write state is taken at edge 12, the mutant runs that frame,
       and its slots leave valid one frame before the first frame that began after the fill. No run
       ended the fill in that window.
     - low
     - No design change. The lane bench releases ``rst_d4_n`` at the bin that makes the fill end at
       bin 4, with ``frame_run`` high throughout, and fails if the fill ends outside bins 1 to 9.
     - ``make lane-benches`` (``test=fill_frame``) passes. The fill ends at bin 4 of frame 9, no
       slot of frame 9 leaves valid and all 1024 slots of frames 10 to 13 do. The mutant sends the
       256 slots of frame 9 valid, so it fails (``make lane-benches-case``). Both are in CI (run at
       379d0d1).
   * - V9
     - The mutant "go_word without its reset" in the lane's input time stage survived. go_read is
       held at 0 through every reset, so the first edge of a reset clears the unreset go_word while
       the launch registers and slot outputs are still held.
     - low
     - No design change. The mutant is made again by a sed script and proved to change none of the
       time stage's outputs.
     - ``make mutant-proofs`` proves it by induction (length 3) on V4's cut, with launch_bin unmatched
       as well, because at that first edge it takes a bin that the held slot_bin never shows. ``make
       mutant-proofs-case`` sees the proof fail by a trace of six cycles when the unreset go_word
       takes control_go_word, one stage early. Both are in CI (run at 379d0d1). The proof takes
       ``rst_smp_n`` as low at one ``clk_smp`` edge at least, as the top's synchronizer drives it. A
       probe of the lane bench, not among its runs, pulsed ``rst_smp_n`` for 2 ns between two edges,
       and the mutant then sent one idle slot with slot_bin 85 where the RTL sends 0.
   * - V10
     - The sign-off's mutant check runs ``test=reset_random`` on the RTL as its synthesis front end
       reads it, from random register values. On release 3.0's first RTL it failed at 5 of 48 draws
       of that start (output port 3 valid high through the power-on reset), and a slot control
       change that added registers moved the check's own draw onto such a case. The dividers stop
       in reset, so the packers' ``clk_d2`` output registers see no clock edge, and where the
       ``clk_d2`` synchronizer's output starts low it never falls, so a two-state simulation never
       clears them. In silicon and in a four-state simulation the clear acts on the level.
     - low
     - The four output valid registers clear on ``rst_n`` itself (the specification, section
       Resets), with a crossing entry that gives the reason. Their release needs no synchronizer,
       because ``clk_d2`` has no edge then and their input stays low.
     - The same run at all 48 draws passes on the changed RTL, each run from the mutant check's
       own build of it (not a run of the project's). The sign-off's mutant check and
       ``test=reset_random`` pass on it in the release build.

Closure
=======

These cases were found by reading the signed-off state of the frozen design at 8fcd60e. They
change no RTL and no rule of the specification, only the constraints and the layout flow. The
record is runs/closure_1.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by, state
   * - C1
     - ``clk_d2`` and ``clk_d4`` rise together, so the reset release from the ``clk_d2``
       synchronizer into the ``clk_d4`` one was timed at 17.39 ns, a whole ``clk_d2`` period,
       against the one ``clk_smp`` period that every functional crossing must meet.
     - medium
     - The functional constraints bound that path at 8.695 ns between its two registers, clock
       latencies included. A bound between the two clocks made the sign-off's crossing check take
       them as unrelated (11,693 unlisted crossings). The other two paths start on lockup latches
       that open on the falling edge and are timed at 8.695 ns already.
     - The crossing report gives every functional pair's longest relation and fails above 8.695 ns;
       ``make crossing-report-case`` sees it fail at 17.39 ns with the bound removed. At 3f7b424
       the path has +6.941 ns at slow and +7.787 ns at fast (runs/closure_1.rst).
   * - C2
     - In test mode ``rst_n`` reached lane 3's clears with 0.049 ns of its 8.695 ns at slow (flat
       timing), over a chain of the smallest buffers across the die that no repair saw, since the
       top timed the lanes by their functional model.
     - medium
     - Each lane reset net has its own tree of strong repeaters at the top, the lane takes 4.0 ns of
       the bound from its reset ports, and the top's shift scenes read the lane's shift-mode model.
     - Flat timing at 3f7b424: +3.425 ns at slow and +6.489 ns at fast to the lanes' clears,
       +3.394 ns to any clear (runs/closure_1.rst).

Counter clear (release 1.1)
===========================

The plan of the counter clear, an ECO on the routed release top, was reviewed against the released
design by working its cases through it. E1 to E6 are the review's findings, and E7 to E9 are
further hazards of the design. The rows give the state of release 1.1 at 553a823, whose bench runs
were those of ``signoff run signoff/altair_cgt_eco.toml --only bench`` on the patched RTL. Revision
2 carries the clear in the RTL, so ``test=clear`` is one of the bench runs of every sign-off
configuration, and the ECO's own rows (E2, E3, E5) apply only to the release 1.1 layout.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by, state
   * - E1
     - A bench run for each clear case would take the bench from eleven runs to eighteen, over the
       sign-off's limit of twelve.
     - serious
     - One run, ``test=clear``, works through every case in turn.
     - The ECO configuration's bench check: twelve runs, ``test=clear`` about 0.8 s of the 9 s that
       the twelve take.
   * - E2
     - The routed database is full of fill, so no site is free beside the counters, and the
       legalizer keeps a cell without a region out of every region.
     - serious
     - The ECO script takes out only the fill under the span that each new cell needs, puts the cell
       in the region of the cells it serves, legalizes with every other cell locked, and refills.
     - The frozen check (placement, cells_moved and cells_removed of 0) and the ECO record.
   * - E3
     - Bounds on rerouted nets and added cells taken from the RTL alone cannot hold, because the
       router moves neighbours and the clear net spans the north band.
     - serious
     - Repeaters are planned from the placement, new cells keep off spans that release wires cross
       on Metal1 and Metal2, and the bounds come from the change and the first ECO run.
     - The frozen goals cells_added <= 98 and nets_rerouted <= 191, derived in the sign-off
       configuration.
   * - E4
     - A clear in the first cycle after reset with counters nonzero cannot happen, because the
       counters reset to zero and beats are ignored until the timer locks.
     - minor
     - The cases are a clear before configuration is accepted (ignored) and in the first beat
       accepted.
     - ``test=clear``; both cases. A good clear before the lock meets counters that are zero
       anyway, so only its not being counted is seen.
   * - E5
     - A new register on chain 8 would lengthen every scan pattern from 757 to 758 cycles.
     - minor
     - The register joins chain 9's ``clk_d4`` section (756 flops before, 757 after), and the ECO
       writes its own chain list.
     - ``make scan-shift-top CHECK_TOP=altair_cgt_eco`` on the ECO netlist, in ``make signoff``.
   * - E6
     - A status word is loaded one ``clk_smp`` edge after a ``clk_d4`` edge, so a clear that reaches
       the parser's counters before the ``clk_smp`` counters would show a half-cleared select 3 word.
     - serious
     - The ``clk_smp`` counters clear on the four edges that the clear register is high, which end
       at the parser's clear edge, so no load edge falls between the two.
     - ``test=clear`` checks the select 2, 3 and 4 words before and after clears in beats 2 and 3
       exactly. A copy of the RTL that clears the ``clk_smp`` counters from the decode, one
       ``clk_d4`` cycle early, fails it with a half-cleared select 3 word.
   * - E7
     - The clear register's path to the ``clk_smp`` counters crosses from ``clk_d4`` to ``clk_smp``
       over about 2 mm of the north band.
     - medium
     - It is a synchronous crossing timed at one ``clk_smp`` period with no exception, with
       repeaters at most 400 um apart.
     - Flat timing and the crossing report on the ECO layout, in ``make signoff`` (figures in the
       ECO record).
   * - E8
     - An event in the clear's cycle could be counted by one counter and lost by another, or counted
       twice, and the clear beat itself was a bad beat in release 1.0.
     - medium
     - Every counter is zero after the clear edge; an event taken at or before it is lost and one
       taken after it counts. The interface specification lists the events of each counter.
     - ``test=clear``: an event of every counter at the clear edge and right after it, and a clear
       in beat 3 read under select 2 (a copy that still counts opcode 5 as bad fails it).
   * - E9
     - A saturated counter must clear like the others and count again.
     - minor
     - The clear takes precedence over saturation in every counter.
     - ``test=clear``: a clear with every counter nonzero and bad beats at 255.

125 MHz grade (release 2.0)
===========================

The plan of the 125 MHz grade, one layout per level built at 125 MHz and signed off at 125 and
115 MHz, was reviewed against the grade's limits by working its cases through it. G1 to G4 are the
review's findings. The other cases held as planned: the serializer crossing, the reset release, the
test-mode reset, SYNC, the scan shift, power and IR drop, and the limits files against the plan.
G2 is settled in the specification itself, and the release 2.0 runs cover G1, G3 and G4.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by, state
   * - G1
     - The 512x32 read was budgeted from the fast end of the macro's table (6.56 ns, 6.9 ns derated),
       which left 0.85 ns for wire, skew and setup at 125 MHz. The slow end is 6.78 ns, 7.12 ns
       derated, and leaves 0.63 ns, so a DOUT register given 0.70 ns passed the budget and failed by
       0.07 ns, and the 0.7 ns skew within a domain could take the whole margin.
     - serious
     - The read is budgeted at 7.12 ns derated (0.63 ns left at 125 MHz, 1.33 ns at 115 MHz). Every
       DOUT register sits at its macro's pins with no logic between, and its clock arrives at most
       0.1 ns before its macro's clock pin.
     - The clock check's DOUT report for every macro at both grades (``make check-clocks
       CHECK_GRADE=125`` and ``CHECK_GRADE=115``), and the lane's sign-off setup slack at 8.000 ns
       (``signoff run signoff/cgt_lane_125.toml``). Holds on the release build at bb4824c: every DOUT
       pin drives its register with no cell between, the worst register clock arrives 0.017 ns
       before its macro's at fast and after it at slow, and the lane's reads end at +0.466 ns at
       8.000 ns (runs/grade_125.rst).
   * - G2
     - The 115 MHz read budget stood as 1.3 ns in one section of the plan and 1.55 ns in another.
     - minor
     - The figure is given once, 1.33 ns.
     - The specification's budget table (section Timing budgets), the only place that gives it.
       Holds in this revision.
   * - G3
     - "The grade is set by the 512x32 read" holds in the lane only. At the top the configuration
       compare path comes first (+1.053 ns at 115 MHz in release 1.1, about +0.36 ns projected at
       125 MHz), ahead of the output buffers' read (about +0.41 ns projected).
     - minor
     - The specification names the compare path as the top's first path and the 512x32 reads as the
       lane's.
     - The trial timing of release 1.1's layouts at 125 MHz (runs/grade_125.rst). Holds at the top:
       compare path +0.358 ns, output buffer reads +0.413 ns. In the lane the rotator's product
       adder (+0.342 ns) came ahead of the 512x32 reads (+0.504 ns), and the specification says so.
   * - G4
     - The projected +0.34 and +0.36 ns hold only for paths timed over one ``clk_smp`` period.
       Paths over a divided clock's period lose 1.39 ns (``clk_d2``) or 2.78 ns (``clk_d4``), and the
       beam ports, whose outside delays stay in ns, keep 8.25 ns (outputs) and 18.45 ns (inputs)
       against 9.64 ns and 21.23 ns at 115 MHz.
     - minor
     - The specification says which paths the projections cover, and derives the port paths at both
       grades from the period, the outside delay and the setup uncertainty.
     - The trial table by class in runs/grade_125.rst. Holds: the beam ports kept several ns at the
       release (inputs +16.098 ns, outputs +2.133 ns at slow), and the close paths are all over one
       ``clk_smp`` period.

Spare cells (release 2.1)
=========================

The plan to add spare cells to the base of both levels, for later metal-only fixes, was reviewed
with the requirements by working its cases through it. S1 to S5 below are that review's findings,
numbered apart from the second review's rows above. The other cases held: a group of about 180 to
200 um2, 15 groups in a lane and 18 at the top against the 250 um reach, and utilization inside both
levels' bands.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by, state
   * - S1
     - Two tie cells cannot carry a group's tied inputs. The gates have 22 inputs and the flop adds D
       and its reset, so one tie drives at least 12 loads, against the kit's fanout limit of 8 that
       the sign-off holds on every net. Buffering the tie nets would put buffers between the spares
       and the cut that a metal change makes.
     - serious
     - Two tie-low and two tie-high cells a group, each input on the less loaded tie of its level, at
       most eight loads each, ties and tie nets dont_touch.
     - The floorplan check's ``spare_ties`` rule on the placed lane (``make check``, CI) and on both
       routed levels (``make check-final``), and the sign-off's electrical check of every
       configuration. ``make check-case`` sees the rule fail on a tie given 14 loads. Holds on the
       release build of d0279ab: every tie at most eight loads at both levels, electrical check
       passed in all four configurations; the case failed as it must (CI at d0279ab).
   * - S2
     - Two groups per clock domain leave minority clocks without a spare flop in reach. Near port 2's
       packer the ``clk_smp`` registers outnumber its ``clk_d2`` output registers, so that group
       takes ``clk_smp``, the packers stand about 1,000 um apart, and a fix to out2's sof or valid
       register finds no ``clk_d2`` flop within 250 um. Moving a spare to another tree would break a
       frozen clock tree.
     - serious
     - Every register has a spare flop of its own tree within 250 um, and a group where clocks mix
       carries a second flop or more; ``scan_clk`` needs none.
     - The floorplan check's ``spare_flop_reach`` rule on the placed lane and both routed levels.
       ``make check-case`` sees it fail with a group moved 600 um away. Holds on the release build:
       farthest spare flop of a register's tree 218.0 um (lane) and 225.1 um (top), the packers'
       groups carrying ``clk_d2`` flops.
   * - S3
     - The group by the dividers could not serve them. The divider registers are clocked at the
       root, more than 1 ns ahead of the balanced leaves, so a fix from a divider register into a
       leaf-clocked spare fails hold, and the group's place beside the dividers met the keep-out at
       the clock multiplexers.
     - minor
     - The dividers count as a tree of their own, and the south strip group carries a flop clocked
       at the root like them, left out of the skew targets with the dividers, clear of the
       multiplexers by 30 um.
     - The floorplan check (``spare_flop_reach`` with the root as a tree, ``spare_keep_outs``) and
       the clock check, which leaves the root flop out with the dividers (``make check-clocks``).
       Holds on the release build: the clocking group's root flop reaches every divider register,
       no spare cell in the multiplexers' keep-out, clock check passed at both grades.
   * - S4
     - "The scan chain of its domain" does not exist, since every chain mixes trees, and a spare
       stitched by place between registers of another tree adds two lockup latches that nothing
       counts. The plan also called the flop's scan, clock and Q pins tied or open.
     - minor
     - Each spare flop is stitched between two registers of its own tree that follow each other in a
       chain, the chains stay within one flop of each other, and the specification says which pins
       are tied.
     - The floorplan check's ``spare_flops`` rule and chain trace, ``make scan-shift`` through all
       ten chains, and the chain table of the integration notes. ``make check-case`` sees the rule
       fail on a ``clk_d4`` spare flop moved to ``clk_smp``. Holds on the release build: 20 and 30
       spare flops, each between two registers of its tree, no lockup latch added, scan shift
       passed on all ten chains.
   * - S5
     - A metal-only fix cannot add an antenna diode, and a fix net of about 250 um on one layer
       reaches the antenna ratio of a spare gate input.
     - minor
     - One antenna diode a group.
     - The floorplan check's ``spare_complete`` rule, which held on the release build. The antenna
       check of a fix that uses the diode waits for that fix.

Metal-only fix A1 (release 2.2)
===============================

The plan for the first metal-only change on the 2.1 base, the configuration counters loading the
clear edge's event in place of zero, was reviewed with the requirements by working its cases through
it. M1 to M5 are that review's findings. The other cases held: the counts after a clear, saturation
at 255, back-to-back clears, the test that tells A1 from A0, about 15 of the parser groups' 33 gates,
seven masks against the held layers, the ``[frozen]`` keys, the scan shift unchanged, and fast-corner
hold only helped.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by, state
   * - M1
     - An OR after the old logic of ``rejected_commits[0]`` puts two gates and a detour of up to
       250 um each way on the commit rejection term, which lies on the top's first path (+0.372 ns
       at 125 MHz), and no driver may be sized.
     - serious
     - The bit takes its new gates on early inputs, so the term reaches D through the A0 gates and
       gains one pin. Forcing the bit's own Q low was ruled out because the Q net runs on held
       Metal5, so the not-full pin and the clear pin of the D gate take the new gates.
     - The A1 sign-off at both grades and the run record's table. Holds with a named loss: the
       term's one new pin puts 33 fF in place of 7 fF on its NOR2_2, and the first path keeps
       +0.178 ns at 125 MHz (0.194 ns less than A0) and +0.873 ns at 115 MHz.
   * - M2
     - Holding only Via4 and above leaves neighbours and the ``clk_d4`` leaves on Metal1 to Metal4
       open to the router, which moves them, and a splice into a DEF whose neighbours moved shorts.
     - serious
     - Every net but the changed ones, clock nets included, is special wiring with its shapes and
       patches in a scratch session, only the changed nets are routed, and only their wiring is
       spliced.
     - The ``nets_rerouted`` goal and the frozen check. Holds in part: the router's pin access
       ignores held wiring, so six parser signal nets beside changed pins were released and routed
       with the 33 changed nets (39 in all, named in the fix stage's list, and the goal is 39); no
       clock net and no net on a held layer moved, and the clock arrival at the parser's 229
       registers moved by at most 4.3 ps (runs/fix_a1.rst).
   * - M3
     - The clear also reaches the ``clk_smp`` counters over paths of one ``clk_smp`` period, so a tap
       on a shared leaf loads those crossings.
     - minor
     - The fix taps an inverted leaf whose loads are all parser counters, which the stage checks.
     - The crossing report and flat timing on A1. Holds: the tap is the inverted leaf ``_0680_``
       (two loads before, seven after), the ``clk_smp`` branch is untouched, and the counter clear's
       crossing stays timed at one ``clk_smp`` period at both corners.
   * - M4
     - The plan's 2.1 section listed a MUX2 and an XOR2 a group, the 2.2 section A22OI and XNOR2.
     - minor
     - The 2.1 section records the mix as built, and the fix reads the inventory from the 2.1 DEF.
     - The fix stage's inventory (72 free gates of the top's groups read from the DEF) and the
       spare table with A1's used spares. Holds.
   * - M5
     - One group may take six new nets of up to 250 um, and one diode a group cannot cover them.
     - minor
     - Each new net meets a spare input after a layer change near the gate, and the group's diode
       serves what remains.
     - The sign-off's antenna check and the project's antenna check on A1. Holds: no antenna
       violation in either, so no diode was connected.


Power recovery B0 (release 3.0)
===============================

The first draft of release 3.0 moved the slot control memory to a 512x16 macro, shrank both outlines
and locked power goals on a split that it derived rather than measured. It was reviewed with the
requirements by working its cases through it, and P1 to P10 are that review's findings. The cases
that held: the SRAM access energies from the kit's typical Liberty, 209.7 pJ a cycle in a lane and
313 pJ at the top, the 512x16 macro's size, energy and read time, and the draft's outline, which
came to 53.05% and 50.29% with a 4.48 um core margin on each side. The directed runs below were run
at the RTL commits named in their rows, and the layout, timing and power rows on the release 3.0
build (a clean clone of e56693d, ``make signoff`` with the record, then the release runs of the four
configurations; runs/release_3_0.rst, runs/power_3_0.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by, state
   * - P1
     - The requirements list a 512x32 slot control memory in each lane, so a 512x16 macro misses
       them, however little of the word is used. The interface specification also said that bits
       [31:11] were stored, and the draft dropped [31:16].
     - serious
     - Keep the 512x32 macro and put slots 2k and 2k+1 into one word, in bits [10:0] and [26:16],
       written through the bit mask and read once every two cycles. That saves 18.0 pJ a cycle, a
       little more than the draft's 16.4 pJ. The interface specification now says that bits [31:11]
       of a write are not stored. The outline stays frozen and the area recovery is dropped.
     - The locked testbench, the access counts at the SRAM wrappers (``make
       lane-bench-control_reads``, ``make lane-bench-control_writes``) and the power goals. Both
       runs pass at c8c76fa (128 port B reads a frame, 256 port A accesses for the fill and for a
       copy, one masked access a write), and each fails on its mutant (``make
       lane-benches-case``). The locked testbench passed on revision 3 in every sign-off run of the
       release build, and the power goals are met (lane 31.13 mW, top 173.77 mW at 125 MHz).
   * - P2
     - Clock gates land on the block's two tightest paths. A gate on the parser counters puts the
       configuration compare path (+0.372 ns at 125 MHz) on a gate enable, which is captured
       earlier by the gate's latency, and about 0.3 ns of latency with the A1 term makes the slack
       negative. A gate balanced as a sink makes its registers late by its own delay, 0.14 to
       0.18 ns at fast, which breaks the insertion and skew targets at the gated registers and the
       ``clk_smp`` to ``clk_d4`` hold at the table ports' page selects (+0.044 ns in flat timing).
     - serious
     - The tree is balanced at the registers through the gates, with each gate beside its bank. No
       crossing capture register is gated, and no gate goes on a bank whose enable has less than
       0.5 ns of margin at 125 MHz, so the parser counters, the table port's page select and the
       probe's capture stay on the free clock. The A1 term takes the clear decoded one ``clk_d4``
       cycle early and acts on the counts' operands and saturation only, so the compare path is
       held to +0.372 ns.
     - The clock check at the gated registers (``make check-clocks`` at both grades), the sign-off's
       gating slack in its slack check, flat timing and the crossing report. Release build: worst
       enable slack +4.54 ns (lane) and +3.24 ns (top), compare path +0.540 ns, every crossing
       met at the registers, and the gated registers meet their clocks' insertion and skew
       targets. Flat timing holds at +0.041 ns at fast and the lanes' clock pins stand at most
       0.126 ns apart; the second release build's misses there (``scan_in[8]`` at -0.030 ns in
       ``func``, lanes 1 and 3 at 0.216 and 0.203 ns) lay on no gated bank and were cleared in the
       top's ECO stage.
   * - P3
     - The draft's goals needed 0.55 mW a lane from logic, and the levers it named could not be
       shown to give it. Gating SRAM enables saves nothing, because every enabled cycle at the
       workload is an access and port A is enabled only for writes and copies. The hold buffers
       must stay, and the banks that can be gated give about 0.2 mW.
     - serious
     - The goals rest on what the packed reads give plus 0.1 mW from the gates: 31.5 and 29.0 mW a
       lane, 175.0 and 161.1 mW at the top. The split is measured on release 2.1 before any logic
       change. That measurement found the macros at duties of 0.85 to 0.93 over the workload run,
       so the packed reads save about 2.05 mW, not 2.2 mW, and the gates must give at least
       0.26 mW a lane. The specification carries the corrected derivation.
     - The split table in runs/power_3_0.rst (release 2.1 rebuilt at 2c408e8, the sign-off's power
       check alone: lane 33.808 mW, top's own 48.991 mW) and the power goals of the four
       configurations. Release build: lane 31.13 mW (31.5 goal) and 28.64 mW (29.0), top 173.77 mW
       (175.0) and 159.88 mW (161.1). In the first release build the gates gave about 0.28 mW a
       lane, and a lane tree of small buffers 0.58 mW more, which the gated branches had first
       cost.
   * - P4
     - The locked testbench cannot catch a mutant of logic that serves only power, such as a gate
       enable or an SRAM enable held high, or a stored and ignored bit. Such a survivor could never
       get a better test.
     - serious
     - Each such survivor gets a directed run outside the locked testbench, such as access counts
       at the SRAM wrappers against the schedule or clock pulses counted at a gated bank, or a
       proof that it changes no output.
     - ``make lane-bench-control_reads``, ``lane-bench-control_writes``,
       ``lane-bench-frequency_writes`` and ``lane-bench-gate_pulses`` pass at c8c76fa and fail on
       their mutants (``make lane-benches-case``). ``make gate-pulses`` passes at 22fc8e1 (one
       pulse a frame at both of the top's gates over 56 whole frames, beside a passing workload
       run), and ``make gate-pulses-case`` fails on each gate with its enable held at 1. The
       input time stage's gates have their own run (``make lane-bench-stage_gate_pulses``). The
       sign-off's mutant check passed on revision 3 in the release build, with no survivor in
       power-only logic; each survivor has a run or a proof (V4 to V9).
   * - P5
     - The power corner was not pinned. At slow the energies fall by about a fifth, which would move
       the basis of every goal.
     - minor
     - The locked limits pin power to ``func`` at the typical corner, as on release 2.1.
     - The ``[power]`` table of the four locked limits files (mode ``func``, corner
       ``typ_1p20V_25C``), read for this record. Holds.
   * - P6
     - The draft kept the four configuration names with tighter goals, so an older release rebuilt
       against today's lock would fail.
     - minor
     - No change. An older release is rebuilt from its own commit with that commit's limits, where
       only the lock comparison and the checks that follow from it fail.
     - Rebuilding older releases, which lists each release's commit and what fails in a rebuild.
       The rebuilds of releases 1.1 and 2.0 were run (runs/rebuilds.rst). Those of 1.0 and 2.2
       were not.
   * - P7
     - B0 keeps A1's ``clk_smp`` counters, which lose the events of edges 4j + 5 to 4j + 8 after a
       clear. A full mask set could fix that for about four flops.
     - minor
     - No change. The locked testbench fixes A1's function for a release made to save power, and
       the interface specification gives the loss with its reason (section Counter clear).
     - The locked testbench's ``test=clear``, whose model checks every status word around a clear.
       Passed on revision 3 in the release build; ``make clear-cases`` shows it failing on revision
       2's parser and on a collision counter that keeps the clear edge's count.
   * - P8
     - Gating SRAM enables in the frames before the pipeline runs could open an output buffer's
       writer in the same frame as its reader, which would count false tag errors.
     - minor
     - No change is needed, because that lever is dropped. The specification says that a later
       change to an SRAM enable must open each writer one frame before its reader.
     - No output stage enable changes in revision 3. The locked testbench checks the tag error
       count in status against its model. Passed on revision 3 in the release build.
   * - P9
     - The draft quoted the 512x16 and 512x32 read times on different bases (first slew row against
       the whole table).
     - minor
     - No change is needed, because the 512x16 macro is not used.
     - The 512x32 read budget of the specification (section Timing budgets), unchanged.
   * - P10
     - The draft's outline used a north band 16 um taller where about 12 um keeps release 2.1's top
       figure.
     - minor
     - No change is needed, because the outline stays frozen.
     - The sign-off's outline goals and the hand-off's comparison of the LEF and pins with release
       2.1's (``make handoff-pins``). The outline goals pass in the release build's record and release runs,
       and ``make handoff-pins`` passed on its hand-off (8ff077e).

Compact derivative (release 3.1)
================================

The plan for Altair-CGT Compact, B0 with its slot control memory in a 256x32 macro and the outline
derived again, was reviewed with the requirements by working its cases through it, and D1 to D6 are
that review's findings. The cases that held: the packed address map in both macros (slot 37 is the
odd half of word 18, at 256p + 18 in B0 and 128p + 18 in Compact), the fill's 256 writes and the
copy's 128 reads and 128 writes inside 512 ``clk_d4`` cycles, bit 7 zero on every address that the
plan builds, the two macros' sizes, bottom-edge pins and 32-bit masks, their typical energies, the
256x32 read at slow (5.25 to 5.39 ns, about 2.09 ns left at 125 MHz against 0.63 ns for the
512x32), their equal setup and hold tables, the lane's core and die, a 4014 um die at 2.40:1 with the
top at about 50.06%, the 873.5 um macro column in a 1322 um lane, and a south pin pitch that keeps
each lane's input pins over that lane.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by, state
   * - D1
     - Main would hold two designs, and Compact changes requirement 3 by the plan alone. A miss of
       Compact's would leave ``make signoff`` short of SIGNOFF PASS at every level while B0 is
       unchanged.
     - serious
     - In part. B0 is the design of record, meets every requirement as written, and the README
       opens with it. Compact is a derivative that departs from requirement 3 in one memory by
       design, and the specification says so at the top of its section. Each product has its own
       configurations and verdict, and a miss of Compact's stays pending under its own names.
       Compact stays in main, since it shares every unit but one wrapper with its base and its build
       must follow the base's scripts.
     - The release build's verdicts per product and the README.
   * - D2
     - CI checked none of Compact's RTL. A wrapper that took the page from address bit 7 would map
       both pages onto one, so a table write would act at once instead of at its commit frame, and
       B0's bench, placement and floorplan check would all still pass.
     - serious
     - CI runs the locked testbench with mutants on Compact's RTL at 125 MHz, the equivalence check
       on Compact's placed lane, its floorplan check and the early sign-off of both its levels, and
       the wrapper copy with the page taken from bit 7 must fail the versions run.
     - ``make ci``, with ``make PRODUCT=compact compact-wrapper-case``. The case failed as it must at
       4db3266 (three outputs from the wrong lane's subchannel 7 in frame 8, where muted slots were
       expected), and CI with Compact's parts passed in a clean clone of 238c8a5 in 508 s.
   * - D3
     - The power goals did not agree between levels. Four lanes at 30.9 mW and the top's own
       49.4 mW came to 173.0 mW, over the top's 172.8 mW, and the 115 MHz goal had no room. The
       lane estimate also rested on a B0 figure that the plan did not give.
     - minor
     - The plan gives B0's measured 31.129 and 28.641 mW a lane and 49.25 and 45.32 mW for the
       top's own part, and the top goals are four lanes at their goal plus the top's own figure
       and about 0.3 mW, 173.2 and 159.6 mW.
     - The power goals of the four Compact configurations.
   * - D4
     - The area goals did not agree. Four lanes at 1,280,000 um2 and the top's own core at 50% need
       about 6,748,000 um2, over the top's 6,740,000 um2.
     - minor
     - The top's goal is 6,755,000 um2.
     - The ``die_area_um2`` goals of the Compact configurations.
   * - D5
     - The north band was given as 350 um, which counts the 40 um south strip and the core margins.
       A 350 um band would make the die 1721 um high and 2.33:1.
     - minor
     - About 301 um, which still holds an output buffer and its 40 um channel.
     - The outline derivation (runs/outline_compact.rst) and the floorplan check. The derived band
       is 302.4 um.
   * - D6
     - Selecting the wrapper by a define would change B0's source, against the claim that B0's RTL
       is untouched.
     - minor
     - The plan no longer claims it. The design descriptions select the wrapper's file, B0's
       elaborated design keeps its instance paths, and B0's netlists and final DEFs are compared
       with release 3.0's.
     - B0's synthesized netlists and final DEFs of both levels in the release 3.1 build (a clean
       clone of 0c42876) are byte for byte those of the release 3.0 build, so the equivalence of
       netlists is trivial and B0's sign-off figures are the record's.

Repairs (release 3.2)
=====================

The repairs of the frame timer and of version control, which change the commit rule at moves and
relocks, the start of the page copy, the edge at which a lane takes a probe select and the output
read across moves and SYNCs, were reviewed by one reviewer with the requirements and the
specification as changed. F1 to F7 are the findings, and the fixes are in the specification and the
RTL. The cases that held: the divider's realignment at a SYNC out of phase by one, two or three
edges, the relock window, which with the count held in step with the dividers reduces to the case
in phase, repeated input buffer writes and slot reads at a held bin, the latency across a hold (at
most 539 cycles), commit acceptance at the frame-number wrap, a pending commit flipped at a moved
frame F or at a relock that starts frame 0, the copy's start after a move or a rename, an odd frame
renamed 0 in phase, probe selects in beats 0 to 62, table writes and commits during a hold, and
``valid``, which stays high in every case. Runs of ``make top-benches`` are named as
``bench.run``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by, state
   * - F1
     - A move by one beat cuts frame f at edge 4, before its bin 18, so no read starts in it. The
       next read, at bin 18 of frame f+1, carried f-1, and f-2, whole at the input, was never sent.
     - serious
     - A frame cut before its bin 18 owes its read. The read that runs on after the output frame on
       the wire pays it with the next frame in turn (f-2) and finishes, and the one after it is cut
       at the next bin 18.
     - ``frames_tb.move_p1`` to ``move_p4`` and ``rev_move_p1``, ``rev_move_p4`` pass, with at most
       two output frames corrupted and f-2 sent whole where the cut frame is 16 edges or longer. On
       release 3.1's RTL the same runs count three.
   * - F2
     - With a reversed map, a move at 32 beats writes the cut frame's slots into the page of f-2,
       which is still being read, and bins 192 to 255 of f-2 become zeros.
     - serious
     - The space stage drops the slots that carry the cut frame's tag until bin 40 of the second
       frame begun after the cut.
     - ``frames_tb.rev_move_p32`` and ``rev_move_p63`` pass; ``make top-benches-case`` runs
       ``rev_move_p32`` on a space stage that writes the cut frame's slots, which fails with f-2's
       bins 192 to 255 zero.
   * - F3
     - A commit for F = 0 accepted in frame 65534, then a SYNC in phase that renames frame 65535 to
       0: that frame never starts with number 0, so the commit would wait 65,536 frames with the
       tables busy. A commit for F = 7 with a rename of frame 7 takes effect at new frame 0, which the
       sentence "at frame F of the new count" denies.
     - serious
     - A relock that renames a frame F flips a pending commit for F, and a frame that started with
       number F keeps its flip when renamed. The specification says both.
     - ``versions_tb.copy_relock`` (F = 42, renamed 0) and ``commit_relock``.
   * - F4
     - After a move at p = 8 edges the count's edge 17 of the cut frame never comes, and the status
       word loaded for the frame before would go out with the frame on the wire.
     - serious
     - The status strobes follow the output read count, not the frame count, and the interface
       specification says so.
     - ``frames_tb.move_p*``: every intact output frame's status word carries its own frame number.
   * - F5
     - The lane table gave ``frame_bin`` as n at edge n and the page selects as sampled at edge 0,
       which a move, a relock or a held count breaks. After a three-edge hold the last repeated
       accumulator read meets the first write-back of the same entry on one edge.
     - serious
     - The lane table gives the restart at 3, the hold and the bins at which the lane takes the
       page selects. The NCO writes each entry back only once across a hold.
     - ``frames_tb.sync_out_of_phase_*``, and the lane's directed run ``held_count``, which counts
       one write-back per entry and frame across holds of one to three edges and fails on an NCO
       that writes back on every repeat.
   * - F6
     - Holding the output read pipeline at the divider's stall needs the SRAM read data register
       to hold, but it must take DOUT with no cell between, so one bin is lost per held edge.
     - minor
     - The read pipeline no longer holds. The output read runs on through the stall and realigns at
       the next bin 18, so the output frame on the wire at a SYNC out of phase is one of the two
       corrupted frames.
     - ``frames_tb.sync_out_of_phase_*``: two frames, the one on the wire and the one received.
   * - F7
     - A probe select in beat 63 is decoded at edge 0 of the next frame, and the text allowed it to
       apply from that frame or the one after.
     - minor
     - A select in any beat of frame g, beat 63 included, applies from frame g+1.
     - ``versions_tb.probe_select``, with selects in beat 63 of several frames.

Repairs (release 3.3)
=====================

Release 3.3 takes every write address in a lane from the read that fetched its data: the NCO's
accumulator write-back, the input buffer write and the probe's frame edge. The repaired plan was
reviewed by one reviewer with the requirements and the specification as changed, and F8 to F13 are
the findings. The cases that held: moves by 1, 2, 8 and 63 beats, where the reads in flight are
written back to their own entries and the subchannels that the cut frame did not reach keep their
phase, the input buffer pages across a move, with the last old slots read before the new frame's
first write, holds of one and two edges at bins 255, 0, 1, 3 and in mid-frame, a relock at a new
position, a hold followed by a relock, which never overlap, the probe across a one-beat move, and
the latency of 536 cycles after a hold, a move or a relock.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by, state
   * - F8
     - After a three-edge hold the last repeat of a subchannel reads its accumulator entry on the
       edge of its first write-back, so its sample is rotated by no defined phase, and that write
       to the input buffer lands last, on top of the good sample.
     - moderate
     - Only the first read of a bin is written: the NCO passes the write enable of its write-back to
       the input buffer with the sample.
     - By reasoning only. The ``phases_tb.hold3_*`` runs pass, but they do not judge the frames in
       flight at the event, where this sample lands.
   * - F9
     - A SYNC in phase during even frame 40 relocks at the next ``sof`` and renames frame 41 to 0.
       Frames 40 and 0 then share their input and output buffer pages, which follow the frame
       number's parity, and the output frame of 40 is lost.
     - serious
     - None in this release. The plan allows a SYNC during traffic to corrupt the frames in flight,
       and now states this outcome. Pages that toggle at every frame begun, whatever its number,
       would change the buffers' addressing at both levels.
     - Open, not run: ``frames_tb.sync_in_phase`` allows two corrupted frames and its SYNC falls in
       one frame parity only.
   * - F10
     - The plan's "at most two output frames" at a move leaves out the output frame of the cut
       frame itself, which carries no defined samples.
     - moderate
     - The text counts the cut frame's own output frame apart, and names the renamed relock of F9.
     - ``frames_tb.move_p*``, which judge the two frames before the cut frame.
   * - F11
     - The clock gate section still said that the probe's capture loads on a condition that reads
       the ``clk_d4`` select, against the lane table, where the lane takes the select on ``clk_smp``.
     - moderate
     - The text names the probe's select register as the crossing capture register, loaded where
       the NCO's write-backs of a frame begin.
     - ``versions_tb.probe_select``.
   * - F12
     - The power table still named the input time stage's write page, which the repair removed, and
       said that every gate on a bin of the count pulses once a frame, which a hold or a restart on
       that bin breaks.
     - minor
     - The table and its notes follow the RTL, and say what a hold or a restart does to those gates.
     - Text only.
   * - F13
     - The plan gave neither the edge numbering across a hold, nor the edges of the NCO's read and
       write-back, nor which subchannels a cut frame has read.
     - minor
     - Frame timing and NCO and rotator give them.
     - ``phases_tb.move_p1`` and ``move_p39`` judge the phases of the subchannels that the cut frame
       did and did not reach.
