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

Each figure is the change of the unit or kind in the first release build (00af490) against release
2.1. The tables in runs/power_3_0_split.rst are generated from the release build, whose second form
of revision 3 adds 11 read data registers to each lane and changes the top's hold repair.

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

In the release build the lane went from 33.808 to 31.129 mW (goal 31.5 mW) and from 31.106 to
28.641 mW at 115 MHz (goal 29.0 mW), and the top from 184.222 to 173.729 mW (goal 175.0 mW) and from
169.498 to 159.844 mW at 115 MHz (goal 161.1 mW). The first release build gave 30.900 and
172.923 mW, and the first B0 build 30.954 and 172.908 mW. In the first release build the top's own
power rose by 0.33 mW: its tree grew by 0.24 mW and its repair and hold buffers by 0.45 mW, against
the 0.15 mW that its two gates saved.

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

First release build
===================

A clean clone of 00af490, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``: the sign-off runs of
the clean build were release runs, and each figure lay within the record that the first B0 build
wrote. All four configurations gave SIGNOFF PASS with their goals met (lane 30.900 mW, top
172.923 mW at 125 MHz; setup +0.183 and +0.489 ns, hold +0.060 and +0.078 ns), and three of the
project's own checks missed: the slot control read data rule, the top's utilization (51.05%) and
one output buffer register's spare reach (280.1 um).

Fixes after the first release build
===================================

The three misses of the first release build were worked in trials on the release build's netlists
and then on revision 3's second form, each from the stage that changed (``make route-top
THREADS=8`` in a scratch worktree), judged by the own checks and by the sign-off's slack, clock,
electrical and crossing checks alone. Figures at 125 MHz.

**Output buffer register out of spare reach.** Packer 3's region takes the rows under output
buffer 3's east end, which lie under that buffer's last six read data pins. The legalizer keeps
every cell of no region out of a region, so the registers on those pins were pushed south into the
channel east of lane 3: ``read_data_captured[30]`` stood at 1394.8 um after placement, 106 um lower
after the tree stage and 230 um below its pin in the end, 280.1 um from its nearest whole spare
group. The floorplan stage now puts a cell on a DOUT pin that lies over a region's box into that
region (b33e4db). In the first trial the top's farthest register lay 220.4 um from its nearest group.

**Top utilization.** The first release build's top came out at 51.05%. Its post-tree setup repair
had sized its way to one end 1 ps short of the margin and then swapped 496 buffers for 944 (3,700
um2). The tree stage's setup repair at the top now adds no buffers (cdf4aca). That trial gave
50.82%, with setup +0.303 ns and hold +0.077 ns at sign-off, the setup on output buffer 1's read,
whose SRAM clock pin came 0.25 ns later on the new tree. A pass that takes out spare groups that
others cover removed none at the top and one of 18 in the lane, whose new placement lost 22 ps of
hold at fast, so it was reverted (0c0a6d5). Revision 3's second form then came out at 51.20% and
51.08% in two trials: the router pads every end that meets hold narrowly when the margin is zero or
more, and at the top's ECO stage that was 886 buffers where 28 ends missed on the sign-off's own
extraction. Leaving the route stage's padding to the ECO stage gained nothing for that reason. The
top's hold repairs now keep their 0.02 ns margin, and the SRAM pins' 0.1 ns, as hold uncertainty and
aim just under zero, which asks the router for no padding (e56693d): 50.48%, with sign-off hold at
fast +0.034 ns on ``scan_in[8]`` into ``u_packer3.pair_data[11]`` in ``func``.

