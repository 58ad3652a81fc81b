===========
Release 2.2
===========

Release 2.2 is A1, the metal-only fix of the top on the release 2.1 base (runs/fix_a1.rst). Its
layouts were built from a fresh clone of 607d162 with an empty build folder by ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record``, which rebuilt the lane and the base top (A0) with the 125 MHz
constraints, made A1 on the routed A0 top, signed off the six configurations and recorded them in
runs/signoff.csv (committed at 86298a3), then ran the own checks at both grades on A0 and on A1. The
sign-off command then ran with ``--release`` on the same layouts at 86298a3, which adds only the
record, one configuration at a time. ``make handoff-a1``, ``make handoff-a1-case``, ``make
mask-list-a1``, ``make mask-list-a1-case``, ``make a1-record``, ``make picture-a1`` and ``make
spare-table-a1`` ran on the same layouts afterwards, with the later commits' scripts, which change no
layout.

.. list-table::
   :header-rows: 1

   * - configuration
     - ``make signoff`` with ``--record``
     - ``signoff run --release``
   * - ``cgt_lane_125``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks (release_2_2_cgt_lane_125.txt)
   * - ``cgt_lane``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks (release_2_2_cgt_lane.txt)
   * - ``altair_cgt_125`` (A0)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks (release_2_2_altair_cgt_125.txt)
   * - ``altair_cgt`` (A0)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks (release_2_2_altair_cgt.txt)
   * - ``altair_cgt_a1_125`` (A1)
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 32 checks (release_2_2_altair_cgt_a1_125.txt)
   * - ``altair_cgt_a1`` (A1)
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 32 checks (release_2_2_altair_cgt_a1.txt)

The lane's and A0's final DEFs are byte for byte those of release 2.1's rebuild, and their release
runs gave every figure of release 2.1's release runs (the bench's simulation time aside). The A1
configurations add the frozen check (13 items) and the goals of the change (cells added, removed,
moved and resized 0, 39 nets rerouted against at most 39).

In the same ``make signoff`` every own check passed at both grades on A0 and on A1: utilization,
clocks, flat timing, the crossing report, the reset simulation on the RTL and the synthesized
netlists, the scan shift through all ten chains, the wrap benches, the lane's directed runs, the
mutant proofs, the antenna check's bad-input case, the floorplan check with the spare rules on the
routed lane and A0, and with the rules of used spares on A1, the clear cases against A0 and A1 and
the proofs of A1's survivors. The mask list (seven layers, Metal1 to Metal4 and Via1 to Via3) and
its bad-input case were run afterwards, since 607d162 did not yet hold them.

The hand-off of A1: ``make handoff-a1`` read the A1 views and the stand-alone constraints of each
grade, mode and corner as a chip would and met every sign-off slack of the A1 runs exactly, ran the
chip example at both grades, and found the LEF and the pin order equal to the base's pin by pin.
``make handoff-a1-case`` saw that comparison fail on a pin moved to Metal3.

CI: ``.ci/run`` in a clean clone passed in 1,352 s at 4409282 and in 1,338 s at abc5b0d.

Not run for this release: the base's hand-off (its views are release 2.1's, from the same layouts),
the trial of timing models written with the 115 MHz constraints, and a second clean build from an empty folder. The A1 stage ran three times on the same base (twice
in a development build, once in the release build) and gave the same gate map and the same
spliced and final DEFs byte for byte each time.
