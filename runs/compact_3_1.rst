=========================================
Altair-CGT Compact (release 3.1)
=========================================

Release 3.1 adds Altair-CGT Compact beside B0, as the Altair-CGT specification gives it in section
Release 3.1: Altair-CGT Compact. This record follows the runs that decided Compact's layout, the
failed ones among them, and the release build. Slacks are at 125 MHz, setup at slow and hold at
fast, as the flow's final timing reads them on the sign-off's own extraction unless a sign-off run
is named. Every Compact run below was made with ``make PRODUCT=compact route-lane route-top
THREADS=8``; B0's layouts were rebuilt beside them and stayed byte for byte those of release 3.0.

First build
===========

The first build took the derived outline (runs/outline_compact.rst) with B0's column gaps in the
lane. The lane routed clean and its sign-off run at 125 MHz passed every check but the record,
which had no row yet (power 30.519 mW against 30.9 mW). Its setup margin, though, was +0.196 ns
against B0's +0.396 ns, and its global route carried 2,208 tracks of overflow against B0's 337, with
115% of what detailed routing can fill at the west mouth of the NCO's channel, (259, 374) to
(288, 403) um, and 1.5% of the lane above 100%:

.. code-block:: text

   [INFO GRT-9011] Tightest area (259.2, 374.4) (288.0, 403.2) um: 115% of what detailed routing can
   fill; 1.5% of the die is above 100%.

   u_rotator.i_high_sine[20]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.871    8.675    0.196 (MET)

The worst path starts at ``u_rotator.operand[23]``, the sign bit of the rotator's I operand, which
reaches its partial products through a chain of two fan-out buffers, seven repair buffers and an
inverter, 2.0 ns in all. Compact's logic column is 23 um narrower than B0's, so the same cells stand
taller: the rotator's cells have their median 601 um up the lane against 503 um in B0, while the
operand registers stay by the NCO at about 390 um. The synthesized rotator also differs a little
(4,125 cells against 4,109), since the smaller macros change synthesis's estimate of the wires.

Two changes followed, each tried on its own first:

