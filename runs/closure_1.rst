===========================================================
Closure on the frozen design: crossings and test-mode reset
===========================================================

Four clean rebuilds, each ``make signoff`` in a fresh clone with an empty build folder, took the
frozen design from 8fcd60e to b11de44 and 3f7b424. The RTL did not change. The changes were to the
constraints, the top's placement and eco stages, the project's own checks and the Makefile.

Divided-clock crossing
======================

``clk_d2`` and ``clk_d4`` rise together, so the timer's default relation from a ``clk_d2`` launch to
the next ``clk_d4`` edge is 17.39 ns, not the one ``clk_smp`` period that the specification asks
for. The flat timing lists three paths from ``clk_d2`` to ``clk_d4`` and none back. Two start on
scan lockup latches that open on the falling edge of ``clk_d2`` and are timed at 8.695 ns already.
The third is the reset release from the ``clk_d2`` synchronizer into the ``clk_d4`` one, about
1.3 ns of logic behind its clock, timed at 17.39 ns.

The first rebuild (364cb7f) bounded the pair with ``set_max_delay 8.695`` between the two clocks.
The sign-off's crossing check then took the clocks as unrelated and failed::

    FAIL  crossings    3 of 4 items passed, 10 s
            fail unlisted/func: 11693 crossings with no [[crossing]] entry: u_clocking.u_reset_d2.second_stage
            (clk_smp) to u_clocking.u_reset_d4.first_stage (clk_d4), ...

The bound now names the two synchronizer registers (587c316), and the crossing check passes. The
flat timing tables carry the longest launch-to-capture time of each pair of functional clocks, and
the crossing report fails on one above 8.695 ns. With the bound removed from a copy of the
constraints the report fails with ``clk_d2 to clk_d4 at 17.390`` (``make crossing-report-case``).

Test-mode reset into the lanes
==============================

In test mode ``rst_n`` reaches every clear straight through the bypassed synchronizers, within
8.695 ns. At 8fcd60e the path to lane 3's NCO had 0.049 ns at slow. The lane's part was 2.7 ns, and
the top's was 5.6 ns, of which 4.4 ns was a chain of seven ``sg13g2_buf_1`` and ``sg13g2_buf_2`` that
the design repair had strung from the clocking unit across the die. No repair saw the path, because
the top's shift scenes timed the lanes by their functional model, in which the lanes' reset ports
feed a register.

- The lane's shift constraints now give the lane 4.0 ns of the bound from its reset ports, and its
  repairs rebuilt its own reset tree (1.0 ns from the port to the farthest clear).
- The top's placement stage gives each lane reset net its own tree of strong repeaters: a root by the
  driver, one in the band midway between the inner lanes' pins and one above each pair of lanes.
  The top's own registers hang on a buffer of their own, so that the repair cannot string the
  lanes' root behind them. A first trial left ``rst_d4_n``'s root at the end of a 3.3 ns chain to the
  north band for that reason.
- The top's shift scenes read the lane's shift-mode model.

Eco stage
=========

Two trial rebuilds showed more that the routed layout needed:

- A hold miss of 0.053 ns at fast in the flat timing (``scan_in[9]`` into the first flop of a top
  chain in functional mode). The route stage repairs on global routes. The eco stage now repairs
  setup and hold once more on the extracted wires of each corner, with the sign-off's capacitance
  factors, and routes only the changed cells' nets.
- The clock roots were balanced against the lane's own clock figures, counted from its clock ports
  with the driving cell of its constraints. A rebuilt lane read its ``clk_d4`` registers 0.2 ns later
  that way than the flat clock check does. The lane's clock report now gives its registers behind the
  cells on its clock ports, and the eco stage sets the lanes' ``clk_d4`` pads after the roots move,
  in each of three rounds.
