===============================================
Clean rebuild and sign-off of both levels
===============================================

Both levels were rebuilt from an empty build folder in a fresh clone at 8fcd60e and signed off with
``signoff run --record``, lane first, then the project's own checks as ``make signoff`` runs them.
The ``--record`` runs renewed runs/signoff.csv, because the route stage's changes at 26f8014 moved
the lane's cell area by 4% against the figures recorded before.

Three faults were found and fixed on the way to this run, each in its own commit:

- The scan chains' last flops were chosen by a test that read names only, so lane chain 1 still
  ended on an input register without reset and ``scan_out[1,3,5,7]`` were unknown for 0.16 us after
  reset in the four-state simulation of the final netlists (aca1bd5).
- In the rebuilt lane a frequency-table data pin read 0.638 ns of slew against its 0.595 ns limit.
  Its buffer came from the timing repair, after the design repair had run; the design repair now runs
  again, and the lane's nets are held to 0.45 ns (26f8014).
- The eco stage stopped on a dont_touch padding buffer that it meant to remove (8fcd60e).

After the build the clock check's divider-fanout item failed on the lanes' antenna diodes on their
clk_d4 inputs, which it counted as data loads; the check was corrected and run again on the same
layouts (own_checks_3.txt).

.. list-table::
   :header-rows: 1

   * - figure
     - cgt_lane
     - altair_cgt
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
   * - setup slack, slow
     - +1.066 ns
     - +1.162 ns
   * - hold slack, fast
     - +0.028 ns
     - +0.051 ns
   * - utilization (own check)
     - 53.51%
     - 50.44%
   * - cell area
     - 164,885 um2
     - 186,999 um2
   * - global-route overflow
     - 639 tracks, no edge short
     - 313 tracks, no edge short
   * - router markers, DRC
     - 0, 0
     - 0, 0
   * - IR drop
     - 0.058%
     - 0.152%
   * - power, workload
     - 31.0 mW
     - 169.1 mW (all levels)

Own checks on the same layouts (own_checks_3.txt): insertion delay at slow 4.93 to 5.13 ns
(clk_smp), 5.00 to 5.21 ns (clk_d2), 4.90 to 5.10 ns (clk_d4) and 4.97 to 5.27 ns (scan_clk); skew
at most 0.21 ns within a domain and 0.20 ns between domains; every clock pair of the flat timing met
at both corners, the lanes' serializer capture at +0.087 ns of hold at fast (worst lane); the four-state reset
simulation on the RTL and the netlists; the scan shift through all ten chains. The crossing report
is crossing_report.rst.

.. image:: altair_cgt_routed_clean.png
   :width: 100%
