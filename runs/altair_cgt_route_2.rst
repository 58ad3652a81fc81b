=====================================================
Top route 2: frozen outline, eco stage and sign-off 1
=====================================================

The top was built in the main build with ``make route-top`` on the frozen outline (lanes 983.52 x
1375.92 um), over the lane's routed abstract of the same outline, which make did not rebuild. The
functional scan_out budgets were already split between the levels. The first build (commit 214c105,
flow as at 26fc328) was signed off whole at 35316d3 with a first eco stage, and the failing groups
were fixed by the eco stage and rerun with ``--only``. The clock figures come from
``make own-checks`` (flat, each lane's netlist and parasitics under the top), timing from the
stages' own sessions on extracted wires and from the sign-off.

Routing
=======

::

  Total           959812        269351           28.06%             2 /  7 / 393
  [INFO GRT-9011] Tightest area (2030.4, 115.2) (2059.2, 144.0) um: 119% of what detailed routing can fill; 0.1% of the die is above 100%.
  finish: 0 antenna violations, 0 routing rule markers

The global route overflows by 393 tracks (1,365 in the first pass), at a channel mouth of the south
strip, and the detailed router closes it. The frozen band of about 294 um carries the top's wiring
without the first pass's hot spot over output buffer 1. 1.89 m of wire, Metal5 32% and Metal3 28%.
The functional scan_out miss of the first pass is gone with the split budget (+1.176 ns worst setup).
The GDS merge had found no layout for the lane, because the make flow passes the lane's LEF and GDS
as relative paths, which KLayout reads from the DEF's folder. ``scripts/merge_gds.py`` now makes them
absolute (commit 214c105).

.. image:: altair_cgt_route_2.png
   :width: 100%

Clock roots after routing
=========================

The tree stage padded the roots on estimates, as in the first pass. Routed and extracted, every
clock but clk_d4 fell in the window, but a clk_d4 register sat 8 ps above it and lane 0's clk_d4 port
came 0.242 ns after its clk_smp port (limit 0.2 ns):

::

  FAIL insertion clk_d4 slow: 785 registers, 5.121 to 5.358 ns, mean 5.218 ns, 1 outside 4.85 to 5.35 ns
  FAIL lane ports u_lane0 slow: clk_smp 3.965 ns, clk_d4 4.206 ns, apart 0.242 ns, limit 0.20 ns

``flow/eco.tcl`` is a new stage between route and finish (checkpoint ``6_eco.odb``), and its top
part ``flow/eco_altair_cgt.tcl`` re-pads the roots on the routed database. It extracts the wires,
takes each branch (the tree behind one clock multiplexer, in each mode) from its earliest to its
latest register, the lanes' registers by the lane's own figures behind their clock pins, and moves
the branch's centre to 5.1 ns. The shared functional padding takes the earliest move, so that the
divided roots' padding is only added to. Pads are added, taken out and the last two sized, then
only the changed cells are legalized (all others locked), their nets lose their wires, and an
incremental global route and detailed route follow. Two such rounds, then a last measurement. Each
lane's clk_d4 pad is first sized or taken out to meet its clk_smp pin. The clock tree arcs of the
lane's model came out 0.1 to 0.15 ns below the lane's registers in the flat check, so they are not
used. The stage's nominal extraction reads 0.01 to 0.05 ns below the flat check, which takes 12%
more capacitance at slow, and it adds 0.03 ns for that.

.. list-table:: flat clock check at slow (window 4.85 to 5.35 ns)
   :header-rows: 1

   * - figure
     - first pass (route 1)
     - this build, no eco
     - with the eco stage (5bb1c8b)
   * - clk_smp
     - 4.968 to 5.291
     - 5.015 to 5.273
     - 5.010 to 5.258
   * - clk_d2
     - 4.759 to 5.139, 91 below
     - 5.019 to 5.206
     - 4.999 to 5.176
   * - clk_d4
     - 5.066 to 5.401, 2 above
     - 5.121 to 5.358, 1 above
     - 4.982 to 5.255
   * - scan_clk
     - 4.822 to 5.460, 1,200 outside
     - 4.925 to 5.315
     - 4.974 to 5.254
   * - lane ports apart, worst
     - within 0.2
     - 0.242 (lane 0)
     - 0.060 (lane 1)
   * - skew within a domain, worst
     - 0.33
     - 0.257
     - 0.280 (scan_clk)

Sign-off 1
==========

``signoff run signoff/altair_cgt.toml --record`` at 35316d3 (eco stage with the clock part only),
13 minutes: SIGNOFF FAIL, 26 groups passed, failed gatesim, antenna, electrical and sdc. The excerpt
is in ``altair_cgt_signoff_1.txt``. Setup +1.173 ns, hold +0.032 ns, 168.96 mW.

- electrical: 14 pins over the slew limit at slow in both modes, the worst rebuffer9591/A at
  2.817 ns against 2.507. These are test_mode's four inverters of size 1 and the lanes' test_mode
  pins. test_mode is held by case analysis in both modes, so no repair had seen its slew. The eco
  stage now repairs with that case analysis lifted (the inverters became size 2), and the lanes'
  pins see 1.3 ns.
- antenna: net _1033_ at u_lane1/table_page (ratio 377 on Metal3) and net9294 at
  u_lane1/probe_subchannel[6] (926). Both nets had their diode, but 95 and 63 um from the pin: the
  route stage's legalization moves such diodes far, since the units over the lanes stand in
  regions and a diode of no region must keep out of them. The router's own check sees no fault,
  because it takes the lane pin's gate area as joined on Metal5 only. The eco stage gives each lane
  input whose diode lies more than 40 um off a new one on the nearest free site beyond the lane's
  halo, in the region of that site (263 diodes), and leaves the lanes' reset inputs alone (below).
- sdc: output_delay/func on scan_out[0] to [9], "[0, 0] ns against the mean clock arrival (max
  above 0)". The functional scan_out budget gives the port an output delay of 0, which the check
  does not accept. This is the constraint and limits entry of the budget split, not the layout, and
  is left to that change.
