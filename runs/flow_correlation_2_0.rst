==========================================================
Flow correlation 2.0: the flow's final timing and sign-off
==========================================================

At the 125 MHz grade the top closes with about +0.35 ns of setup, so the flow has to read the same
slack as the sign-off. On release 1.1's top the finish stage read +0.932 ns at slow where the
sign-off read +1.053 ns. Both levels were built with
``make route-lane route-top abstract-lane THREADS=4`` at 4ed3f12 (before) and at d351814 (after),
and each build was timed by the sign-off with
``signoff run signoff/cgt_lane_125.toml --only timing --out build/signoff_corr/cgt_lane_125 -j 4``
and the same for ``altair_cgt_125``. Every run ended SIGNOFF PARTIAL with its eight timing groups
passed.

What differed
=============

Before the fix the finish stage read the lane's worst setup 0.125 ns below the sign-off, and the
top's setup up to 0.074 ns below and its hold up to 0.043 ns above. The ECO stage's last repair saw
the finish stage's setup figures, and hold figures lowered by its deliberate extra hold uncertainty at
the SRAMs.

To find the cause, the flow's own layout was timed in the router's shell one mode and corner a
session, with the sign-off's constraints and libraries, once on the sign-off's parasitics files and
once on the flow's. On the sign-off's files it gave the sign-off's worst slacks within 3 ps, except
where an output port was the worst end (below). On the flow's files it gave the finish stage's
figures. The difference was the parasitics, with smaller effects of the timer and of the session
behind it.

Parasitics
----------

The sign-off extracts the DEF with OpenROAD's extractor, the platform's rules (model 0) and the
technology LEF's via resistances, and scales the capacitance unit by 1.12 at slow and 0.88 at fast.
The flow did the same scaling on the router's own extraction with the same rules. Scaling and via
values agree and resistance came within 0.6%, but the router's extraction gave the lane 2.6% more
capacitance in all, 5% more on the median net and over 17% more on a tenth of the nets. No option of
the router's extraction closed that (``-context_depth``, ``-cc_model``, ``-coupling_threshold``, the
older engine versions of ``set_extraction_version``, the best of them still 0.06 ns short on the
lane). On the lane's worst path every stage came out a few ps slower::

    flow:      8.400   data arrival time ... 0.132   slack (MET)
    sign-off:  8.2726  data arrival time ... 0.2568  slack (MET)
               u_rotator.operand[14]$_DFF_P_ to u_rotator.i_low_cosine[21]$_DFF_P_/D, func slow

At the top the clock trees are long, and the router's extraction put the mean clk_smp register at
5.245 ns at slow where the sign-off measured 5.130 ns. The branches moved apart by different amounts,
so single crossing paths read from -0.36 to +0.18 ns apart, and the worst hold at slow came out
0.04 ns better than the sign-off's.

Timer and session
-----------------

The router's timer takes the clock arrival at an output delay's reference register early for setup
and late for hold, where the sign-off's timer takes it late for setup and early for hold. On the
sign-off's own parasitics that cost output ports 0.05 ns (fast) to 0.12 ns (slow), and the lane's
worst setup at fast, on ``probe_phase[9]``, read 2.468 against 2.499 ns. It also took a faster arc
through one XNOR gate on a rotator hold path, 0.094 ns less slack far from the worst.

With both corners loaded, the constraints' ``at_mean_arrival`` picks one reference register that
is nearest the mean at both corners, where the sign-off picks the nearest at each corner alone. The
lane's hold from ``frame_number[4]`` then counted from ``u_nco.frequency_word[2]`` (1.069 ns at
slow) in place of ``u_nco.read_go`` (1.093 ns), 0.024 ns less. At the top, the shift scenes take the
lane's shift model, but the lane cell takes its arcs from the first library read (the functional
model at slow), and where a scene's model lacks an arc group, that slow model's tables time it in
the fast scene too::

    [WARNING STA-1111] cgt_lane_shift_fast/cgt_lane lacks a group clk_d4 to beat_config; the linked
    cell's tables time it.

Derates, uncertainty, clock propagation and the constraints themselves were the same in both.

Fix
===

