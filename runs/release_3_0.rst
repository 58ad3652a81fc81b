======================
Release 3.0 (B0) build
======================

The release build is a clean clone of 8ff077e beside the locked limits, built with ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record``. Its four sign-off runs gave SIGNOFF PASS and wrote the record
(runs/signoff.csv, committed at 513fb2e). The release runs (``signoff run --release``) were then
made on the same layouts in that clone at 513fb2e, the lanes' first and then the tops', with nothing
built in between: all four passed, with nothing open and every main figure within the record. The
changes since the second release build (e56693d), whose tops' release runs did not pass validly and
whose own checks missed two targets, are in runs/power_3_0.rst.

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
     - PASS; PASS, 31 checks
     - 173.77 mW (175.0)
     - +0.484 / +0.041 ns
     - runs/release_3_0_altair_cgt_125.txt
   * - ``altair_cgt``
     - PASS; PASS, 31 checks
     - 159.88 mW (161.1)
     - +1.179 / +0.041 ns
     - runs/release_3_0_altair_cgt.txt

The own checks ran at both grades on the same layouts (runs/release_3_0_own_checks.txt) and all
passed: utilization (lane 53.81%, top 50.49%), the clock check's read data rule at all 20 SRAM
macros, its insertion and skew targets with the lanes' clock pins at most 0.126 ns apart, flat
timing (setup +0.396 ns at slow at 125 MHz and +1.091 ns at 115 MHz, hold +0.041 ns at fast, with
``scan_in[8]`` into its chain's first flop at +0.052 ns), the crossing report, the reset simulations
of the RTL and the synthesized netlist, the scan shift through all ten chains (775 flops in the
top's longest chain, 623 in the lanes'), the wrap benches, the lane and gate pulse runs, the mutant
proofs with their bad inputs, the antenna case and the floorplan check with the spare rules and the
parser's second group with its bad input.

The mutant draw's survivors in the sign-off runs: in the lane, ``launch_port`` and ``go_word`` never
reset (both proved by ``make mutant-proofs``), the table port's accept with busy stuck (``make
lane-bench-busy_writes``), the lane's clk_d4 reset bypass (``make lane-bench-reset_release``),
``go_word`` stuck in the launch mute (``make lane-bench-idle_mute``) and the frame latch's ``bin ==
0`` stuck at 1 (``make lane-bench-fill_frame``); in the top's draw, ``read_first`` never reset
(proved). Each has its run, and none lies in the power logic.

On the same layouts, after the release runs, ``make handoff`` wrote the views, and ``make
handoff-check``, ``make handoff-cases``, ``make handoff-example``, ``make handoff-pins`` and ``make
handoff-pins-case`` passed with their bad inputs failing as they must: the hand-off timing equals the
sign-off's within 0.04 ps at both grades, and the LEF's 626 pins and the pin order equal release
2.1's. ``make picture-gates`` and ``make spare-table`` then wrote the pictures and the integration
notes' spare tables. The GDS of both levels was checked unchanged (by checksum) after each of these
steps. CI (``.ci/run`` in a clean clone of bc64ccb, run after the release build on an otherwise idle
machine) passed in 439 s; the same script at c61d533, run beside the trials, passed in 503 s.
