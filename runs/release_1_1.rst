===========
Release 1.1
===========

Release 1.1 is release 1.0 with the counter clear added as a functional ECO on the routed top
(runs/eco_1_1.rst). Its layouts were built from a fresh clone of 553a823 with an empty build folder
by ``make signoff``, which rebuilt the lane and release 1.0's top, signed both off, built the ECO
top, signed it off and ran the project's own checks on it. The sign-off command then ran on the
same layouts in that clone, at af0cc3e (which adds only a bad-input case of the crossing report):
``--record`` on the ECO top, which added its rows to runs/signoff.csv, and ``--release`` on the lane
and the ECO top. ``make handoff`` and its checks ran on the same layouts.

.. list-table::
   :header-rows: 1

   * - step
     - cgt_lane
     - altair_cgt (release 1.0)
     - altair_cgt_eco (release 1.1)
   * - ``make signoff``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks; own checks passed
     - every check passed but ``record``, which had no row yet; own checks passed
   * - ``signoff run --record``
     -
     -
     - SIGNOFF PASS, 31 checks
   * - ``make handoff handoff-check handoff-cases handoff-example``
     -
     -
     - passed: every hand-off slack within 0.05 ps of the sign-off's, pin order and abstract
       checks pass, each check fails on its damaged copy
   * - ``make crossing-report-case CHECK_TOP=altair_cgt_eco``
     -
     -
     - every case failed as it must, the counter clear's at 17.390 ns
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 checks (release_1_1_lane.txt)
     -
     - SIGNOFF PASS, 32 checks (release_1_1_top.txt)

Figures of the release run of the ECO top:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow
     - +1.053 ns
   * - hold slack, fast
     - +0.047 ns
   * - die area (goal at most 7,026,000 um2)
     - 7,025,800 um2
   * - cells added, removed, moved, resized (goals at most 98, 0, 0)
     - 98, 0, 0, 0
   * - nets rerouted (goal at most 191)
     - 191
   * - carrier phase step at a live retune (goal at most 1 LSB)
     - 0 LSB
   * - cell area
     - 191,234 um2
   * - logic cells, top / all levels
     - 4,411 / 33,419
   * - power, workload
     - 169.1 mW
   * - static IR drop
     - 0.152%
   * - mutants
     - 28 of 30 and 20 of 20, the same two survivors as release 1.0

Release 1.0's top, rebuilt in the same run from the commits that carry the ECO, has the same DEF and
netlist as at 3f7b424 (runs/eco_1_1.rst). CI (``.ci/run`` in a clean clone at 230b844, with the
ECO's function checks beside the release's) passed in 592 s.
