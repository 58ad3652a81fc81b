===========
Release 2.1
===========

Release 2.1 is release 2.0 with spare cells in both levels (runs/spares_2_1.rst). Its layouts were
built from a fresh clone of d0279ab with an empty build folder by ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``, which rebuilt both levels with the 125 MHz constraints, signed off the
four configurations and recorded them in runs/signoff.csv (committed at 741aaf8), then ran the own
checks at both grades and the rest of the project's checks. The sign-off command then ran with
``--release`` on the same layouts at 741aaf8, which adds only the record, and ``make handoff
handoff-check handoff-cases handoff-example THREADS=8`` wrote and read the hand-off views there.

.. list-table::
   :header-rows: 1

   * - step
     - ``cgt_lane_125``
     - ``cgt_lane``
     - ``altair_cgt_125``
     - ``altair_cgt``
   * - ``make signoff`` with ``--record``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 checks (release_2_1_cgt_lane_125.txt)
     - SIGNOFF PASS, 30 checks (release_2_1_cgt_lane.txt)
     - SIGNOFF PASS, 31 checks (release_2_1_altair_cgt_125.txt)
     - SIGNOFF PASS, 31 checks (release_2_1_altair_cgt.txt)

In the same ``make signoff`` every own check passed at both grades: utilization (lane 53.79%, top
50.65%), clocks (insertion, skew, lane ports and the DOUT registers), flat timing and the crossing
report, the reset simulation on the RTL and the synthesized netlists, the scan shift through all ten
chains (609 and 608 flops a lane chain, 772 at the top, no mismatch), the wrap benches, the lane's
directed runs, the mutant proofs, the antenna check's bad-input case and the floorplan check with
the spare rules on both routed levels. The figures of the release runs are those of the targets
table in the README, and the comparison with release 2.0 is in runs/spares_2_1.rst.

The hand-off: ``make handoff-check`` read the views and the stand-alone constraints of each mode,
corner and grade cleanly, and every compared slack came within 5 ps of its grade's sign-off run
(the check's bound). ``make handoff-cases`` saw the pin order check, the abstract check, the
constraint check and the grade check each fail on its damaged copy, and ``make handoff-example`` read
the chip example at both grades and corners. The spare cell and chain tables of the integration
notes were written from these layouts by ``make spare-table``, and the pictures by ``make
picture-spares``.

A second clean ``make signoff THREADS=8``, without ``--record``, ran in another fresh clone at
5ebe7e9, so that the ``record`` check compared each run with the committed record: SIGNOFF PASS for
all four configurations (30, 30, 31 and 31 checks) and every own check passed, and both final DEFs
are byte for byte those of the release build.

CI (``.ci/run`` in a clean clone) passed in 580 s at d0279ab and in 650 s at 8c194f9.
