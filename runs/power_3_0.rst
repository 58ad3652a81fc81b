=====================================
Power recovery on B0 (release 3.0)
=====================================

Release 3.0 takes power out of both levels on a new mask set, B0, as the Altair-CGT specification
gives it in section Release 3.0: power recovery on a new mask set. This record follows the
measurement of release 2.1, the changes with their measured savings, the runs that decided the
layout, and the release build. Power is the sign-off's figure at the workload, ``func`` mode,
typical corner, 125 MHz unless named otherwise; a top's figure counts its grade's lane run four
times.

Measurement of release 2.1
==========================

Release 2.1's lane and top were rebuilt at 2c408e8 (``make route-lane route-top THREADS=8``) and
signed off there with all four configurations (each SIGNOFF PASS, every recorded figure equal to
release 2.1's record). The lane took 33.808 mW and the top 184.222 mW, of which 48.99 mW are the
top's own cells and SRAMs. The split by kind and unit is the "2.1" column of the generated tables in
runs/power_3_0_split.rst. Three findings corrected the plan before any logic change:

* The SRAMs run at duties of 0.85 to 0.93 over the workload run, because the run holds the reset
  fill and the pipeline's first frames. The lane's macros take 22.95 mW, not the 26.2 mW derived,
  and halving the slot control reads saves about 2.0 mW, not 2.2 mW.
* A flop that holds costs about 4.4 uW at 125 MHz in its clock pin alone, and 1,219 flops take
  6.52 mW in the lane. The banks that load once a frame are where gates pay.
* The lane's clock tree takes 2.37 mW.

Changes and their savings
=========================

Each figure is the change of the unit or kind in the release build against release 2.1 (tables in
runs/power_3_0_split.rst).

.. list-table::
   :header-rows: 1

   * - change
     - saving at 125 MHz
     - kept
   * - slot control entries of two slots in one word, read every other cycle
     - 1.977 mW a lane (slot control macro 4.103 to 2.126 mW)
     - yes
   * - lane clock tree of ``sg13g2_buf_2`` and ``sg13g2_buf_4`` only, ``sg13g2_buf_2`` leaves
     - 0.582 mW a lane (tree 2.366 to 1.784 mW)
     - yes
   * - probe hold and launch registers on gated clocks (48 flops)
     - 0.227 mW a lane
     - yes
   * - table port request and data registers on gated clocks (41 flops, ``clk_d4``)
     - 0.032 mW a lane
     - yes
   * - input time stage frame state registers on gated clocks (28 flops), with the packed read's
       14 new flops
     - 0.022 mW a lane, net
     - yes
   * - status probe capture and frame number on gated clocks (40 flops)
     - 0.151 mW at the top
     - yes
   * - slot control word and odd entry on a gated clock (22 flops at half duty)
     - none measurable (31.050 against 31.052 mW in trial lanes)
     - no: dropped, see below
   * - power recovery by cell sizing on paths with 0.4 or 0.25 ns of setup margin
     - none (31.422 and 31.420 against 31.422 mW)
     - no

The lane went from 33.808 to 30.900 mW (goal 31.5 mW) and from 31.106 to 28.431 mW at 115 MHz (goal
29.0 mW). The top went from 184.222 to 172.923 mW (goal 175.0 mW) and from 169.498 to 159.103 mW at
115 MHz (goal 161.1 mW). The top's own power rose by 0.33 mW: its tree grew by 0.24 mW and its
repair and hold buffers by 0.45 mW, against the 0.15 mW that its two gates saved. These figures are
the release build's; the first B0 build gave 30.954 and 172.908 mW.

Runs that decided the layout
============================

**First B0 lane (a631954, trial build).** With the gates and the full list of tree buffers the lane
came to 32.011 mW. The tree builder balances the branches behind the gates against the rest, and
took 32 ``sg13g2_buf_16`` and 85 ``sg13g2_buf_8`` where release 2.1's tree had 6 and 23: clock power
rose from 2.366 to 2.828 mW, more than the gates saved.

**Tree buffer trials (lane only, same RTL).** Without ``sg13g2_buf_16`` the lane took 31.608 mW;
with ``sg13g2_buf_2`` and ``sg13g2_buf_4`` alone 31.422 mW (setup +0.263 ns in the flow's final
timing); with ``sg13g2_buf_2`` at every leaf cluster as well 31.052 mW (clock power 1.926 mW, setup
+0.234 ns on the rotator's product adder in that trial). The last was taken. The release build's
lane kept setup at +0.279 ns at sign-off.

**First B0 top.** Hold missed by 2.368 ns at slow: the scan stitch had put ``divider_d4`` ahead of a
tree register, and a divider's Q is a clock net that hold repair leaves alone. The stitch now keeps
the clock root's registers together in a chain, dividers first, and the spare flops sit only between
two registers of their own tree (029873e, 51122b7).

**Reset from a random start (sign-off bench).** ``test=reset_random``, which the sign-off runs in
Verilator from random register values, failed the lane's page assertion: a gated bank whose reset
fell before the first clock edge kept its random value, since a gated bank sees no edge until its
enable. The gate wrapper now stays open while its bank's reset is asserted (c9abda6).

**Slot control word gate.** With its clock behind a gate, the placer pulled the 22 read data
registers away from the macro's pins; their read-data keep-outs then covered the NCO's registers,
and the spare stage found no point in reach of 46 of them. The gate saved nothing measurable and was
dropped (efe7350).

First B0 build
==============

A clean clone of a3a10ea, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. The four configurations
gave SIGNOFF PASS with their goals met (lane 30.954 mW, top 172.908 mW at 125 MHz), and ``signoff
run --release`` passed all four on those layouts (lanes at a3936a6, tops at 8539ba6, which add the
record). The project's own checks missed four targets:

* each lane's slot control odd entry registers take B_DOUT[26:16] through their hold multiplexer
  (clock check: no cell between a read data pin and its register);
* a setup repair put one buffer between the phase accumulator's B_DOUT[22] and its register;
* ``scan_clk`` reached 12 registers at 4.841 ns at slow, 9 ps under the insertion band;
* one lane spare tie lay in a read data keep-out, which failed the placed lane's floorplan check in
  CI too.

The mutant proof ``launch_port`` also stopped on the gated clocks in its cone. The fixes: the proof
takes the gated frame state as free signals (2a5ae88); port B read data nets are held from every
repair, and the spare stage plans read data keep-outs with two rows of margin (4a19bd2). A plain
register on the slot control's odd half (4a19bd2 too) was withdrawn at 00af490: with it, CI's mutant
check failed before any mutant, on ``test=reset_random`` as the harness builds the RTL from a random
start (output port 3 valid high at launch edges 4 to 18 after reset). That was not traced, and the
first B0 build, with the hold multiplexer, passed the same check.

Release build
=============

A clean clone of 00af490, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``: the sign-off runs of
the clean build are the release runs, and each figure lies within the record that the first B0
build wrote. All four configurations gave SIGNOFF PASS with their goals met (runs/release_3_0.rst).
The sign-off's gating checks give the worst enable slack at slow at 125 MHz: +4.501 ns in the lane
(``u_input_time_stage.u_control_gate``, from the lane's bin register) and +2.824 ns at the top
(``u_frame_timer.u_frame_number_gate``, from the ``clk_smp`` reset register, which holds the gate
open in reset). The configuration compare path into ``rejected_commits[7]`` has +0.782 ns at slow,
0.410 ns more than release 2.1's +0.372 ns; the top's first path is the output buffer read, +0.489 ns.

.. image:: cgt_lane_3_0_gates.png
   :width: 480

.. image:: altair_cgt_3_0_gates.png
   :width: 640

The pictures (``make picture-gates``) show each level of the release build with its clock gates and
every cell behind them highlighted (147 cells in the lane, 47 at the top): seven gates in each lane, beside the probe, the table port and
the input time stage, and two at the top, by the frame timer and status.

From the ``cgt_lane_125`` run:

::

    PASS  goals        2 of 2 items passed
    figures: ... power_mw=30.9 period_ns=8 setup_slack_ns=0.18326 hold_slack_ns=0.059667 ...

From the ``altair_cgt_125`` run:

::

    PASS  goals        5 of 5 items passed
    figures: ... power_mw=172.92 period_ns=8 setup_slack_ns=0.4894 hold_slack_ns=0.078413 ...

Margins against release 2.1 at 125 MHz (runs/release_3_0_compare.rst): top setup +0.489 ns (+0.117),
lane hold +0.060 ns (-0.011), flat fast hold +0.053 ns (+0.009). Two margins lost more than 20 ps.
The lane's setup is +0.183 ns (-0.097 ns) on the rotator's product adder, ``operand[23]`` into
``i_high_sine[20]``: both registers hang on the lane's tree of small buffers, whose ``sg13g2_buf_2``
leaves give slower clock edges and so a longer clock-to-output and setup at the registers (the same
path read +0.234 ns in the tree trial and +0.279 ns in the first B0 build, so placement moves it by
as much again). The top's hold is +0.078 ns (-0.032 ns) on ``scan_in[2]`` into lane 1 in ``func``, a
port path measured against the mean clock arrival, which the lane's wider tree moves.

What failed or was not run
==========================

The project's own checks on the release build missed three targets, listed in ``signoff/pending``
(excerpt runs/release_3_0_own_checks.txt): the slot control odd entry registers behind their hold
multiplexer (clock check), the top's utilization at 51.05%, 0.05 points over its band (24 spare
groups where the first build placed 22), and one output buffer register of the top whose nearest
whole spare group lies at 280.1 um (floorplan check; the read data keep-outs' margin took the points
beside it). The phase accumulator's read data, the ``scan_clk`` insertion and the lane's keep-outs
meet their targets on the release build. The reset fault seen with the plain odd-half register was
not traced. No further build was run.