- gatesim: all 22 items (each test on the synthesized and the final netlist) stop at time 0 with
  seed 2 on u_lane3's slot_control_page_check. With random start values the top's divider can give
  clk_d4 an edge at time 0 while the lane's reset_d4_n also starts high, so the assertion's
  disable does not hold. Seeds 1, 3 and the all-ones start pass. The lane's page assertions now
  skip time 0 (commit d7eb277, lane signed off again in 752f1dd), and the final top build here
  reads that lane, but the top's gatesim was not rerun on it.

Rerun of the failing layout groups, ``--only antenna,electrical --out
build/signoff/altair_cgt_eco_3`` at 5bb1c8b: antenna PASS, electrical PASS (19 of 19). An earlier
rerun at 2d145a5 with the diodes only where a net had none left both antenna nets failing, one at
the next try, which is why the rule counts the diode's distance.

The new diodes at first also rerouted lane 0's reset input, and the flat timing's test-mode path
from rst_n to the lane's clears (max delay 8.695 ns) fell from +0.485 ns to -0.079 ns. With the reset
inputs left out it is +0.002 ns. That path runs 5 ns through weak top cells (inverters of size 2
into 0.25 pF) which the top's repairs never see, because the lane's model is written in functional
mode, where the lane's reset passes its synchronizer.

Final figures (5bb1c8b)
=======================

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup, func slow (stage session, extracted)
     - +1.176 ns
     - 0
   * - hold, func fast
     - +0.062 ns (sign-off 1: +0.032)
     - 0
   * - setup and hold, shift slow and fast
     - +3.877 / +0.131 and +6.719 / +0.062 ns
     - 0
   * - insertion, slow, flat
     - 4.974 to 5.258 ns over every clock
     - 4.85 to 5.35
   * - flat timing (make own-checks, every check passed)
     - worst hold +0.026 ns fast, test-mode reset +0.002 ns slow
     - 0
   * - router markers, antenna faults (own and sign-off)
     - 0, 0
     - 0
   * - cell area, utilization
     - 188,993 um2, 50.6%
     - 50%, within one point

Open
====

- sdc: the functional scan_out output delay of 0 ns, as above.
- gatesim at seed 2: not rerun after the lane's assertion change (d7eb277).
- The flat test-mode reset path to lane 0 has 2 ps to spare. The top's reset tree to the lanes needs
  stronger cells, or the lane a shift-mode timing view, so that the top's repairs see it.
- The eco stage's second round leaves a branch up to 0.04 ns off centre, since a pad changes in
  steps of 0.03 to 0.13 ns and new wires are only known after routing.
- Not rerun after the eco stage: the whole sign-off (only antenna and electrical were).
