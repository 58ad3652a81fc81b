=========================
Rebuilding older releases
=========================

Main carries the latest release, so each earlier release is rebuilt from its own commit, in a
checkout of its own with its own ``build/`` folder. A fresh clone serves as well as a worktree
(``git clone REPOSITORY altair_1_1``, then ``git checkout 553a823`` in it).

.. list-table::
   :header-rows: 1

   * - release
     - design commit
     - rebuild at
     - what it is
   * - 1.0
     - 3f7b424
     - 3f7b424
     - lane and top at 115 MHz
   * - 1.1
     - 553a823
     - 553a823
     - 1.0 with the counter clear as an ECO on the routed top
   * - 2.0
     - bb4824c
     - aeea5c6
     - RTL revision 2, laid out at 125 MHz and signed off at both grades
   * - 2.1
     - d0279ab
     - 741aaf8
     - 2.0 with spare cells in both levels (base A0)
   * - 2.2
     - 607d162
     - 2c408e8
     - fix A1 in metal alone on the 2.1 top
   * - 3.0
     - 8ff077e
     - a8bb5a8
     - B0, power recovery on a new mask set
   * - 3.1
     - 0c42876
     - 40d281b
     - 3.0's B0 byte for byte, and the derivative Altair-CGT Compact
   * - 3.2
     - 2f26802
     - bddbdb0
     - repairs of the frame timer, version control and the output read side; B0 signed off
   * - 3.3
     - ce33e69
     - 779774b
     - repairs of the lanes' write addressing; not signed off (own clock check's insertion window)

Each rebuild is the same three commands, here for release 2.1:

.. code-block:: sh

   git worktree add ../altair_2_1 741aaf8
   cd ../altair_2_1
   make signoff THREADS=8

Where the rebuild commit differs from the design commit, the later commit adds only the sign-off
record, run records or hand-off checks, and changes no design, constraint or layout script. Releases
1.0 and 1.1 have the 115 MHz constraints only and need no ``GRADE``.

Release 1.1
===========

At 553a823 ``make signoff`` builds the lane and release 1.0's top, which come out the same as
release 1.0's, and signs both off. It then builds the counter clear ECO on that top (``make
eco-top``, into ``build/altair_cgt_eco/``) and signs it off with ``signoff/altair_cgt_eco.toml`` of
that commit. The release runs of release 1.1 were made on those layouts at af0cc3e, which adds only a
bad-input case of the crossing report on the ECO top (``make crossing-report-case
CHECK_TOP=altair_cgt_eco``), and are recorded in runs/release_1_1.rst.

Release 2.2
===========

At 2c408e8 ``make signoff`` builds release 2.1's lane and top (A0), makes fix A1 on the routed top
(``make route-a1``) and signs off six configurations, the two A1 tops among them; ``make
handoff-a1`` writes A1's views and compares its LEF and pin order with A0's. The release build and
its runs are recorded in runs/release_2_2.rst and runs/fix_a1.rst.

What fails in a rebuild
=======================

The sign-off's ``lock`` check compares a checkout with the limits and bench locked today, so it fails
in every older checkout whose limits or bench differ from today's: at 3f7b424 and 553a823 (no 125
MHz limits, no release 1.1 bench), in every release before 3.0 (no power goals, no A1 bench), and at
release 3.0's commits, which lack Compact's four limits files.
With it fails ``levels`` at the top, which reads a lane run that did not pass. A rebuild at a design
commit whose record was committed later also fails ``record``: at 553a823 the ECO top's row was
recorded at 230b844, and at bb4824c the record was committed at aeea5c6.

The rebuilds of releases 1.1 (at 553a823) and 2.0 (at bb4824c) were run once each, in fresh clones,
and are recorded in runs/rebuilds.rst: every other check passed, and every figure in the release
records came out the same. Release 2.1's lane and top were rebuilt inside the release 2.2 build, byte
for byte (runs/fix_a1.rst). The rebuilds of release 1.0 on its own and of release 2.2 from 2c408e8
were not run.
