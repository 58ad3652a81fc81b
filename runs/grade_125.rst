======================================
Release 2.0: closing the 125 MHz grade
======================================

Release 2.0 lays both levels out with the 125 MHz constraints (``clk_smp`` 8.000 ns, ``clk_d2``
16.000 ns, ``clk_d4`` 32.000 ns) and signs the same layouts off at 125 and 115 MHz. Revision 2 of the
RTL carries the counter clear of release 1.1 unchanged, and the locked bench of release 1.1 passes all
twelve runs at both periods. The release figures below come from one clean ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` in a fresh clone of bb4824c with an empty build folder (47 minutes), which
rebuilt both levels, gave SIGNOFF PASS for ``cgt_lane_125``, ``cgt_lane``, ``altair_cgt_125`` and
``altair_cgt`` and ran every own check at both grades, and from the release runs on the same layouts
(runs/release_2_0.rst).

.. image:: altair_cgt_2_0.png
   :width: 700

The top at 125 MHz: the four lanes along the south edge, the output buffers and the top's logic in
the north band (cgt_lane_2_0.png shows the lane).

Trial: release 1.1 at 125 MHz
=============================

Before anything changed, release 1.1's routed layouts (the lane of 553a823 and the counter clear ECO
top) were timed by the sign-off with the 125 MHz configurations (``signoff run --only timing`` at
5469718). Every path met. ``scripts/path_classes.py`` sorts the endpoints of the sign-off's timing
tables into classes; "near" counts setup endpoints under 1.0 ns and hold endpoints under 0.1 ns.

.. list-table:: Lane, release 1.1 layout at 125 MHz
   :header-rows: 1

   * - class
     - setup, slow
     - near
     - hold, fast
     - near
     - worst setup path
   * - SRAM reads
     - +0.504
     - 75
     - +1.766
     - 0
     - slot control ``B_DOUT[4]`` to ``control_word[4]``
   * - SRAM address and write data
     - +5.780
     - 0
     - +0.129
     - 0
     - NCO write enable to the phase accumulator
   * - lane ports
     - +1.738
     - 0
     - +0.047
     - 26
     - ``probe_phase[9]``
   * - block ports (beam, scan)
     - +0.962
     - 1
     - +0.076
     - 1
     - ``scan_out[0]`` in functional mode
   * - resets
     - +2.402
     - 0
     - +0.069
     - 2
     - ``rst_smp_n`` to the reset register
   * - other register paths
     - +0.342
     - 35
     - +0.100
     - 1
     - rotator ``operand[7]`` to ``q_high_cosine[20]``

.. list-table:: Top, release 1.1 layout at 125 MHz
   :header-rows: 1

   * - class
     - setup, slow
     - near
     - hold, fast
     - near
     - worst setup path
   * - configuration logic
     - +0.358
     - 5
     - +0.109
     - 0
     - ``beat[49]`` to ``rejected_commits[6]`` (the commit compare)
   * - SRAM reads
     - +0.413
     - 128
     - +2.213
     - 0
     - output buffer 1 ``B_DOUT[31]`` to ``read_data_captured[31]``
   * - resets
     - +1.808
     - 0
     - +0.177
     - 0
     - reset synchronizer to a lockup latch
   * - other register paths
     - +1.785
     - 0
     - +0.088
     - 3
     - frame timer to packer 3
   * - lane ports
     - +1.904
     - 0
     - +0.120
     - 0
     - ``u_lane0/scan_out[0]``
   * - block ports (beams, scan)
     - +1.913
     - 0
     - +0.073
     - 1
     - ``out2_data[37]``
   * - other crossings
     - +3.060
     - 0
     - +0.080
     - 18
     - lockup latch to a packer's scan input

At the top the order was the projected one: the commit compare first (+0.358 ns, projected +0.36 ns),
then the output buffers' reads (+0.413 ns, projected +0.41 ns). Both are paths over one ``clk_smp``
period. In the lane the first path was not the 512x32 read (+0.504 ns) but the rotator's product
adder (+0.342 ns), a ripple of 14 ``a21oi`` stages behind the partial products. Paths over a divided
clock's period and the port paths kept several ns, as the specification's budget table says. Hold
does not depend on the period and was the same as at 115 MHz.

Paths and fixes
===============

The first layout built with the 125 MHz constraints (4ed3f12) met every path, with less setup than
release 1.1 had at 125 MHz: lane +0.257 ns, top +0.382 ns at sign-off. The flow's own final figure
for the lane was +0.132 ns. Two causes were found.

Repair stopped at zero on the flow's estimate. The timing repairs after the tree, on global routes
and on the routed layout repaired only paths that the flow saw failing, so the rotator and the SRAM
reads, which met with little to spare, were never sized. The repairs now keep 0.15 ns of setup in
hand (15aeea9). The lane rose to +0.283 ns and the top to +0.457 ns, at the same cell area.

The flow read a different layout from the sign-off. Its extraction gave 2.6% more capacitance in all
than the sign-off's extractor, and its timer and its two-corner session differed in smaller ways. The
finish stage now extracts with the sign-off's extractor and times each mode and corner in a session
of its own, and the ECO stage's last repair reads the same parasitics. The flow's final figures now
equal the sign-off's at every mode and corner on both levels (runs/flow_correlation_2_0.rst).

By class, on the release layout:

- **SRAM reads.** Every DOUT pin drives its register's D pin with no cell between, in all 28 read
  ports that have a register (the clock check's read data table). No useful skew is used. At slow
  every read data register's clock arrives after its macro's clock pin (by at least 0.021 ns, at
  lane frequency table port B); at fast the worst one arrives 0.017 ns before it, at output buffer 1,
  against the limit of 0.1 ns. The lane's reads end at +0.466 ns and the top's at +0.456 ns. Port A of the slot
  control and frequency table memories has no read data register: during a page copy its read data
  passes through the copy multiplexer into the same macro's data input on ``clk_d4``, a 32 ns path
  with 105 to 110 cells, hold delay cells among them. The clock check lists those ports with their
  endpoints.
- **Rotator.** The product adder stays the lane's first path, +0.249 ns at the release, with 36
  endpoints under 1 ns. It met by sizing after the setup margin, and no RTL change was made, since no
  report called for one.
- **Configuration logic.** The commit compare at the top rose from +0.358 ns (trial) to +0.629 ns.
- **Lane ports.** Each lane port keeps 3.20 ns of the shared period at 125 MHz. The lane's worst is
  +1.666 ns and the top's +1.683 ns.
- **Crossings.** Every functional pair is timed at 8.000 ns at 125 MHz and 8.695 ns at 115 MHz and
  met, the counter clear's ``clk_d4`` to ``clk_smp`` crossing included (crossing reports at both grades
  in the own checks). The serializer capture (``clk_d4`` to ``clk_smp``) holds by +0.041 ns at fast in
  flat timing, lane 1, and is the thinnest margin of the block.
- **Antennas.** The first clean rebuild of the 125 MHz layouts (at 4ed3f12) failed the sign-off's
  antenna check at the top: ``u_lane1/probe_subchannel[5]`` took a Metal3 wire of 597 times its gate
  area. The router's own antenna check had passed it, because it takes the gate area that the lane's
  abstract gives at Metal5 as absent below Metal5. Two changes followed. A check of each routed
  level by OpenROAD, which the sign-off runs, now stops the build on any violation (``flow/antennas.tcl``;
  it fails the 4ed3f12 top and a copy with the lane-pin diodes cut off, ``make antennas-case``). It
  then stopped a later top build on ``u_lane2/table_data[5]`` (242 times), so every lane input now has
  a diode inside the lane beside its pin, which the abstract gives as the pin's diffusion area (186
  of 188 inputs; the clock inputs are left out). Both levels have passed since.
- **Output ports.** The beam outputs keep 8.25 ns at 125 MHz. The worst setup is +2.133 ns at
  ``out1_data[31]`` and the worst hold +1.015 ns.

Before and after
================

Release 1.1 figures are from its release runs (runs/release_1_1.rst, 115 MHz). Release 2.0 figures
are from the clean ``make signoff`` at bb4824c: the sign-off's report of each configuration and the
own checks at each grade. Slacks are worst over the paths in ns.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, 115 MHz
     - release 2.0, 115 MHz
     - release 2.0, 125 MHz
   * - lane setup, func slow / shift slow
     - +1.037
     - +0.944 / +2.004
     - +0.249 / +2.004
   * - lane hold, func fast / shift fast
     - +0.047
     - +0.066 / +0.080
     - +0.066 / +0.080
   * - top setup, func slow / shift slow
     - +1.053
     - +1.151 / +2.297
     - +0.456 / +1.602
   * - top hold, func fast / shift fast
     - +0.047
     - +0.075 / +0.064
     - +0.075 / +0.064
   * - flat setup, func slow
     - +1.037
     - +0.944
     - +0.249
   * - flat hold, func fast / shift fast
     - +0.016
     - +0.041 / +0.040
     - +0.041 / +0.040
   * - test-mode reset ``rst_n``, flat, shift slow
     - +3.394 (bound 8.695)
     - +2.297 (bound 8.695)
     - +1.602 (bound 8.000)
   * - insertion delay, slow, every functional clock
     - 4.91 to 5.33
     - 4.93 to 5.31 (``scan_clk`` 4.95 to 5.28)
     - the same
   * - skew within a domain / between domains, slow
     - 0.39 / 0.22
     - 0.32 / 0.19 (0.22 behind the lane ports)
     - the same
   * - utilization, lane / top
     - 53.5% / 50.7%
     - 53.5% / 50.5%
     - the same
   * - cell area, lane / top (um2)
     - 165,061 / 191,234
     - 165,145 / 187,286
     - the same
   * - logic cells, lane / top / all levels
     - 7,252 / 4,411 / 33,419
     - 7,301 / 4,400 / 33,604
     - the same
   * - power at the workload, lane / top (mW)
     - 31.0 / 169.1
     - 31.1 / 169.3
     - 33.8 / 184.1
   * - static IR drop, lane / top
     - 0.056% / 0.152%
     - 0.103% / 0.152%
     - 0.112% / 0.166%

Power and the top's drop rose with the clock as projected (184 mW, 0.165%). The lane's worst drop
doubled at both grades although its average drop moved by 10% only: the worst node is now at the
lane's west edge at y = 174 um, where an input buffer sits beyond the last TopMetal1 strap, where
release 1.1's was inside the logic. It stays far below the 1.5% share.

Thin margins of release 1.0, read again
=======================================

- Flat functional hold at fast was +0.016 ns on an idle ``scan_in`` path. That path now holds by
  +0.288 ns at slow and is no longer the worst. The worst flat hold is the serializer capture above,
  +0.041 ns, which the lane's own sign-off reads as +0.066 ns.
- The lane's shift-mode model credits its clock insertion on the test-mode reset. The flat figure
  of the test-mode reset is +1.602 ns at 125 MHz. With the shift model in place of the functional
  one, the top's shift hold at fast reads +0.026 ns at ``u_lane0/table_data[14]`` against +0.072 ns
  (measured on the d351814 build, runs/flow_correlation_2_0.rst). Both stay positive, and the sign-off
  reads the lanes by their functional model.
- The ECO stage's 0.09 ns shift allowance stays a measured figure, not derived. Its repairs now read
  the sign-off's parasitics.

What was not done or checked
============================

- The top's clock balancing in the ECO stage still measures on the router's own extraction (0.115 ns
  late at slow on the 4ed3f12 build). The sign-off's means at the release are 5.052 ns (``clk_smp``),
  5.068 ns (``clk_d2``) and 5.067 ns (``clk_d4``).
- The rotator's adder was not restructured; it meets by sizing.
- The lane's worst IR drop node was not moved nearer a strap.