* The NCO's channel takes 20 um of the 30 um of height that the shorter slot control macro frees
  (120 um against 100 um). Overflow fell to 795 tracks, the tightest area to 101% (0.1% of the lane
  above 100%), and setup rose to +0.269 ns, the rotator again (``q_high_sine[20]``, from the Q
  operand's sign bit).
* The last setup repair on the routed and extracted lane keeps 0.40 ns in Compact, where B0 keeps
  0.15 ns. It resized 22 cells and added 40 buffers (169,420 um2 of cells, 53.0%), and setup rose
  to +0.354 ns. The worst path is now the input buffer's read into
  ``u_input_time_stage.buffer_word[14]``, whose register's clock comes 0.13 ns at slow before the
  macro's ``B_CLK`` on the lane's tree, inside the 0.1 ns rule at the mean arrivals that the clock
  check reads (``-0.015`` to ``+0.101`` ns). That path is 42 ps below B0's +0.396 ns, more than the
  20 ps that the specification allows without a named path, and the cause is the tree's late branch
  to the input buffer's clock pin.

The top on that lane had setup +0.498 ns (output buffer 1's read) and hold +0.062 ns at fast, both
better than B0's +0.484 and +0.041 ns, at 49.8% utilization.

Own checks on the first lane
============================

The project's own checks on that build at 125 MHz found two misses:

.. code-block:: text

   FAIL insertion scan_clk slow: 6508 registers, 4.835 to 5.251 ns, mean 5.016 ns, 64 outside 4.85 to 5.35 ns
   FAIL pair clk_smp to clk_smp hold func fast: -0.000 ns, sync to u_clocking.sync_sampled$_DFF_PN0_/D

The 64 early registers are the beam input registers of lanes 1 and 3 and their ``clk_d4`` spare
flops, in ``shift``. The top's clock balancing estimated the ``clk_d4`` shift branch at 4.864 to
5.290 ns and added B0's 0.09 ns at its late end, which two B0 rebuilds had measured, so it left the
branch 0.023 ns early, inside its 0.03 ns tolerance. The flat check read the branch from 4.835 to
5.251 ns instead, 0.029 ns earlier at its early end and 0.039 ns earlier at its late end. The
branch spans 0.42 ns of the 0.50 ns window here, where B0's spans 0.37 ns.

The hold miss is the flat timing's reading of ``sync``, whose minimum delay counts from the mean
``clk_smp`` arrival over every register, the lanes' among them. The top's own view read the same
path at +0.062 ns. The top's ECO already keeps 0.09 ns of hold in hand behind the scan inputs for
this reason, and in Compact it now does so behind ``sync`` too.

Three changes to the balancing were tried for the insertion miss, each on a whole rebuild, and each
failed the flat clock check, so Compact keeps B0's balancing:

.. list-table::
   :header-rows: 1

   * - trial
     - balancing
     - flat clock check at slow
   * - shift allowances from this build's offsets (early end -0.03 ns, late end -0.04 ns)
     - after four rounds ``clk_d4`` in ``func`` still 0.045 ns off the target
     - ``clk_d4`` 4.838 ns (32 registers early), ``scan_clk`` up to 5.358 ns (19 late)
   * - B0's allowance with a tolerance of 0.015 ns
     - after four rounds ``clk_d4`` in ``func`` still 0.041 ns off the target
     - ``clk_d4`` 4.844 ns (24 registers early)
   * - no allowance at the late end
     - after four rounds ``clk_d4`` in ``func`` still 0.060 ns off the target
     - not run (the balancing's own figure left ``clk_d4`` at 4.848 ns)

In each trial the roots' retunes and the lanes' ``clk_d4`` pads moved against each other from round
to round, and the ``clk_d4`` branch, whose early end is the lanes' beam input registers, never came
back within the tolerance. The miss stands at 15 ps on 64 ``scan_clk`` registers, in ``shift`` only
(signoff/pending).

Recorded runs
=============

The Compact build of 65bccc5's flow, with the allowance behind ``sync``, passed every own check at
both grades but the insertion one above. Flat timing gave setup +0.354 ns at slow (the lane's input
buffer read) and hold +0.047 ns at fast (``scan_in[8]`` into ``u_space_stage.port_captured[6]``),
against B0's +0.396 and +0.041 ns. The four Compact configurations were then recorded on it (0c42876),
each SIGNOFF PASS with its goals met:

.. list-table::
   :header-rows: 1

   * - configuration
     - power (goal)
     - setup / hold
     - static drop
     - B0 at the same grade
   * - ``cgt_lane_compact_125``
     - 30.703 mW (30.9)
     - +0.354 / +0.067 ns
     - 0.051%
     - 31.129 mW, +0.396 / +0.053 ns, 0.049%
   * - ``cgt_lane_compact``
     - 28.249 mW (28.5)
     - +1.049 / +0.067 ns
     - 0.047%
     - 28.641 mW, +1.091 / +0.053 ns, 0.045%
   * - ``altair_cgt_compact_125``
     - 171.69 mW (173.2)
     - +0.498 / +0.068 ns
     - 0.187%
     - 173.77 mW, +0.484 / +0.041 ns, 0.165%
   * - ``altair_cgt_compact``
     - 157.97 mW (159.6)
     - +1.193 / +0.068 ns
     - 0.172%
     - 159.88 mW, +1.179 / +0.041 ns, 0.152%

The lane's slot control macro takes 1.555 mW against B0's 2.126 mW at 125 MHz, and the lane comes to
30.703 mW against the 30.54 mW estimated. The top's own share is 48.88 mW against B0's 49.25 mW. The
top's drop is 0.022 points higher than B0's, since Compact's die has nine rows of VDD feed points
where B0's has ten, and its worst point is output buffer 2. A first attempt at these records was
spoilt when a dry run of the new sign-off target (``make -n``, which still runs the recipe lines
that call make) started the lanes' runs again and emptied their report folders, so the tops' runs
could not read their lanes' reports; all four were run again.

Against B0 at 125 MHz
=====================

.. list-table::
   :header-rows: 1

   * - figure
     - B0
     - Compact
     - cause of the difference
   * - lane setup, slow
     - +0.396 ns (frequency table read)
     - +0.354 ns (input buffer read into ``buffer_word[14]``)
     - the register's clock 0.13 ns before the macro's on the lane's tree
   * - top setup, slow
     - +0.484 ns
     - +0.498 ns
     -
   * - lane hold, fast
     - +0.053 ns
     - +0.067 ns
     -
   * - top hold, fast
     - +0.041 ns
     - +0.068 ns
     -
   * - flat hold, fast
     - +0.041 ns
     - +0.047 ns
     -
   * - utilization
     - 53.81% / 50.49%
     - 53.03% / 49.81%
     - own check
   * - area
     - 1,353,245 / 7,025,800 um2
     - 1,270,715 / 6,716,379 um2
     - 6.1% and 4.4% less

Only the lane's setup loses more than the 20 ps that the specification allows without a named path,
by 42 ps, on the path and for the cause above.

In ``shift`` both Compact levels lose setup on their test-mode reset bounds, with room to spare.
The lane's reset from ``rst_d4_n`` reaches ``u_table_port.count[1]`` through eight buffers and
inverters of its fan-out tree in 2.618 ns against the lane's 4.0 ns share (+1.125 ns against B0's
+1.878 ns), since the table port stands further up Compact's taller logic column, and the top's
recovery at ``u_frame_timer.frame_run`` is +1.342 ns against B0's +1.728 ns.

Release build
=============

The release build is a clean clone of 0c42876 built with ``make signoff THREADS=8
SIGNOFF_FLAGS=--release``, both products side by side, in 2,725 s (45 min) of wall time on this
machine's 15 cores. All eight configurations gave SIGNOFF PASS under the release bars, each with the
record met and its goals (runs/release_3_1_*.txt). B0's synthesized netlists and final DEFs are byte
for byte those of the release 3.0 build, and Compact's final DEFs those of the recorded runs. Every
own check passed on B0 at both grades; on Compact every one passed but the ``scan_clk`` insertion
above, at both grades (runs/release_3_1_own_checks.txt). The generated tables of Compact against B0
are runs/release_3_1_compare.rst and runs/power_3_1_split.rst.

``make handoff`` then wrote both products' views in the same clone (``make PRODUCT=compact handoff``
for Compact's), and ``handoff-check``, ``handoff-cases``, ``handoff-example``, ``handoff-pins`` and
``handoff-pins-case`` passed for both. Every compared slack of the hand-off views was within 5 ps of
its sign-off run at both grades. Compact's LEF has B0's 626 pins with their names, directions and
layers, and its pin order file B0's 624 signal pins in B0's order and on B0's edges, at Compact's
positions. Compact's pin case as first committed moved a pin, which its comparison leaves aside, and
failed only because every position differs from B0's; it now damages a pin's layer (32f4b52), and
that case, run again on the release build's LEF, failed as it must. The four GDS files were unchanged
after every step.

.. image:: cgt_lane_compact_gates.png
   :width: 420

.. image:: altair_cgt_compact_gates.png
   :width: 640

The pictures show Compact's routed lane and top, with the clock gates in magenta and the registers
behind them in green. The lane's slot control macro is the short one at the north end, and the
NCO's channel between the phase accumulator and the frequency table is the taller one.

What was not run
================

* The Compact lane's setup was not brought back to B0's margin by a change to its clock tree; the
  input buffer's read into ``buffer_word[14]`` stays 42 ps below B0's worst.
* No fourth form of the top's clock balancing was tried for the ``scan_clk`` insertion miss, such as
  pads on the lanes' ``clk_d4`` pins chosen for the branch's early end rather than for the pins'
  distance.
* The equivalence of B0's netlists with release 3.0's rests on their byte-for-byte equality; no
  separate equivalence run compared them.