**Slot control read data rule.** The sign-off's mutant check runs ``test=reset_random`` on the RTL
as its synthesis front end reads it, from random register values. With the plain odd half register
of 4a19bd2 it failed before any mutant (port 3 valid high through the power-on reset). Run by hand
at 48 draws of that random start (``+verilator+seed+1`` to ``48`` on the check's own build), the
first release build's RTL failed at 5 of them in the same way, so the change had only moved the
check's draw onto such a case. The cause is in the clocking: the dividers stop in reset, so the
packers' ``clk_d2`` output registers see no clock edge, and where the ``clk_d2`` synchronizer's
output starts low it never falls, so a two-state simulation never clears them. A mask of the valid
by the ``clk_d2`` reset at the port made synthesis put two inverters behind the ``clk_d2``
multiplexer, where the constraints define the generated clock, so it was not taken. The output valid
registers now clear on ``rst_n`` itself, whose release meets no ``clk_d2`` edge (ddb71cf, review row
V10), and the plain odd half register is back (8fe1a80). The 48 draws pass, and the sign-off's
mutant check passes at both levels.

**Candidate build of 0c0a6d5.** A clean build with the first two fixes and the old RTL gave SIGNOFF
FAIL at both tops: ``u_packer3.out_data[41]`` drove 302.6 fF against 300 fF at slow (electrical),
and the top's wire length fell 2.4% below the record. The top's ECO design repair had kept 10% of
capacitance in hand on its extraction, and the sign-off's slow corner scales capacitance by 1.12;
it now keeps 15% (be425e8). The record is renewed by the release build below. In the trial of
revision 3 the clk_d4 clock multiplexer also moved 29 um toward the clocking group as the root
padding was legalized, which put seven spare cells into the floorplan check's 30 um keep-out; the
spare plan now keeps 60 um from the multiplexers (8bccea1).

.. list-table::
   :header-rows: 1

   * - run (125 MHz)
     - lane setup / hold
     - top setup / hold
     - top utilization
     - own check misses
   * - first release build (00af490)
     - +0.183 / +0.060 ns
     - +0.489 / +0.078 ns
     - 51.05%
     - read data rule, utilization, spare reach 280.1 um
   * - trial: region rule, tree repair without buffers
     - +0.231 / +0.038 ns (spare pass on)
     - +0.303 / +0.077 ns
     - 50.82%
     - read data rule
   * - candidate build of 0c0a6d5
     - +0.183 / +0.060 ns
     - +0.376 / +0.085 ns, electrical and record fail
     - 50.79%
     - read data rule (the rest not reached)
   * - trial: revision 3, second form
     - +0.396 / +0.053 ns
     - +0.452 / +0.062 ns
     - 51.20%
     - utilization, multiplexer keep-out
   * - trial: keep-out 60 um, route padding left to ECO
     - the same
     - not judged
     - 51.08%
     - utilization
   * - trial: hold margin as uncertainty
     - the same
     - +0.484 / +0.034 ns
     - 50.48%
     - none

Second release build
====================

A clean clone of e56693d, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, which renewed the record
(aaa6f0d): all four configurations gave SIGNOFF PASS with their goals met. Then ``signoff run
--release`` on the same layouts passed on both lanes (aaa6f0d); the tops' did not pass validly
(runs/release_3_0.rst). A first release run of the 115 MHz top, made after the 125 MHz lane's, counted the lanes
at 31.129 mW and failed its goal: that configuration named no lane report and took the newest, and
it now names its own (dfc0db8). While the first top release runs were going, a ``make`` call with
another thread count rebuilt both levels under them, so those runs were discarded. The layouts were
built again with ``THREADS=8``, and the final DEFs of both levels are byte for byte those of the
trials with the same inputs, which the sign-off record runs had read. The repeated top release
runs failed the levels, LVS and record checks: the lane's GDS, written again with its layout, was no
longer the one that the lanes' runs had judged, so the lanes were not counted. They were not run a
third time in this release.

Its sign-off figures at 125 MHz: lane setup +0.396 ns and hold +0.053 ns, top setup +0.484 ns and
hold +0.034 ns on ``scan_in[8]`` into ``u_packer3.pair_data[11]`` in ``func``, lane 31.129 mW and top
173.729 mW.

What the second release build missed
====================================

The project's own checks on that build missed two targets, listed in ``signoff/pending``
(excerpt runs/release_3_0_own_checks.txt). Flat timing, and with it the crossing report, reads the
hold of ``scan_in[8]`` into its chain's first flop at -0.030 ns at fast in ``func``, at both grades:
flat timing counts the port's input delay from the mean arrival over every register, the lanes'
included, 0.064 ns below the top's own timing, where the repairs keep 0.02 ns. A delay cell at each
scan input in the top's ECO stage would clear it; it was not built in this release. The clock
check finds the ``clk_smp`` and ``clk_d4`` pins of lanes 1 and 3 0.216 and 0.203 ns apart at slow,
over the 0.20 ns share of the budget between domains: in its last round the ECO stage found every
lane's ``clk_d4`` pin already later than its ``clk_smp`` pin, and its pads only add delay. Every
other own check passed: the read data rule at all 20 macros, utilization (lane 53.81%, top 50.48%),
the spare rules (farthest group 215.8 um in the lane and 225.5 um at the top, second parser group
200.8 um), insertion and skew, the scan shift through all ten chains, the reset simulations, the
wrap, lane and gate pulse benches, the mutant proofs with their bad inputs and the floorplan cases.
The trials were judged by the sign-off's slack, clock, electrical and crossing checks alone, not by
whole runs.

Fixes after the second release build
====================================

Both misses were worked in the top's ECO stage alone, in a trial on a copy of the second release
build's routed top (its ECO and finish stages run again with the changed scripts in a scratch
worktree, ``THREADS=8``), judged by the own checks at 125 MHz and by the sign-off's structure,
crossing, placement, macro, grid, parasitic, electrical, slack, corner, clock, power and routing
checks on the trial's GDS (its DRC run was stopped unfinished; LVS reported the lane copied from the
second build as unproven, which is a matter of the trial's folder).

**Flat hold of the scan inputs.** Flat timing counts a scan input's minimum delay from the mean
``clk_smp`` arrival over every register, the lanes' own among them, and the top's session, with the
lanes as models, from the mean over the top's registers only. The ECO stage now repairs hold once
more at the registers behind the scan inputs (two at the top; the other chains begin in the lanes)
with 0.09 ns added to their hold uncertainty in functional mode (158d5a3). In the trial the flat
hold of ``scan_in[8]`` into ``u_packer3.pair_data[11]`` at fast went from -0.030 to +0.072 ns.