- The second clean rebuild (587c316) had 25 ``scan_clk`` registers up to 5.369 ns against the
  5.35 ns bound. In shift mode the flat check read the latest registers 0.09 ns later than the eco
  stage's estimate in both rebuilds that measured it, so the shift branches take 0.09 ns more at their
  late end (b11de44).

Before and after
================

Flat timing, each lane's netlist and parasitics under the top (own check), at 8fcd60e and b11de44:

.. list-table::
   :header-rows: 1

   * - path
     - 8fcd60e slow
     - 8fcd60e fast
     - b11de44 slow
     - b11de44 fast
   * - ``rst_n`` to the lanes' clears, shift
     - +0.049
     - +5.543
     - +3.425
     - +6.489
   * - ``rst_n`` to any clear, shift
     - +0.049
     - +5.543
     - +3.394
     - +6.710
   * - ``clk_d2`` to ``clk_d4``, timed at
     - 17.390
     - 17.390
     - 8.695
     - 8.695
   * - ``clk_d2`` to ``clk_d4``, reset release, setup
     - +15.701 at 17.39 ns
     - not listed
     - +6.941 at 8.695 ns
     - +7.787 at 8.695 ns
   * - ``clk_d2`` to ``clk_d4``, lockup latches, setup
     - +5.013
     - +7.207
     - +4.522
     - +7.151
   * - ``clk_d2`` to ``clk_d4``, hold
     - +0.643
     - +0.197
     - +0.739
     - +0.315
   * - worst hold, any pair, func
     - +0.232
     - +0.034
     - +0.296
     - +0.016

Sign-off of the same layouts (b11de44, and 3f7b424 alike), before ``--record``: ``cgt_lane`` setup +1.037 ns, hold
+0.047 ns; ``altair_cgt`` setup +1.108 ns, hold +0.047 ns. Every check passed except ``record``
(new figures such as ``bench_phase_step_lsb`` and the lane's 4.0 ns reset bound) and, at the top,
``levels``, which reads the lane's verdict. Own checks on the same layouts: utilization 53.52% and
50.64%, insertion delay at slow 4.94 to 5.33 ns (``clk_smp``), 5.07 to 5.21 ns (``clk_d2``), 5.01 to
5.21 ns (``clk_d4``) and 4.91 to 5.30 ns (``scan_clk``), skew at most 0.39 ns within a domain and
0.22 ns between domains, lanes' clock pins within 0.12 ns, all ten scan chains shifted, the reset
simulation, the wrap benches and the mutant proofs passed. Excerpts are in
closure_signoff_lane.txt, closure_signoff_top.txt and closure_own_checks.txt.

Final netlist written over
==========================

In the third rebuild (b11de44) the rule that writes the top's placed netlist for the simulations was
keyed on ``TOP_NETLIST``. ``make signoff`` sets that to the finish stage's ``final.v`` for the scan
shift, and since the hand-off rules had given ``final.v`` the DEF as a prerequisite, make ran the
placed-netlist recipe and wrote a netlist without clock trees over ``final.v``. The scan shift then
passed on that netlist, and the hand-off's forwarded-clock table read latencies of 22 to 25 ns from
it. The sign-off itself reads the DEF and was not touched. The rule now names its own file
(3f7b424). The fourth rebuild at 3f7b424 gave the same layouts, the same sign-off figures and the
same own-check lines as the third, and its scan shift ran through the final netlists of both levels
(ten chains, 0 mismatches).

Open
====

- The functional hold margin at fast in the flat timing is 0.016 ns (``clk_smp`` to ``clk_smp``),
  against 0.047 ns at the top's own sign-off, which times the lanes by their models.
- The shift-mode model of the lane takes its reset ports as clocked inputs, so the top's repairs see
  the test-mode reset about 0.8 ns (the lane's clock insertion) more kindly than the flat timing does.
  The tree's margin of 3.4 ns covers that, and the flat timing judges the path.
- The 0.09 ns shift allowance of the eco stage is measured, not derived.
