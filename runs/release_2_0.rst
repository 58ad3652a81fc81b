===========
Release 2.0
===========

Release 2.0 is revision 2 of the RTL (the counter clear of release 1.1 rolled into ``rtl/``) laid out
once with the 125 MHz constraints and signed off at 125 and 115 MHz (runs/grade_125.rst). Its
layouts were built from a fresh clone of bb4824c with an empty build folder by ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` in 47 minutes. That run rebuilt both levels, ran the four sign-off
configurations with ``--record``, which wrote their rows of runs/signoff.csv, and ran every own check
at both grades. The rows were committed at aeea5c6, which changes nothing else, and the release runs
and the hand-off ran on the same layouts in that clone at aeea5c6.

.. list-table::
   :header-rows: 1

   * - step
     - cgt_lane_125
     - cgt_lane
     - altair_cgt_125
     - altair_cgt
   * - ``make signoff`` with ``--record``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - own checks at the grade (utilization, clocks, flat timing, crossing report, reset
       simulation of the RTL and the synthesized top)
     - passed at 125 MHz
     - passed at 115 MHz
     - passed at 125 MHz
     - passed at 115 MHz
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 checks (release_2_0_cgt_lane_125.txt)
     - SIGNOFF PASS, 30 checks (release_2_0_cgt_lane.txt)
     - SIGNOFF PASS, 31 checks (release_2_0_altair_cgt_125.txt)
     - SIGNOFF PASS, 31 checks (release_2_0_altair_cgt.txt)

The same ``make signoff`` also passed the scan shift of all ten chains on the final netlists (chains
0 to 7 in the lanes of 599 and 598 flops, chains 8 and 9 at the top of 757), the wrap benches, the
mutant proofs and the antenna check's bad-input case. The record runs name no ``record`` check in
their count, since they wrote the figures instead of comparing them; the release runs compared them
with the committed file and passed.

A second clean ``make signoff THREADS=8``, without ``--record``, in another fresh clone at b4f128e
(35 minutes) compared every configuration with the committed record and gave SIGNOFF PASS for all
four (30, 30, 31 and 31 checks), with every own check passed at both grades. Its final DEFs of both
levels are byte for byte those of the release build.

``make handoff``, ``make handoff-check``, ``make handoff-cases`` and ``make handoff-example`` ran on
the same layouts with ``THREADS=8`` (the stages' content stamps hold the thread count, so another
count would have rebuilt the layouts) and passed. Every slack of the hand-off constraints at both
grades came within 0.05 ps of its sign-off run, and each hand-off check failed on its damaged copy.
The integration notes carry their figures.

Figures of the release runs:

.. list-table::
   :header-rows: 1

   * - figure
     - 125 MHz
     - 115 MHz
   * - setup slack, slow: lane / top
     - +0.249 / +0.456 ns
     - +0.944 / +1.151 ns
   * - hold slack, fast: lane / top
     - +0.066 / +0.064 ns
     - the same
   * - power at the workload: lane / top
     - 33.8 / 184.1 mW
     - 31.1 / 169.3 mW
   * - static IR drop: lane / top
     - 0.112% / 0.166%
     - 0.103% / 0.152%
   * - die area (goal at most 7,026,000 um2)
     - 7,025,800 um2
     - the same
   * - carrier phase step at a live retune (goal at most 1 LSB)
     - 0 LSB
     - 0 LSB
   * - latency, samples per cycle
     - 536 cycles, 1.0
     - the same
   * - cell area: lane / top
     - 165,145 / 187,286 um2
     - the same
   * - logic cells: lane / top / all levels
     - 7,301 / 4,400 / 33,604
     - the same

The lane's mutant draw passes its bars with survivors that the sign-off names (one of the "all"
draw and three of the "control" draw, in the input time stage, the table port and the lane's
reset). They stood in release 1.1's draw too. After the release build, one was proved to change no
output (``make mutant-proof-launch_port``) and the other three got directed lane runs that fail on
them (``make lane-benches lane-benches-case``); the design review record gives each (V4 to V7).
Neither is part of the make signoff run above, and both run in CI.

CI (``.ci/run`` in a clean clone, with the function checks at both grades and the early sign-off
of all four configurations) passed in 650 s at bb4824c and in 529 s at e923f60, with the lane's
directed runs and the third proof.