**Clock pins of the lanes.** The ECO's last root retune had left every lane's ``clk_d4`` pin later
than its ``clk_smp`` pin, and a pad on ``clk_d4`` only adds delay. Where the ``clk_d4`` pin comes
more than 0.1 ns later, the lane's ``clk_smp`` pin now gets a pad of its own, of the size of least
delay that brings the pins within 0.1 ns, and the roots get a fifth round to centre on it
(8ff077e). A first form put the pad beside the tree buffer that had fed the pin and brought the
pins within 0.03 ns; its own long wire slowed the lane's trees, and the flat check read the in-lane
skew at 0.343 ns against 0.30 ns and the latest ``clk_smp`` register at 5.375 ns against 5.35 ns,
and the lanes' ``clk_d4`` to ``clk_smp`` crossing hold at fast fell to 0.035 ns (lane 1; 0.151 ns on
the second release build). The pad
now stands on the free site nearest the lane's pin, beyond its halo:

.. list-table::
   :header-rows: 1

   * - run (125 MHz, slow unless named)
     - lane pins apart
     - ``clk_smp`` registers
     - in-lane skew
     - in-lane crossing hold, fast
     - flat hold, fast
   * - second release build (e56693d)
     - 0.170 to 0.216 ns
     - 4.871 to 5.294 ns
     - 0.296 ns
     - 0.102 to 0.151 ns
     - -0.030 ns
   * - trial: pad beside the tree buffer, pins within 0.03 ns
     - 0.003 to 0.072 ns
     - 4.972 to 5.375 ns
     - 0.343 ns
     - down to 0.035 ns
     - +0.072 ns
   * - trial: pad beside the pin, least delay, five rounds
     - 0.098 to 0.126 ns
     - 4.924 to 5.262 ns
     - 0.283 ns
     - 0.079 to 0.117 ns
     - +0.052 ns

The stages also stopped counting the other level's own flow files (2415670), so that a change to
the top's ECO script lays out the top alone.

Release build
=============

A clean clone of 8ff077e, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, which renewed the record
(513fb2e): all four configurations gave SIGNOFF PASS with their goals met, and every own check
passed at both grades. ``signoff run --release`` then passed on all four configurations on the same
layouts, the lanes' first and the tops' after them, with nothing built in between
(runs/release_3_0.rst). The lane's final DEF and netlist are byte for byte the second release
build's, and the top's final DEF that of the trial above; the top gained the four ``clk_smp`` pads
and two hold buffers behind ``scan_in[8]``, and its power rose 0.04 mW to 173.77 mW (159.88 mW at
115 MHz).

The sign-off's timing tables give the worst enable slack at slow at 125 MHz: +4.536 ns in the lane
(``u_input_time_stage.u_tag_gate``, from the lane's bin register) and +3.251 ns at the top
(``u_frame_timer.u_frame_number_gate``, from the ``clk_smp`` reset synchronizer). The configuration
compare path into ``rejected_commits[7]`` has +0.600 ns at slow, 0.228 ns more than release 2.1's
+0.372 ns; the top's first path is output buffer 0's read, +0.484 ns.

.. image:: cgt_lane_3_0_gates.png
   :width: 480

.. image:: altair_cgt_3_0_gates.png
   :width: 640

The pictures (``make picture-gates``) show each level of the release build with its clock gates and
every cell behind them highlighted (153 cells in the lane, 48 at the top): seven gates in each lane,
beside the probe, the table port and the input time stage, and two at the top, by the frame timer
and status.

From the ``cgt_lane_125`` release run:

::

    PASS  goals        2 of 2 items passed
    figures: ... power_mw=31.129 period_ns=8 setup_slack_ns=0.39605 hold_slack_ns=0.053396 ...

From the ``altair_cgt_125`` release run:

::

    PASS  goals        5 of 5 items passed
    figures: ... power_mw=173.77 period_ns=8 setup_slack_ns=0.48447 hold_slack_ns=0.040938 ...

Margins against release 2.1 at 125 MHz, from the record runs: lane setup +0.396 ns (+0.116), top
setup +0.484 ns (+0.112), lane hold +0.053 ns (-0.018), flat hold at fast +0.041 ns (-0.003). The
top's hold lost more than 20 ps: +0.041 ns (-0.069 ns), in ``shift`` at fast from
``u_packer2.pair_data[2]`` into ``u_packer2.out_data[2]``, since the top's hold repairs keep 0.02 ns
of hold without the router's padding, which brought the top's utilization within its band.

What was not run
================

The trials after the second release build were judged by the own checks at 125 MHz and by the
sign-off's checks named above, not by whole runs; the release build's whole runs then passed. The
figures of the first release build in the sections above come from its own runs and were not
repeated.
