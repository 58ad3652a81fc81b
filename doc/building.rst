========================
Building and the checks
========================

Everything is built by make from a checkout, with ``build/`` as the only folder written. Stages redo
when the content of their inputs changes, the thread count included (``THREADS``), so a build that
is to repeat keeps the same ``THREADS``. Synthesis, place and route, simulation and the equivalence
check run on the tools that ``tools/README.rst`` lists with the step that each runs.

The repository builds two products. ``PRODUCT=b0``, the default, is the design of record, and
``PRODUCT=compact`` builds Altair-CGT Compact from its own design descriptions into
``build/compact/``, with its own flow settings (outline and a few closure settings) and its own
sign-off configurations (``*_compact``). Every target below takes either product, for example ``make
PRODUCT=compact route-top`` or ``make PRODUCT=compact handoff``. Sign-off runs of both products
write into ``build/signoff/``.

Continuous integration
======================

The test command is ``make ci``, which ``.ci/run`` calls in a clean clone. Every part runs, and any
failure fails the whole. The three ``signoff-function`` runs (B0's two tops and Compact's top at
125 MHz) read only the RTL and write only their own folders, so they run beside each other and beside
the other parts. Those run one after another, B0's and then Compact's, in makes of their own that are
given no job server on purpose, since each part reads what the one before built. Each part's output
is printed as one block when it ends.

.. list-table::
   :header-rows: 1

   * - part
     - what it does
   * - ``signoff-function``
     - the sign-off command's lock, design, bench and coverage checks on the RTL of ``altair_cgt_125``
       and ``altair_cgt`` (the bench at each grade's period), then its mutant check on each
   * - ``synth-lane``, ``place-lane``, ``check``, ``check-case``
     - synthesis and placement of the lane with its floorplan and scan check, and that check failing
       on a damaged copy of the placed lane
   * - ``equivalence-lane``
     - the placed lane's netlist proved equal to its RTL
   * - ``early-lane``, ``synth-top``, ``early-top``
     - the sign-off's early check of all four configurations, on the placed lane and on the top's
       netlist
   * - ``reset-xcheck-rtl``, ``reset-xcheck-unreset``
     - the four-state reset simulation of the RTL, and its failure on a copy with a register left
       without reset
   * - ``scan-shift-lane``, ``scan-shift-short-chain``
     - a shift through both of the placed lane's chains, and its failure on a chain cut short
   * - ``wrap-benches``, ``wrap-benches-case``
     - the frame timer's and the parser's own benches, and their failures on two mutants
   * - ``lane-benches``, ``lane-benches-case``
     - the lane alone in directed runs: reset release, writes while busy, idle slots muted, the
       slot control memory's port B reads and port A accesses against the schedule, the frequency
       table's port A accesses, clock pulses at every gated bank of the lane, and the first valid
       frame after a fill that ends early in a running frame; each run fails on a mutant of its own
   * - ``gate-pulses``, ``gate-pulses-case``
     - clock pulses at the top's two gated banks against the schedule, beside the workload run, and
       their failures on mutants
   * - ``clear-cases``
     - the locked bench's clear run failing on the parser of revision 2 and on a collision counter
       that keeps the clear edge's count
   * - ``mutant-proofs``, ``mutant-proofs-case``
     - the proofs that three survivors of the mutant draws change no output, each failing on a
       mutant that does
   * - Compact: ``signoff-function``, ``synth-lane``, ``place-lane``, ``check``, ``equivalence-lane``,
       ``early-lane``, ``synth-top``, ``early-top``
     - the same parts on Compact's RTL and layouts: the locked bench, coverage and mutants at 125 MHz,
       the placed lane with its floorplan check and equivalence, and the early check of Compact's
       four configurations
   * - Compact: ``compact-wrapper-case``
     - the locked bench's versions run failing on a copy of Compact's slot control wrapper that
       takes the page from address bit 7

Sign-off build
==============

``make signoff`` builds both products side by side, each with ``THREADS`` threads and each output
line marked with its product. For each it rebuilds both levels to GDS with the 125 MHz constraints
and stops on any antenna violation as the sign-off judges antennas. It runs the sign-off command on
the product's four configurations, the two lanes side by side and then the two tops, since each top
reads its grade's lane run, and prints each run's log whole at the end. Beside those runs go the
project's own checks at both grades: utilization, clocks (insertion delay, skew at the registers, gated ones included, and
the SRAM read data registers), flat timing, the crossing report and the reset simulation. Last come
the scan shift through every chain of both levels, the wrap benches, the lane runs, the gate pulse
runs, the mutant proofs, the antenna check's bad-input case and the floorplan check with the spare
rules on both routed levels (``make check-final``, with its bad-input case on the parser's second
group, ``make check-final-case``). ``SIGNOFF_FLAGS`` goes to every run, and ``SIGNOFF_FLAGS_b0`` or
``SIGNOFF_FLAGS_compact`` to one product's (``--record`` renews runs/signoff.csv from the runs, and a
run that records holds a lock on that file for its whole length).

Each grade's periods and bounds are set once, in ``constraints/grades.tcl``, and every session that
reads the constraints names its grade by ``GRADE``. ``CHECK_GRADE`` and ``SIM_GRADE`` choose the
grade of an own check or a simulation (``make sim TEST=retune SIM_GRADE=115``).

Hand-off
========

``make handoff`` writes one set of views for chip integration and the constraints of each mode,
corner and grade (the integration notes list them). ``make handoff-check`` reads the hand-off
constraints as a chip would and compares them with each grade's sign-off run, ``make
handoff-cases`` shows the hand-off checks failing on damaged copies, and ``make handoff-example``
reads the notes' chip constraints against the block's model at each grade. ``make handoff-pins``
compares the LEF's pins and the pin order with release 2.1's, pin by pin, and ``make
handoff-pins-case`` shows that comparison failing on a moved pin. ``make spare-table`` writes the
integration notes' spare and chain tables.
