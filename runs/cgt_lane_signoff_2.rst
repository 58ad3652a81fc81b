====================================
Lane sign-off on the frozen outline
====================================

The lane was rebuilt on the frozen outline (983.52 x 1375.92 um) with ``make route-lane`` at
35316d3 and signed off with ``signoff run signoff/cgt_lane.toml --record``. The verdict is SIGNOFF PASS,
with 28 checks passed and frozen, rebuilt, levels, goals, faults and record not applicable. The
excerpt is cgt_lane_signoff_2.txt, and the recorded figures are in signoff.csv. The run was
repeated at 959b984, after the lane's page assertions were changed to skip time 0 (no logic changed),
with the same verdict and figures.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (57087fd)
     - frozen outline (35316d3)
   * - setup slack, slow
     - +0.018 ns
     - +1.024 ns
   * - hold slack, fast
     - +0.011 ns
     - +0.044 ns
   * - utilization
     - 48.5%
     - 53.0%
   * - cell area
     - 175,335 um2
     - 158,257 um2
   * - clock skew
     -
     - 0.194 ns
   * - clock latency, slow
     - 1.169 ns
     - 1.191 ns
   * - IR drop
     - 0.10%
     - 0.053%
   * - power
     - 31.3 mW
     - 31.0 mW
   * - DRC, router markers
     - 0, 0
     - 0, 0

Setup slack grew by a second because the functional scan_out budget no longer squeezes the last chain
flop (3271968), and the shift-mode outputs other than scan_out no longer need hold buffers (5cf78f6).
The IR drop is the lane's own over its TopMetal1 pins with ideal supplies, so the top's share is not
in it. The bench runs through the top's testbench as ``dut.u_lane0`` to ``dut.u_lane3``.

.. image:: cgt_lane_routed_frozen.png
   :width: 50%
