================================
Lane, routed layout and sign-off
================================

The lane was built from synthesis to GDS with ``make route-lane`` in a clean export of commit
57087fd, in 27 seconds on 4 threads, and signed off there with
``signoff run signoff/cgt_lane.toml --record -j 4`` in 8 minutes. The verdict was
``SIGNOFF PASS cgt_lane: 28 passed``; frozen, rebuilt, levels, goals, faults and record had nothing
to judge (the excerpt is in ``cgt_lane_signoff_1.txt``, and ``signoff.csv`` holds the figures that
the run recorded). The layout's hashes did not change during the run.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - setup WNS, slow (func)
     - +0.018 ns, TNS 0
     - sign-off; +0.609 ns away from the outputs
   * - hold WNS, fast
     - +0.011 ns (shift), +0.082 ns (func)
     - sign-off
   * - router DRC markers, KLayout DRC, antenna
     - 0, 0 of 862 rules, 0
     - sign-off
   * - LVS
     - 67,969 instances, 11,949 nets, 361 ports compared, no fault
     - sign-off
   * - global route overflow
     - 1,412 tracks over the adjusted capacity on 677 gcell edges, all with free tracks
     - route stage
   * - utilization
     - 48.5% (target 53%), 175,335 um2 of cells
     - sign-off
   * - static IR drop
     - 0.10% VDD, 0.05% VSS (limit 1.5%), fed over the TopMetal1 pins
     - sign-off
   * - power, workload
     - 31.3 mW, 21.1 mW of it in the SRAMs
     - sign-off

The clock trees are buffer trees of at most eight sinks a driver under a 0.15 ns skew bound. The
clk_d4 tree reaches 163 registers against clk_smp's 1,034, so it came out 0.33 ns earlier, and two
to three sg13g2_buf_4 at its root bring it level (three in this run). The mean arrival at the
registers, as the sign-off measures it, is the lane's own insertion delay, which the top pads to
5.1 ns.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion slow
     - insertion fast
     - spread slow (extracted)
     - port registers from the mean, slow
   * - clk_smp
     - 1.169 ns
     - 0.527 ns
     - 0.222 ns
     - 0.080 ns
   * - clk_d4
     - 1.144 ns
     - 0.475 ns
     - 0.066 ns
     - 0.040 ns

Between the clk_d4 and clk_smp registers that exchange data (123 pairs, the serializer's capture
of the input register among them) the worst skew is 0.070 ns at the slow corner and 0.107 ns at the
fast one, within the 0.3 ns that the lane may use.

The margins are thin where the output window of the second route record binds: the worst setup
and the worst hold are both output ports (``probe_phase``, ``slot_*``), each padded for 1.0 ns of
hold in ``shift`` and held to 3.225 ns in ``func``. The next smallest is 0.082 ns of func hold at
the fast corner. Metal density
was not checked by the DRC run, and no metal fill was drawn. Utilization is 4.5 points under the
target, because the outline was sized from the first area estimate; it is to be derived again from
this routed area.

.. image:: cgt_lane_routed.png
   :width: 60%

The picture was drawn from ``final.def`` by ``scripts/layout_picture.tcl`` and reduced to 24
colours with ImageMagick.
