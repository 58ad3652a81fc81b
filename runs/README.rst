====
Runs
====

One row for each run that decided something. Figures are setup slack at the slow corner with 5% OCV
and 0.25 ns uncertainty from the committed constraints, hold slack at the fast corner, global-route
overflow, router DRC markers and utilization (standard cells and macros over the core, the top
without the lanes). A dash means the stage did not produce the figure. Each run has a record beside
this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS slow (ns)
     - TNS (ns)
     - hold WNS fast (ns)
     - overflow
     - DRC
     - utilization
     - cell area (um2)
   * - trial_place
     - 7e70bc8
     - cgt_lane
     - placement
     - +1.049
     - 0
     - -
     - -
     - -
     - 47.0%
     - 152,829
   * - trial_place
     - 7e70bc8
     - altair_cgt
     - placement
     - +1.175
     - 0
     - -
     - -
     - -
     - 48.3%
     - 151,345
   * - altair_cgt_place_1 (before)
     - 7e70bc8
     - altair_cgt
     - placement, quick global route
     - +1.175
     - 0
     - -
     - 15,851 tracks, 3.9% of the die
     - -
     - 48.3%
     - 151,345
   * - altair_cgt_place_1
     - ad0762d
     - altair_cgt
     - placement, quick global route
     - +0.162
     - 0
     - -
     - 830 tracks, 0.4% of the die
     - -
     - 48.1%
     - 147,451
   * - altair_cgt_place_1
     - ad0762d
     - cgt_lane
     - placement, quick global route
     - +1.130
     - 0
     - -
     - 523 tracks, 0.0% of the die
     - -
     - 46.9%
     - 151,372
   * - cgt_lane_route_1
     - 92a09cb, stage scripts before ff3d0ed
     - cgt_lane
     - routed, extracted
     - +0.157
     - 0
     - +0.108
     - 991 tracks, 12 edges full
     - 0
     - 47.4%
     - 159,292
   * - cgt_lane_route_2
     - 92a09cb, with the extraction rules
     - cgt_lane
     - routed, sign-off slack and electrical
     - +1.063
     - 0
     - -0.796 (shift, sign-off)
     - 1,254 tracks, 19 edges full
     - 0
     - 47.5%
     - 160,723
   * - cgt_lane_finish_1
     - 57087fd
     - cgt_lane
     - GDS, whole sign-off PASS
     - +0.018 (sign-off)
     - 0
     - +0.011 (shift, sign-off)
     - 1,412 tracks, none full
     - 0
     - 48.5%
     - 175,335
   * - altair_cgt_route_1
     - 47a7f5e
     - altair_cgt
     - finish, GDS merged
     - -0.533
     - -2.265
     - -0.013
     - 1,365 tracks, 0.6% of the die (global route)
     - 0
     - 50.7%
     - 188,857
   * - cgt_lane_signoff_2
     - 35316d3
     - cgt_lane
     - sign-off, SIGNOFF PASS
     - +1.024
     - 0
     - +0.044
     - 570 tracks, none full
     - 0
     - 53.0%
     - 158,257
   * - altair_cgt_route_2 (no eco)
     - 214c105
     - altair_cgt
     - finish, GDS merged
     - +1.176
     - 0
     - +0.068
     - 393 tracks, 0.1% of the die (global route)
     - 0
     - 50.5%
     - 187,420
   * - altair_cgt_signoff_1
     - 35316d3
     - altair_cgt
     - sign-off, SIGNOFF FAIL (gatesim, antenna, electrical, sdc)
     - +1.173 (sign-off)
     - 0
     - +0.032 (sign-off)
     - 393 tracks, 0.1% of the die (global route)
     - 0
     - 50.5%
     - 187,553
   * - altair_cgt_route_2
     - 5bb1c8b
     - altair_cgt
     - eco stage, finish, GDS; sign-off antenna and electrical PASS
     - +1.176
     - 0
     - +0.062
     - 393 tracks, 0.1% of the die (global route)
     - 0
     - 50.6%
     - 188,993
   * - altair_cgt_signoff_2
     - 8edda6b
     - altair_cgt
     - sign-off, SIGNOFF PASS
     - +1.173
     - 0
     - +0.026
     - 393 tracks, 0.1%
     - 0
     - 50.6%
     - 188,993
   * - signoff_clean_3
     - 8fcd60e
     - cgt_lane
     - clean rebuild, SIGNOFF PASS
     - +1.066
     - 0
     - +0.028
     - 639 tracks, none full
     - 0
     - 53.5%
     - 164,885
   * - signoff_clean_3
     - 8fcd60e
     - altair_cgt
     - clean rebuild, SIGNOFF PASS
     - +1.162
     - 0
     - +0.051
     - 313 tracks, none full
     - 0
     - 50.4%
     - 186,999
   * - closure_1, first rebuild
     - 364cb7f
     - altair_cgt
     - clean rebuild, sign-off FAIL (crossings: clk_d2 and clk_d4 taken as unrelated)
     - +0.863
     - 0
     - +0.028
     - -
     - 0
     - 50.4%
     - 186,910
   * - closure_1, second rebuild
     - 587c316
     - altair_cgt
     - clean rebuild, sign-off open on record only; own clock check FAIL (scan_clk to 5.369 ns)
     - +1.109
     - 0
     - +0.049
     - -
     - 0
     - 50.6%
     - 190,170
   * - closure_1, third rebuild
     - b11de44
     - cgt_lane
     - clean rebuild, sign-off open on record only
     - +1.037
     - 0
     - +0.047
     - 765 tracks, none full
     - 0
     - 53.5%
     - 165,060
   * - closure_1, third rebuild
     - b11de44
     - altair_cgt
     - clean rebuild, sign-off open on record and levels only, own checks passed (the scan shift on
       the placed netlist, which had been written over the final one)
     - +1.108
     - 0
     - +0.047
     - 199 tracks, none full
     - 0
     - 50.6%
     - 190,190
   * - closure_1, fourth rebuild
     - 3f7b424
     - cgt_lane
     - clean rebuild, sign-off PASS after ``--record``, release run
     - +1.037
     - 0
     - +0.047
     - 765 tracks, none full
     - 0
     - 53.5%
     - 165,060
   * - closure_1, fourth rebuild
     - 3f7b424
     - altair_cgt
     - clean rebuild, sign-off PASS after ``--record``, own checks passed, release run
     - +1.108
     - 0
     - +0.047
     - 199 tracks, none full
     - 0
     - 50.6%
     - 190,190
   * - eco_1_1, release 1.0 rebuilt
     - 553a823
     - altair_cgt
     - clean rebuild with the ECO's commits, sign-off PASS, own checks passed, DEF and netlist equal
       to 3f7b424's
     - +1.108
     - 0
     - +0.047
     - 199 tracks, none full
     - 0
     - 50.6%
     - 190,193
   * - eco_1_1
     - 553a823
     - altair_cgt_eco
     - ECO on the routed release top, sign-off passed but ``record`` (first run), own checks passed
     - +1.053
     - 0
     - +0.047
     - -
     - 0
     - 50.7%
     - 191,234
   * - grade_125, trial
     - 5469718
     - cgt_lane
     - release 1.1's routed lane timed by the sign-off at 125 MHz (``--only timing``)
     - +0.342
     - 0
     - +0.047
     - -
     - -
     - 53.5%
     - 165,061
   * - grade_125, trial
     - 5469718
     - altair_cgt
     - release 1.1's routed ECO top timed by the sign-off at 125 MHz (``--only timing``)
     - +0.358
     - 0
     - +0.047
     - -
     - -
     - 50.7%
     - 191,234
   * - grade_125, first build
     - 4ed3f12
     - cgt_lane
     - routed at 125 MHz, sign-off timing only; the flow read +0.132 ns
     - +0.257
     - 0
     - +0.071
     - -
     - 0
     - 53.5%
     - 164,334
   * - grade_125, first build
     - 4ed3f12
     - altair_cgt
     - routed at 125 MHz, sign-off timing only
     - +0.382
     - 0
     - +0.076
     - -
     - 0
     - -
     - -
   * - grade_125, clean rebuild
     - 4ed3f12
     - altair_cgt
     - make signoff: lanes and 115 MHz top passed but record; 125 MHz top failed antenna (``u_lane1/probe_subchannel[5]``, Metal3 ratio 597 against 200)
     - +0.382
     - 0
     - +0.076
     - -
     - 0
     - -
     - 187,950
   * - grade_125, setup margin
     - 15aeea9
     - cgt_lane
     - routed, repairs keep 0.15 ns of setup, sign-off timing only
     - +0.283
     - 0
     - +0.074
     - -
     - 0
     - 53.5%
     - 164,120
   * - grade_125, setup margin
     - 15aeea9
     - altair_cgt
     - routed, sign-off timing only (antenna passed)
     - +0.457
     - 0
     - +0.076
     - -
     - 0
     - -
     - -
   * - flow_correlation_2_0
     - d351814
     - cgt_lane
     - routed; finish stage on the sign-off's extraction equals the sign-off at every mode and corner
     - +0.257
     - 0
     - +0.070
     - -
     - 0
     - -
     - -
   * - flow_correlation_2_0
     - d351814
     - altair_cgt
     - routed on the new lane models; flow equals sign-off
     - +0.348
     - 0
     - +0.067
     - -
     - 0
     - -
     - -
   * - grade_125, release build
     - bb4824c
     - cgt_lane
     - clean make signoff with --record: cgt_lane_125 and cgt_lane SIGNOFF PASS, own checks passed at both grades; release runs
     - +0.249 (115 MHz: +0.944)
     - 0
     - +0.066
     - 105 tracks, 0.0% of the die above capacity
     - 0
     - 53.5%
     - 165,145
   * - grade_125, release build
     - bb4824c
     - altair_cgt
     - clean make signoff with --record: altair_cgt_125 and altair_cgt SIGNOFF PASS, own checks passed at both grades; release runs
     - +0.456 (115 MHz: +1.151)
     - 0
     - +0.064
     - 158 tracks, 0.0% of the die above capacity
     - 0
     - 50.5%
     - 187,286
   * - spares_2_1, first full build
     - uncommitted, before fcb5766
     - cgt_lane, altair_cgt
     - routed; own checks failed: utilization 51.13%, spare reach 250.1 um, spare cells by the clock multiplexers, scan_en fanout counted with diodes
     - +0.457 (lane)
     - 0
     - +0.059 (lane)
     - -
     - 0
     - top 51.1%
     - 197,813 (top)
   * - spares_2_1, second build
     - uncommitted, before 3c2724f
     - cgt_lane
     - sign-off failed: removal at fast -0.008 ns on rst_d4_n; flat clock check: clk_d4 insertion 5.377 ns, lane skew 0.313 ns
     - +0.280
     - 0
     - -0.008 (removal)
     - -
     - 0
     - 53.8%
     - 168,616
   * - release_2_1, release build
     - d0279ab
     - cgt_lane
     - clean make signoff with --record: cgt_lane_125 and cgt_lane SIGNOFF PASS, own checks and spare rules passed at both grades; release runs
     - +0.280 (115 MHz: +0.975)
     - 0
     - +0.071
     - 322 tracks, all edges with free tracks
     - 0
     - 53.8%
     - 168,616
   * - release_2_1, release build
     - d0279ab
     - altair_cgt
     - clean make signoff with --record: altair_cgt_125 and altair_cgt SIGNOFF PASS, own checks and spare rules passed at both grades; release runs
     - +0.372 (115 MHz: +1.067)
     - 0
     - +0.110
     - 69 tracks, all edges with free tracks
     - 0
     - 50.7%
     - 190,233
   * - fix_a1, development rounds
     - uncommitted, before 79ef4a7
     - altair_cgt_a1
     - fix stage: the router stopped with no access point at three changed pins (DRT-0073); OpenROAD's router then left 6 markers, and with held wiring lacking its DEF patches the finish stage found 3 markers on the spliced layout
     - +0.178
     - 0
     - +0.110
     - -
     - 3
     - 50.7%
     - 190,233
   * - fix_a1, release build
     - 607d162
     - cgt_lane, altair_cgt, altair_cgt_a1
     - clean make signoff with --record: six configurations SIGNOFF PASS, own checks passed on A0 and A1 at both grades; fix stage clean in round 3 with 6 neighbours released, 39 nets rerouted; mask list seven layers; release runs at 86298a3
     - +0.178 (A1; 115 MHz: +0.873)
     - 0
     - +0.110
     - -
     - 0
     - 50.7%
     - 190,233
   * - rebuilds, release 1.1
     - 553a823
     - cgt_lane, altair_cgt, altair_cgt_eco
     - make signoff in a fresh clone: only lock, levels and record failed; own checks passed; every recorded figure equal
     - +1.037 / +1.108 / +1.053
     - 0
     - +0.047
     - -
     - 0
     - 53.5% / 50.6%
     - 165,061 / 190,193 / 191,234
   * - rebuilds, release 2.0
     - bb4824c
     - cgt_lane, altair_cgt
     - make signoff in a fresh clone: only record and levels failed (record committed at aeea5c6); own checks passed; every recorded figure equal
     - +0.249 / +0.456
     - 0
     - +0.066 / +0.064
     - 105 / 158 tracks
     - 0
     - 53.5% / 50.5%
     - 165,145 / 187,286
   * - power split, release 2.1
     - 2c408e8
     - cgt_lane, altair_cgt
     - make route-lane route-top in a fresh worktree, the four sign-off runs: all SIGNOFF PASS, figures equal to 2.1's record; power check alone 33.808 / 48.991 mW (top's own)
     - +0.280 / +0.372
     - 0
     - +0.071 / +0.110
     - -
     - 0
     - 53.79% / 50.65%
     - 168,616 / 190,233
   * - first B0 lane (power_3_0)
     - a631954
     - cgt_lane
     - route and power check: 32.011 mW, tree 2.828 mW with 32 buf_16 and 85 buf_8
     - +0.408 (flow)
     - 0
     - +0.069 (flow)
     - -
     - 0
     - -
     - -
   * - lane tree trials (power_3_0)
     - a631954 + settings
     - cgt_lane
     - route and power check: no buf_16 31.608 mW; buf_2 and buf_4 31.422 mW; with buf_2 leaves 31.052 mW (kept); cell sizing for power 31.422 / 31.420 mW (dropped)
     - +0.304 / +0.263 / +0.234 (flow)
     - 0
     - +0.058 / +0.093 / +0.071 (flow)
     - -
     - 0
     - -
     - -
   * - first B0 top (power_3_0)
     - d07232e
     - altair_cgt
     - route: hold -2.368 ns at slow, divider_d4 chained into a tree register (scan stitch fixed)
     - +0.339 (flow)
     - 0
     - -2.368 (flow, slow)
     - -
     - 0
     - -
     - -
   * - first B0 build
     - a3a10ea
     - cgt_lane, altair_cgt
     - make signoff in a clean clone: SIGNOFF PASS for all four, power 30.954 / 172.908 mW; own checks: four misses (signoff/pending); --release PASS for all four at a3936a6 / 8539ba6
     - +0.279 / +0.452
     - 0
     - +0.044 / +0.087
     - -
     - 0
     - 53.69% / 50.98%
     - 167,308 / 195,531
   * - first release 3.0 build
     - 00af490
     - cgt_lane, altair_cgt
     - make signoff with --release in a clean clone: SIGNOFF PASS for all four, power 30.900 / 172.923 mW; own checks: three misses, then in signoff/pending; CI passed in 1204 s
     - +0.183 / +0.489
     - 0
     - +0.060 / +0.078
     - -
     - 0
     - 53.66% / 51.05%
     - 166,920 / 196,570
   * - trial: region rule, tree repair without buffers (power_3_0)
     - b33e4db to 108ff3d
     - cgt_lane, altair_cgt
     - route and sign-off slack, clock and power checks: top's farthest spare group 220.4 um; lane with the spare pass that was reverted
     - +0.231 / +0.303
     - 0
     - +0.038 / +0.077
     - -
     - 0
     - 53.64% / 50.82%
     - 166,673 / 192,954
   * - candidate build (power_3_0)
     - 0c0a6d5
     - cgt_lane, altair_cgt
     - make signoff with --release in a clean clone: lanes SIGNOFF PASS; tops FAIL (u_packer3.out_data[41] at 302.6 fF against 300 fF, wire length 2.4% under the record); stopped in the own checks
     - +0.183 / +0.376
     - 0
     - +0.060 / +0.085
     - -
     - 0
     - 53.66% / 50.79%
     - 166,919 / 192,437
   * - trials: revision 3, second form (power_3_0)
     - 8fe1a80 to e56693d
     - altair_cgt
     - route and sign-off checks: 51.20% with a multiplexer keep-out miss; keep-out 60 um, route padding left to ECO 51.08%; hold margin as uncertainty 50.48%
     - +0.452 / +0.484 (last)
     - 0
     - +0.062 / +0.034 (last)
     - -
     - 0
     - - / 50.48% (last)
     - -
   * - second release 3.0 build
     - e56693d
     - cgt_lane, altair_cgt
     - make signoff with --record in a clean clone: SIGNOFF PASS for all four, power 31.129 / 173.729 mW; --release PASS for both lanes (aaa6f0d), the tops' not validly run (dfc0db8: levels, LVS and record after the lane's GDS was written again); own checks: two misses (signoff/pending); CI passed in 1358 s
     - +0.396 / +0.484
     - 0
     - +0.053 / +0.034
     - -
     - 0
     - 53.81% / 50.48%
     - 168,883 / 187,596
   * - trials: ECO scan input hold, lane clk_smp pads (power_3_0)
     - 158d5a3, 8ff077e
     - altair_cgt
     - ECO and finish again on the second release build's routed top, own checks at 125 MHz: pad beside the tree buffer, in-lane skew 0.343 ns and latest clk_smp register 5.375 ns (fail); pad beside the pin, every own check passed
     - +0.484
     - 0
     - +0.041
     - -
     - 0
     - - / 50.49%
     - -
   * - release 3.0 build
     - 8ff077e
     - cgt_lane, altair_cgt
     - make signoff with --record in a clean clone: SIGNOFF PASS for all four, power 31.129 / 173.77 mW at 125 MHz; every own check passed at both grades; --release PASS for all four (513fb2e)
     - +0.396 / +0.484
     - 0
     - +0.053 / +0.041
     - -
     - 0
     - 53.81% / 50.49%
     - 168,883 / 187,747
   * - first Compact build (compact_3_1)
     - 2d9bbea's outline, B0's column gaps
     - cgt_lane (Compact)
     - routed; lane sign-off at 125 MHz passed all but the record (30.519 mW); top at +0.481 / +0.063 ns, 49.7%
     - +0.196
     - 0
     - +0.082
     - 2,208 tracks, 1.5% of the lane above 100%
     - 0
     - 53.0%
     - 169,055
   * - trial: NCO channel 120 um (compact_3_1)
     - 2d9bbea
     - cgt_lane (Compact)
     - routed
     - +0.269
     - 0
     - +0.067
     - 795 tracks, 0.1% above 100%
     - 0
     - 53.0%
     - 169,381
   * - trial: last setup repair at 0.40 ns (compact_3_1)
     - 2a6dac0
     - cgt_lane, altair_cgt (Compact)
     - routed; own checks: scan_clk insertion 4.835 ns at slow (64 registers) and flat hold of sync -0.000 ns
     - +0.354 / +0.498
     - 0
     - +0.067 / +0.062
     - 795 tracks, 0.1% above 100%
     - 0
     - 53.0% / 49.8%
     - 169,420 / 187,937
   * - trials: top clock balancing, three forms (compact_3_1)
     - not committed
     - altair_cgt (Compact)
     - routed; flat clock check failed in each (clk_d4 at 4.838 and 4.844 ns, scan_clk to 5.358 ns; the third not checked), balancing unconverged; B0's kept
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
   * - Compact records (compact_3_1)
     - 0c42876
     - cgt_lane, altair_cgt (Compact)
     - sign-off with --record on the build of 65bccc5's flow: SIGNOFF PASS for all four, 30.703 / 171.69 mW at 125 MHz; own checks passed but scan_clk insertion (pending)
     - +0.354 / +0.498
     - 0
     - +0.067 / +0.068
     - -
     - 0
     - 53.03% / 49.81%
     - 169,420 / 187,937
   * - release 3.1 build (compact_3_1)
     - 0c42876
     - both products
     - make signoff with --release in a clean clone, both products side by side, 2,725 s: SIGNOFF PASS for all eight; B0's DEFs byte for byte release 3.0's; own checks: B0 all passed, Compact all but scan_clk insertion (pending)
     - B0 +0.396 / +0.484, Compact +0.354 / +0.498
     - 0
     - B0 +0.053 / +0.041, Compact +0.067 / +0.068
     - -
     - 0
     - B0 53.81% / 50.49%, Compact 53.03% / 49.81%
     - B0 168,883 / 187,747, Compact 169,420 / 187,937
   * - first lane with the beat budgeted against clk_smp (repairs_3_2)
     - 9c3f237
     - cgt_lane
     - placement stopped in the spare stage: 7 registers with no group in reach, two input buffer read registers 75 um into the channel
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - read data registers beside their pins (repairs_3_2)
     - 9c3f237
     - cgt_lane
     - routed
     - +0.410
     - 0
     - +0.057
     - -
     - 0
     - 53.8%
     - 168,144
   * - first tops of the repairs (repairs_3_2)
     - 9c3f237, e144e1a, 6de7f39
     - altair_cgt (B0, then both)
     - routed: B0 +0.147 (read data register behind an enable), +0.171 (commit comparison), +0.265, at 51.6%, 51.1%, 51.1%; Compact +0.292 and +0.031 (stall into probe_strobe)
     - see stage
     - 0
     - B0 +0.003, +0.042
     - -
     - 0
     - B0 51.6% to 51.1%, Compact 50.5%
     - B0 205,270 to 196,728
   * - coupling repairs trial on release 3.1's RTL (repairs_3_2)
     - not committed
     - cgt_lane, altair_cgt (B0 and Compact)
     - routed; lane on: clean; top on: one antenna violation at a lane's clk_d4 pin, 252 tracks over capacity around the output buffers; lane on and top off kept
     - lane on +0.383, top on +0.377 / off +0.449
     - 0
     - lane on +0.045, top +0.091 / +0.043
     - lane 704 tracks (on) against 337
     - 0
     - 53.76% / 50.91% (on), 50.44% (off)
     - -
   * - release build with --record and --release (repairs_3_2)
     - 18ef631
     - both products
     - layouts routed, sign-off refused both flags together (SIGNOFF ERROR); own checks: divider fanout (67 data pins behind the divider registers) at both products, B0's clk_smp insertion to 5.373 ns and scan_clk from 4.825 ns
     - B0 +0.355, Compact +0.233 (tops)
     - 0
     - B0 +0.023, Compact +0.037 (tops)
     - -
     - 0
     - B0 51.0%, Compact 50.5% (tops)
     - B0 195,463, Compact 198,187 (tops)
   * - timer's own stall (repairs_3_2)
     - 909d992
     - altair_cgt (both)
     - routed; flat clock check: B0 passed, Compact all but scan_clk insertion (8 registers at 4.839 ns)
     - B0 +0.444, Compact +0.472
     - 0
     - B0 +0.056, Compact +0.073
     - -
     - 0
     - B0 50.9%, Compact 50.5%
     - -
   * - long clock leaves upsized in the top's ECO (repairs_3_2)
     - 9ccf854
     - both products
     - recorded: all eight SIGNOFF PASS; own clock check failed both (B0 clk_d4 from 4.844 ns, Compact clk_smp to 5.356 ns and scan_clk from 4.801 ns); taken back
     - B0 +0.367, Compact +0.429 (tops)
     - 0
     - B0 +0.046, Compact +0.078 (tops)
     - -
     - 0
     - B0 50.9%, Compact 50.5% (tops)
     - B0 193,569 (top)
   * - release 3.2 build (repairs_3_2)
     - 2f26802, record bddbdb0
     - both products
     - routed, recorded, then make signoff with --release on the same layouts: B0 SIGNOFF PASS at all four configurations, every own check passed; Compact lanes PASS, tops FAIL on clock slew at typical (151.63 ps), own checks all but scan_clk insertion (both pending)
     - B0 +0.340 / +0.444, Compact +0.359 / +0.472
     - 0
     - B0 +0.051 / +0.056, Compact +0.006 / +0.073
     - -
     - 0
     - B0 53.82% / 50.85%, Compact 53.02% / 50.50%
     - B0 168,975 / 193,473, Compact 169,371 / 198,905
   * - forwarded clocks' buffers in the clocking strip, on release 3.2's lanes (repairs_3_3)
     - ad20601 (trial tree)
     - altair_cgt (Compact)
     - routed; sign-off clocks: worst slew 117.36 ps at typical (151.63 ps before); flat clk_smp 4.839 to 5.357 ns, so the trial was not kept as a layout
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
   * - first lanes of the carried read address (repairs_3_3)
     - 37806f8
     - cgt_lane, altair_cgt (B0)
     - routed; flat clock check: in-lane skew 0.376 ns, clk_smp to 5.357 ns, scan_clk from 4.791 ns
     - lane +0.326
     - 0
     - lane +0.056
     - -
     - 0
     - lane 53.1% placed
     - -
   * - beat crossing balanced from the ports' loads, early leaves padded (repairs_3_3)
     - 8982ef9
     - both products
     - routed and signed off on the development build: every check but the goals (B0 lane 31.555 mW, top 175.64 mW, Compact top 173.38 mW) and the record; B0 lane utilization 54.03%
     - B0 lane +0.260 (sign-off)
     - 0
     - B0 lane +0.071 (sign-off)
     - -
     - 0
     - B0 54.03% / 50.8%
     - B0 171,891 (lane)
   * - one-bit mark through the rotator, probe capture gated, clk_d4 leaves padded (repairs_3_3)
     - 204688c, 0fc558e
     - both products
     - routed; quick sign-off: lanes 31.172 and 30.782 mW, tops with lanes 174.23 and 172.18 mW; B0 lane 53.98%; flat clocks B0 passed, Compact scan_clk from 4.805 ns
     - B0 +0.446 / +0.355, Compact +0.367 / +0.344
     - 0
     - B0 +0.066 / +0.037, Compact +0.087 / +0.040
     - -
     - 0
     - B0 53.98% / 50.8%, Compact 53.26% / 50.2%
     - B0 171,205 (lane)
   * - release 3.3 build (repairs_3_3)
     - ce33e69, record 779774b
     - both products
     - routed and recorded: all eight configurations SIGNOFF PASS with their goals met; own checks failed the clock insertion window at both tops (B0 clk_smp from 4.811 ns, Compact to 5.357 ns), all others passed; no hand-off, no --release run
     - B0 +0.453 / +0.399, Compact +0.425 / +0.420
     - 0
     - B0 +0.070 / +0.030, Compact +0.019 / +0.040
     - -
     - 0
     - B0 54.00% / 50.98%, Compact 53.25% / 50.11%
     - B0 171,383 (lane)
   * - first build of the first-frame mend (repairs_3_4)
     - 14a015d
     - both products
     - routed; B0 own checks: clocks passed (clk_smp 4.963 to 5.255 ns), flat timing -0.001 ns (hold, scan_in[6] into lane 3's chain at fast); the top's root ECO ran all five rounds of changes in both products
     - -
     - 0
     - -
     - -
     - 0
     - B0 53.92% / 50.82%
     - B0 170,369 (lane)
   * - root ECO stops inside the window, lanes' scan inputs with the flat hold allowance (repairs_3_4)
     - 44c0ca2
     - both products
     - routed on the development build; own checks at 125 MHz all passed in both products (B0 clk_smp 4.964 to 5.256 ns, Compact 4.965 to 5.286 ns); DEFs byte for byte those of the release build
     - B0 +0.384 / +0.435, Compact +0.438 / +0.437
     - 0
     - B0 +0.066 / +0.016, Compact +0.059 / +0.111
     - -
     - 0
     - B0 53.92% / 50.81%, Compact 53.16% / 50.23%
     - B0 170,369 (lane)
   * - release 3.4 build (repairs_3_4)
     - 44c0ca2, record ac59326
     - both products
     - routed, recorded and signed off: all eight configurations SIGNOFF PASS with their goals met, every own check passed at both grades; hand-off views of both products written and checked; --release: all eight SIGNOFF PASS, own checks passed again
     - B0 +0.384 / +0.435, Compact +0.438 / +0.437
     - 0
     - B0 +0.066 / +0.016, Compact +0.059 / +0.111
     - -
     - 0
     - B0 53.92% / 50.81%, Compact 53.16% / 50.23%
     - B0 170,369 (lane)
