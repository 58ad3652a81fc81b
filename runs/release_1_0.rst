===========
Release 1.0
===========

Release 1.0 is the design at 3f7b424. It was built from a fresh clone with an empty build folder by
``make signoff``, which routed both levels to GDS, ran the sign-off command on each and then the
project's own checks. The sign-off command then ran on the same layouts three more times a level:
``--record``, which renewed runs/signoff.csv with the new figures (``bench_phase_step_lsb``, the
lane's 4.0 ns reset bound, the top's ninth exception), ``make handoff`` with its checks in between,
and ``--release``.

.. list-table::
   :header-rows: 1

   * - step
     - cgt_lane
     - altair_cgt
   * - ``make signoff``
     - every check passed but ``record``
     - every check passed but ``record`` and ``levels`` (the lane's verdict)
   * - own checks
     - passed: utilization, clocks, flat timing, crossing report, reset simulation on RTL and
       synthesized netlists, scan shift through all ten chains of the final netlists, wrap benches,
       mutant proofs
     -
   * - ``signoff run --record``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - ``make handoff handoff-check handoff-cases``
     -
     - passed: the hand-off constraints give the sign-off's worst slacks in every mode and corner,
       the pin order and abstract checks pass, and each check fails on its damaged copy
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 checks (release_1_0_lane.txt)
     - SIGNOFF PASS, 31 checks (release_1_0_top.txt)

Figures of the release run:

.. list-table::
   :header-rows: 1

   * - figure
     - cgt_lane
     - altair_cgt
   * - setup slack, slow
     - +1.037 ns
     - +1.108 ns
   * - hold slack, fast
     - +0.047 ns
     - +0.047 ns
   * - die area (goal)
     - 1,353,245 um2 (at most 1,353,300)
     - 7,025,800 um2 (at most 7,026,000)
   * - carrier phase step at a live retune (goal)
     - 0 LSB
     - 0 LSB (at most 1)
   * - cell area
     - 165,060 um2
     - 190,190 um2
   * - power, workload
     - 31.0 mW
     - 169.1 mW (all levels)
   * - static IR drop
     - 0.056%
     - 0.152%

Nothing stands open in signoff/pending or tb/pending, and neither file exists. What the closure
work left for later is listed in runs/closure_1.rst: the flat functional hold margin of 0.016 ns at
fast, the shift model's view of the test-mode reset, and the eco stage's measured 0.09 ns shift
allowance. The sign-off's own notes are in the excerpts: two mutants survive its draw and are proved
to change no output by ``make mutant-proofs``, and 111 of 6,741 compare points of the top's RTL
comparison rest on random cycles.