The finish stage writes the DEF, and a session of the sign-off's extractor (``flow/parasitics.tcl``,
run by the command that ``tools.mk`` gives as ``SIGNOFF_SESSION``) extracts it into
``final_{typ,slow,fast}.spef``. Its files equal the sign-off's apart from the header's date. The
finish stage then times each mode and corner in a session of its own in the same timer
(``flow/final_timing.tcl``): the corner's libraries alone, the lanes by their functional model as
the sign-off reads them, the parasitics before and after the constraints, and clocks propagated. It
prints the table below in its log and writes it to ``build/LEVEL/reports/final_timing.txt``::

    final timing of altair_cgt at grade 125: worst slack in ns, one mode and corner a session ...
    mode   corner            setup_ns   hold_ns  worst setup end, worst hold end
    func   slow_1p08V_125C      0.348     0.347  u_config_parser.rejected_commits[6]$_DFFE_PN0P_/D, ...
    func   fast_1p32V_m40C      2.878     0.067  scan_lockup_1_2/D, u_lane3/scan_in[0]

The ECO stage's last repair and its figures read parasitics from the same extraction, in place of
the router's. Its repairs still run with both modes at both corners in one session of the router.
The lane's timing models are now written on these parasitics too.

Before and after
================

Worst slack in ns, setup / hold. The flow's figure before is the finish stage's, and after it is
the finish stage's table. The typical corner also equals the sign-off's after the fix, and is not
judged.

.. list-table::
   :header-rows: 1

   * - level, mode, corner
     - flow, 4ed3f12
     - sign-off, 4ed3f12
     - flow, d351814
     - sign-off, d351814
   * - lane, func, slow
     - 0.132 / 0.244
     - 0.257 / 0.268
     - 0.257 / 0.268
     - 0.257 / 0.268
   * - lane, func, fast
     - 2.459 / 0.064
     - 2.499 / 0.071
     - 2.499 / 0.070
     - 2.499 / 0.070
   * - lane, shift, slow
     - 1.492 / 0.391
     - 1.520 / 0.385
     - 1.520 / 0.385
     - 1.520 / 0.385
   * - lane, shift, fast
     - 3.022 / 0.112
     - 3.031 / 0.111
     - 3.031 / 0.111
     - 3.031 / 0.111
   * - top, func, slow
     - 0.320 / 0.387
     - 0.382 / 0.344
     - 0.348 / 0.347
     - 0.348 / 0.348
   * - top, func, fast
     - 2.992 / 0.114
     - 3.033 / 0.093
     - 2.878 / 0.067
     - 2.878 / 0.067
   * - top, shift, slow
     - 1.218 / 0.349
     - 1.292 / 0.306
     - 1.609 / 0.348
     - 1.609 / 0.348
   * - top, shift, fast
     - 5.601 / 0.087
     - 5.620 / 0.076
     - 5.610 / 0.072
     - 5.610 / 0.072

After the fix all 24 figures of the two levels agree with the sign-off's to 0.1 ps (the top's
func slow hold is 0.3475 ns in both). The top's layout differs between the two builds, because it
was built again on the lane's new models, so its own figures moved as well. Its worst setup went from
u_output_stage1 to u_config_parser and fell by 0.034 ns, and its worst hold at fast fell by 0.026 ns.
Neither build needed a setup repair in the ECO stage. Its hold repair at the top added 148 buffers
and resized 76 cells (113 and 63 before).

What stays apart
================

- The ECO stage still repairs with both modes at both corners in one session of the router. That
  view, which the finish stage also prints on the final parasitics before its table, is within
  0.003 ns of the sign-off's at the top on d351814. On the lane it reads hold at func slow 0.025 ns
  low (the shared reference register above) and setup at func fast 0.038 ns low (the output
  reference), both on the safe side. The ECO stage's own hold figures also carry the extra SRAM hold
  uncertainty, by design. Its constraints are read before the extracted wires, so that a port
  delay's reference register is chosen on unextracted wires.
- At the top the sign-off and the final table time the lanes in ``shift`` by their functional
  model, since the configuration gives one model a corner. The lane's shift model relates its
  table port's hold check (0.59 ns at fast, for every clock slew) to ``clk_smp``. Timed with it in a
  one-corner session of the sign-off's timer, the top's shift hold at fast on d351814 is 0.026 ns at
  ``u_lane0/table_data[14]``, against 0.072 ns with the functional model. The ECO stage's shift
  scenes mix the two models as described above.
- The top's clock balancing still measures on the router's own nominal extraction, which read the
  mean clk_smp register 0.115 ns later at slow than the sign-off on the 4ed3f12 build. On d351814 the
  sign-off's means are 5.131 ns (clk_smp), 5.101 ns (clk_d2) and 5.149 ns (clk_d4).
- OpenROAD's version is not part of the layout stages' input hash, so a new version does not redo
  the finish stage by itself.
