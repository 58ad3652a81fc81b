======================
Release 3.0 (B0) build
======================

The release build is a clean clone of e56693d beside the locked limits, built with ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record``. Its four sign-off runs gave SIGNOFF PASS and wrote the record
(runs/signoff.csv, committed at aaa6f0d). The release runs (``signoff run --release``) were then made
on the same layouts: the lanes' at aaa6f0d, which passed, and the tops' at dfc0db8, which names the
115 MHz top's lane report. Nothing may be open in a release run, and every main figure must lie
within the record. The tops' release runs did not pass validly. While the first pair ran, a ``make``
call with another thread count rebuilt both levels under them, so that pair was discarded. The
layouts were then built again with ``THREADS=8``, and both final DEFs are byte for byte those of the
trials with the same inputs, which the record runs read. The second pair then failed the levels,
LVS and record checks, because the lane's GDS, written again with its layout, was no longer the one
that the lanes' runs had judged, so the lanes were not counted (45.279 and 49.212 mW). The changes
since the first release build (00af490) and the runs that led to them are in runs/power_3_0.rst.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict (record run; release run)
     - power (goal)
     - setup / hold
     - excerpt
   * - ``cgt_lane_125``
     - PASS; PASS, 30 checks
     - 31.129 mW (31.5)
     - +0.396 / +0.053 ns
     - runs/release_3_0_cgt_lane_125.txt
   * - ``cgt_lane``
     - PASS; PASS, 30 checks
     - 28.641 mW (29.0)
     - +1.091 / +0.053 ns
     - runs/release_3_0_cgt_lane.txt
   * - ``altair_cgt_125``
     - PASS, 30 checks; FAIL (levels, LVS, record)
     - 173.729 mW (175.0)
     - +0.484 / +0.034 ns
     - runs/release_3_0_altair_cgt_125.txt
   * - ``altair_cgt``
     - PASS, 30 checks; FAIL (levels, LVS, record)
     - 159.844 mW (161.1)
     - +1.179 / +0.034 ns
     - runs/release_3_0_altair_cgt.txt

The own checks ran at both grades on the same layouts (runs/release_3_0_own_checks.txt). They passed
utilization (lane 53.81%, top 50.48%), the clock check's read data rule at all 20 SRAM macros, its
insertion and skew targets, the flat setup (+0.396 ns at slow at 125 MHz), the reset simulations
of the RTL and the synthesized netlist, the scan shift through all ten chains (775 flops in the top's
chains, 623 in the lanes'), the wrap benches, the lane and gate pulse runs, the mutant proofs with
their bad inputs, the antenna case and the floorplan check with the spare rules and the parser's
second group with its bad input. They missed two targets, listed in ``signoff/pending``: the flat
hold of ``scan_in[8]`` into its chain's first flop (-0.030 ns at fast in ``func``, which also fails
the crossing report's row) and the clock pins of lanes 1 and 3, 0.216 and 0.203 ns apart against
0.20 ns.

The mutant draw's survivors in the sign-off runs: in the lane, ``launch_port`` and ``go_word`` never
reset (both proved by ``make mutant-proofs``), the table port's accept with busy stuck (``make
lane-bench-busy_writes``), the lane's clk_d4 reset bypass (``make lane-bench-reset_release``),
``go_word`` stuck in the launch mute (``make lane-bench-idle_mute``) and the frame latch's ``bin ==
0`` stuck at 1 (``make lane-bench-fill_frame``); in the top's draw, ``read_first`` never reset
(proved). Each has its run, and none lies in the power logic.

On the same layouts ``make handoff`` wrote the views, and ``make picture-gates`` and ``make
spare-table`` wrote the pictures and the integration notes' spare tables. ``make handoff-check``,
``make handoff-cases``, ``make handoff-example``, ``make handoff-pins`` and ``make handoff-pins-case``
need the tops' sign-off reports and were not run on this build. CI (``.ci/run`` in a clean clone of e56693d beside the locked limits) passed in 1358 s, run
beside the release build, over its 20-minute aim.
