=====================
Release 3.0 (B0) build
=====================

The release build is a clean clone of 00af490 beside the locked limits, built with ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release``, so its four sign-off runs are release runs: nothing may be open
and every main figure must lie within the record. The record (runs/signoff.csv) was written by the
first B0 build, a clean clone of a3a10ea built with ``SIGNOFF_FLAGS=--record``, whose own
``signoff run --release`` of the four configurations also passed (lanes at a3936a6, tops at
8539ba6). Between the two builds only the spare stage's keep-out margin, the hold on read data nets
and a mutant proof's free signals changed (runs/power_3_0.rst).

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - power (goal)
     - setup / hold
     - excerpt
   * - ``cgt_lane_125``
     - SIGNOFF PASS, 30 checks
     - 30.900 mW (31.5)
     - +0.183 / +0.060 ns
     - runs/release_3_0_cgt_lane_125.txt
   * - ``cgt_lane``
     - SIGNOFF PASS, 30 checks
     - 28.431 mW (29.0)
     - +0.878 / +0.060 ns
     - runs/release_3_0_cgt_lane.txt
   * - ``altair_cgt_125``
     - SIGNOFF PASS, 31 checks
     - 172.923 mW (175.0)
     - +0.489 / +0.078 ns
     - runs/release_3_0_altair_cgt_125.txt
   * - ``altair_cgt``
     - SIGNOFF PASS, 31 checks
     - 159.103 mW (161.1)
     - +1.184 / +0.078 ns
     - runs/release_3_0_altair_cgt.txt

The own checks ran at both grades on the same layouts (runs/release_3_0_own_checks.txt). They passed
the flat timing (+0.183 ns setup at slow, +0.053 ns hold at fast), the crossing reports, the reset
simulations of the RTL, the synthesized and the placed netlists, the scan shift through all ten
chains, the wrap benches, the lane and gate pulse runs, the mutant proofs with their bad inputs, the
antenna case and the parser's second spare group with its bad input, and missed the three targets in
signoff/pending: the slot control read data rule of the clock check, the top's utilization (51.05%)
and one output buffer register's spare reach (280.1 um).

The mutant draw's survivors in the release runs are release 2.1's: in the lane, ``launch_port``
never reset (proved by ``make mutant-proofs``), the table port's accept with busy stuck (``make
lane-bench-busy_writes``), the lane's clk_d4 reset bypass (``make lane-bench-reset_release``),
``go_word`` stuck in the launch mute (``make lane-bench-idle_mute``), the frame latch's ``bin == 0``
stuck at 1 and ``go_word`` never reset, which no run covers; in the top's draw, ``read_first`` never
reset (proved). No survivor lies in the power logic.

On the same layouts ``make handoff``, ``make handoff-check``, ``make handoff-cases``, ``make
handoff-example``, ``make handoff-pins`` and ``make handoff-pins-case`` ran, and ``make
picture-gates`` and ``make spare-table`` wrote the pictures and the integration notes' spare tables.
CI (``.ci/run`` in a clean clone of 00af490 beside the locked limits) passed in 1204 s, run beside
the release build.
