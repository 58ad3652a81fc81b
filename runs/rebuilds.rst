================================
Rebuilds of releases 1.1 and 2.0
================================

Release 1.1
===========

Release 1.1 was rebuilt once from its commit with the README's command, in a fresh clone checked out
at 553a823 with an empty build folder of its own: ``make signoff THREADS=8``. At that commit the
command builds the lane and release 1.0's top, signs both off, builds the counter clear ECO on that
top and signs it off, and runs the project's own checks on both tops. It ran in the background of
the release 2.1 work.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - checks that failed
   * - ``cgt_lane``
     - SIGNOFF FAIL, 29 passed
     - ``lock``
   * - ``altair_cgt`` (release 1.0's top)
     - SIGNOFF FAIL, 29 passed
     - ``lock``, ``levels``
   * - ``altair_cgt_eco`` (release 1.1)
     - SIGNOFF FAIL, 29 passed
     - ``lock``, ``levels``, ``record``

Each failure is one that the README predicts or follows from one:

* ``lock``: "4 of 9 locked files are missing or changed: signoff/altair_cgt_125.limits.toml,
  signoff/cgt_lane_125.limits.toml, tb/altair_cgt_tb.sv, tb/cgt_model_pkg.sv". The locked set now
  holds the 125 MHz limits and release 1.1's bench, which 553a823 lacks or has in its older form.
* ``levels``: "cgt_lane: .../signoff/cgt_lane/report.json says FAIL". A top reads its lane's run,
  which failed on ``lock`` alone. The README of release 2.0 said that the other checks do not depend
  on the lock, and this one does; the README now says so.
* ``record`` of the ECO top: "runs/signoff.csv has no row for altair_cgt_eco". Its rows were recorded
  after 553a823, at 230b844.

Every other check passed in all three runs, and so did the own checks on both tops: utilization,
clocks, flat timing and the crossing report, the reset simulation, the scan shift through all ten
chains (599 and 598 flops a lane chain), the wrap benches and the mutant proofs.

The release records keep each run's figures in runs/signoff.csv, not the DEFs, so the layouts were
compared through those figures. Every recorded figure of ``cgt_lane`` and ``altair_cgt`` (16 each, in
runs/signoff.csv at af0cc3e) and of ``altair_cgt_eco`` (16, at 230b844) equals the rebuild's to the
digits recorded: among them cell area, wire length, power, setup and hold slack and the counts of
timed and excepted endpoints. For example:

.. list-table::
   :header-rows: 1

   * - figure
     - record
     - rebuild
   * - ``altair_cgt_eco`` setup slack
     - 1.05287 ns
     - 1.052871 ns
   * - ``altair_cgt_eco`` hold slack
     - 0.047256 ns
     - 0.047256 ns
   * - ``altair_cgt_eco`` wire length
     - 1.90482e+06 um
     - 1,904,819.245 um
   * - ``altair_cgt`` (1.0) cell area
     - 190,193 um2
     - 190,192.67 um2
   * - ``cgt_lane`` setup slack
     - 1.03734 ns
     - 1.037342 ns

A byte comparison of the DEFs was not made, because no release DEF or digest of one is kept.

Release 2.0
===========

Release 2.0 was rebuilt in a fresh clone checked out at bb4824c, with a build folder of its own:
``make signoff THREADS=8``. Its sign-off record was committed after that commit, at aeea5c6, so at
bb4824c runs/signoff.csv still held release 1.1's rows.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - checks that failed
   * - ``cgt_lane_125``, ``cgt_lane``
     - SIGNOFF FAIL, 29 passed
     - ``record``: "excepted_endpoints: 518, recorded as 514" against release 1.1's row
   * - ``altair_cgt_125``, ``altair_cgt``
     - SIGNOFF FAIL, 29 passed
     - ``record`` (609 against 607 excepted endpoints), and ``levels``, which reads the lane's failed run

Every other check passed, and every own check at both grades: utilization, clocks, flat timing, the
crossing reports, the reset simulation, the scan shift (599, 598 and 757 flops), the wrap benches,
the lane's directed runs, the mutant proofs and the antenna check's bad-input case. All 16 figures
of each configuration in the release 2.0 record (runs/signoff.csv at aeea5c6) equal the rebuild's to
the digits recorded, setup +0.249 / +0.944 ns in the lane and +0.456 / +1.151 ns at the top among
them. The README therefore gives aeea5c6 for the rebuild, which adds only the record to bb4824c and
builds the same layouts; the ``record`` check alone cannot run without the rest, and a second full
run at aeea5c6 was not made. This rebuild is the release 2.0 side of the comparison in
runs/spares_2_1.rst.
