==============================
Altair-CGT integration notes
==============================

``altair_cgt`` is handed to the chip as one hard block. It holds four copies of the lane partition
``cgt_lane`` and the top's own logic and SRAMs, routed up to TopMetal1, with a TopMetal2 supply grid
over the whole die. Every signal pin is on the south or the north edge. The chip sees one clock input
(``clk_smp``), two forwarded clocks, SYNC, one reset and the scan ports. The ports and their
behaviour are specified in the Altair-CGT interface specification, and the rules behind them in the
Altair-CGT specification. These notes give what the chip needs to place, time, test and feed the
block at either of its two speed grades.

Release 3.4 mends the NCO in the lanes (the Altair-CGT specification, sections Start-up and NCO and
rotator). No port, pin, pin order, outline, supply strap, clock, mode or constraint changes, so
everything below about placing and feeding the block holds as written. Both levels of both products
are laid out anew, however, and the chip must take every view of release 3.4: the GDS, the LEF, both
netlists, the parasitics, the timing models, the hand-off constraints and the forwarded clocks'
tables. The clock trees were balanced again, so the clock arrivals, the forwarded clocks' latency
and the slacks have all moved.

After a reset, every subchannel of every lane starts from phase 0 in the NCO's first frame. It does
so also where the frame timer's count holds at bin 3 of that frame, which a SYNC sampled at edge 2
of the frame causes. The NCO writes each phase back to the accumulator entry that it
read it from, so a hold, a move or a relock leaves every subchannel its own phase, and a hold
changes no phase. The frames in flight at such an event may be corrupted, within the limits that the
specification gives (section Frame timer). The probe follows the same address, so status select 1
gives the probed subchannel's own phase across these events, and a lane takes a new probe subchannel
at edge 7 of a frame in which the count has neither held nor restarted since edge 3 (the Altair-CGT
interface specification, section Lane ports).

The figures in these notes come from the release 3.4 build, a clean clone of main at 44c0ca2 built
with ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` and recorded at ac59326. All eight sign-off
runs, both levels of both products at both grades, gave SIGNOFF PASS, and every own check passed on
both products, the clock check's insertion window included. In the same clone ``make handoff
THREADS=8`` and ``make PRODUCT=compact handoff THREADS=8`` then wrote both products' views, and
``make handoff-check``, ``make handoff-cases``, ``make handoff-example`` and ``make handoff-pins``
passed on each. ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` then signed both products off on
the same layouts: the eight release runs gave SIGNOFF PASS with every figure as in the record runs,
and every own check passed again. The slacks, clock arrivals, power, static drops and wire
capacitance below are those of the eight record runs' reports
(``build/signoff/<configuration>/report.json``), and the paths named beside them are the ones that
these reports name. The compared slacks, the flat view, the forwarded clocks' latency, the chip
example and the abstract's check come from the hand-off folders of the same build. The paths behind
the flat figures and the reference registers' clock arrivals were read in timing sessions of our own
on copies of those views, one mode and corner in a session, opened as ``make handoff-check`` opens
them. The run record Repairs (release 3.4) follows the fault and the layout runs that led to this
build.

B0's main figures are these (Compact's are under Altair-CGT Compact):

.. list-table::
   :header-rows: 1

   * - figure (B0)
     - 125 MHz grade
     - 115 MHz grade
   * - power at the workload, typical corner
     - 174.08 mW (lanes 31.13 mW each)
     - 160.16 mW (lanes 28.64 mW each)
   * - setup slack at slow, lane / top
     - +0.384 / +0.435 ns
     - +1.079 / +1.130 ns
   * - hold slack at fast, lane / top / flat
     - +0.066 / +0.016 / +0.016 ns
     - the same
   * - static drop on the worse rail, lane / top
     - 0.054% / 0.165% (VDD, the top's at output buffer 1)
     - 0.050% / 0.152%

Release 3.3, which made every write in a lane take its address from the read that fetched its data,
was not signed off. Release 3.2 repaired the frame timer, version control and the output read side
(the Altair-CGT specification, sections Frame timer, Versions and commits, Probe and status select),
with three changes that the chip sees: a commit takes effect at the first frame that starts with its
number however the timer starts it, a move or a SYNC during traffic corrupts at most two output
frames besides the output frame of a frame that it cuts, and a lane takes a new probe subchannel at
edge 7 of the frame. Release 3.2's build (a clean clone of 2f26802, recorded at bddbdb0) signed B0
off. Release 3.0 is B0, a new full mask set of both levels with the function of release 2.2's fix A1
(see Release 3.0). Release 2.1 added spare cells to the base of both levels (see Spare cells), and
release 2.2 was revision A1 of the 2.1 top, a fix made in metal alone. Older releases are rebuilt
from their own commits, which the document Rebuilding older releases lists, and their views are
written by ``make handoff`` in those builds.

Speed grades
============

The block comes in two speed grades, 125 MHz and 115 MHz, from one layout. Both levels are laid out
with the 125 MHz constraints and signed off at each grade on that layout, so the 115 MHz grade is the
same block timed at a longer clock period. Ports, pin order, outline, supply straps, function and
latency are the same at both grades.

.. list-table::
   :header-rows: 1

   * -
     - 125 MHz grade
     - 115 MHz grade
   * - sign-off level
     - ``altair_cgt_125``
     - ``altair_cgt``
   * - ``clk_smp`` period
     - 8.000 ns
     - 8.695 ns
   * - ``clk_d2`` period
     - 16.000 ns
     - 17.39 ns
   * - ``clk_d4`` period
     - 32.000 ns
     - 34.78 ns
   * - ``scan_clk`` period
     - 20 ns
     - 20 ns
   * - beam inputs ``in*``, on ``clk_d4``
     - change 1.5 to 13.3 ns after the edge
     - change 1.5 to 13.3 ns after the edge
   * - beam outputs ``out*``, on ``clk_d2``
     - change 0.8 to 8.5 ns after the edge
     - change 0.8 to 9.89 ns after the edge
   * - ``sync``, on ``clk_smp``
     - change up to 3.75 ns after the edge
     - change up to 3.75 ns after the edge
   * - ``scan_in`` in ``func``, on ``clk_smp``
     - change up to 3.20 ns after the edge
     - change up to 3.48 ns after the edge
   * - ``rst_n`` to every clear, and every crossing among the functional clocks
     - within 8.000 ns
     - within 8.695 ns
   * - constraints
     - ``altair_cgt_125.<mode>.<corner>.sdc``
     - ``altair_cgt.<mode>.<corner>.sdc``
   * - forwarded clocks' latency
     - ``forwarded_clocks_125.txt``
     - ``forwarded_clocks_115.txt``

The port budgets count from the mean clock arrival at the block's registers (see Clocks). The
neighbours' delays do not scale with the clock, so the outputs are taken 7.5 ns before the next
``clk_d2`` edge and held 0.8 ns at both grades, and the input window stays where it is in a shorter
``clk_d4`` period. ``scan_in`` keeps 40% of a ``clk_smp`` period outside the block in ``func``, where
it is idle. The periods come from ``constraints/grades.tcl``, which every constraints file of the
repository sources, with the grade named by the environment variable ``GRADE``.

Only the constraints differ between the grades. The GDS, LEF, netlists, parasitics and timing models
are one set, because the layout is the same and a timing arc does not depend on the clock period. The
timing models are written at the 125 MHz grade. As a trial on the release 2.0 build, the top's LEF
and models were also written from the 115 MHz constraints on the same layout (``flow/abstract.tcl``
with ``GRADE=115``). The LEF and four of the six models came out identical, and the functional models
at slow and at fast each differed in one minimum pulse width of ``clk_smp``, in its last digit. The
trial was not repeated on any later build, because the hand-off writes the models at the layout
grade alone. The constraints differ in the clock periods, in the ``set_max_delay`` bounds, which are
one ``clk_smp`` period, and in the functional input delay of ``scan_in``. The forwarded clocks'
latency is measured with each grade's constraints, and does not depend on the period (see Clocks).

The worst slacks of B0's top at each grade, read from the release build's hand-off constraints with
the lanes by their models as ``make handoff-check`` reads them, were (in ns):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, 125 MHz
     - setup, 115 MHz
     - hold
     - output setup, 125 MHz
     - output setup, 115 MHz
     - output hold
   * - ``func`` slow
     - 0.4346
     - 1.1296
     - 0.2075
     - 1.6501
     - 2.3451
     - 2.4730
   * - ``func`` typ
     - 2.5263
     - 2.8738
     - 0.1079
     - 3.8506
     - 4.5456
     - 1.1394
   * - ``func`` fast
     - 2.9133
     - 3.2608
     - 0.0367
     - 5.0295
     - 5.7245
     - 0.4342
   * - ``shift`` slow
     - 1.8017
     - 2.4967
     - 0.1996
     - 6.1295
     - 6.1295
     - 2.2621
   * - ``shift`` typ
     - 4.3598
     - 5.0548
     - 0.0931
     - 8.3315
     - 8.3315
     - 0.9270
   * - ``shift`` fast
     - 5.7888
     - 6.4838
     - 0.0157
     - 9.4960
     - 9.4960
     - 0.2216

Each figure is the sign-off run's of its grade within 0.04 ps. Hold does not depend on the period
and is the same at both grades. At 115 MHz the worst setup slack is larger by the 0.695 ns between
the periods in ``shift`` and in ``func`` at slow. In ``func`` at typ and fast the worst setup ends
at a scan lockup latch, which is timed over half a period, and gains half of that. The worst
``shift`` setup is the test-mode reset, whose bound is one ``clk_smp`` period, while the ``shift``
outputs are timed on ``scan_clk`` and do not move. On B0 at 125 MHz the top's worst functional setup
at slow is the read of output buffer 1 into ``u_output_stage1.read_data_captured[31]`` (+0.435 ns).
The crossing from ``clk_smp`` into ``clk_d4``, timed over one ``clk_smp`` period, from
``u_frame_timer.arrival_frame[1]`` into ``u_config_parser.rejected_commits[7]`` has +0.895 ns in the
own checks' flat timing. B0's worst hold is in ``shift`` at fast, from ``u_packer0.pair_data[23]``
into ``u_packer0.out_data[23]`` (+0.016 ns), and in ``func`` at fast the scan path from
``u_output_stage1.write_data_captured[10]`` into ``u_output_stage1.write_data_captured[12]``
(+0.037 ns).

Views
=====

``make handoff`` writes the views into ``build/handoff/``. It first routes both levels and writes the
lane's abstract where their inputs changed (the ``route-lane``, ``abstract-lane`` and ``route-top``
targets), and it writes a view again only when the content of what the view is made from changes.
The thread count is one of those inputs, so the hand-off targets must be run with the ``THREADS``
that the layout was built with. With any other count, make synthesizes and lays out both levels
again. The release 3.4 build was made with ``THREADS=8``, and its hand-off targets were run with it
too.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - corner
     - mode
   * - ``altair_cgt.gds``
     - the final layout, with the cells', SRAMs' and lanes' layouts merged in
     -
     -
   * - ``altair_cgt.lef``
     - the abstract: signal pins, supply pins (the TopMetal2 straps) and an obstruction over the
       whole die on every layer from Metal1 to TopMetal2
     -
     -
   * - ``altair_cgt_slow.lib``, ``altair_cgt_typ.lib``, ``altair_cgt_fast.lib``
     - the timing model (library ``altair_cgt_<corner>``, cell ``altair_cgt``)
     - each its own
     - ``func``
   * - ``altair_cgt_shift_slow.lib``, ``altair_cgt_shift_typ.lib``, ``altair_cgt_shift_fast.lib``
     - the timing model (library ``altair_cgt_shift_<corner>``, cell ``altair_cgt``)
     - each its own
     - ``shift``
   * - ``altair_cgt.v``, ``cgt_lane.v``
     - the final netlists; the top holds the lanes as ``u_lane0`` to ``u_lane3``
     -
     -
   * - ``altair_cgt_<corner>.spef``, ``cgt_lane_<corner>.spef``
     - the parasitics of each level
     - slow, typ, fast
     -
   * - ``altair_cgt_125.<mode>.<corner>.sdc``
     - stand-alone constraints of the 125 MHz grade, every figure resolved
     - slow, typ, fast
     - ``func``, ``shift``
   * - ``altair_cgt.<mode>.<corner>.sdc``
     - stand-alone constraints of the 115 MHz grade, every figure resolved
     - slow, typ, fast
     - ``func``, ``shift``
   * - ``pin_order.txt``
     - every south and north pin from the west, with its layer and position
     -
     -
   * - ``forwarded_clocks_125.txt``, ``forwarded_clocks_115.txt``
     - latency of the forwarded clocks and of the registers' clocks, with each grade's constraints
     - slow, typ, fast
     - ``func``, ``shift``
   * - ``lef_check.txt``
     - the record of the abstract's check (see Pin order)
     -
     -

The corners are those of the kit's libraries:

.. list-table::
   :header-rows: 1

   * - corner
     - cells
     - SRAMs
     - wire capacitance
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - 1.12 x nominal
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - 0.88 x nominal

Timing models
-------------

Each model is written in a session of its own, with one corner loaded, on the routed clock trees and
that corner's extracted wires, from one mode's constraints without their driving cells. At the top,
the lanes inside are read by their model of the same mode. The functional model knows only
``clk_smp``. It carries the tree as its clock tree path, relates the beam ports' checks and delays to
``clk_smp``, and has no arc to ``clk_d2_out`` or ``clk_d4_out``. The model writer was tried without
the forwarded clocks' definitions and with an output delay on those ports, and wrote no arc either
way, because the divided clocks start at the divider registers. Their latency is therefore given as a
table (see Clocks). The shift model has combinational arcs from ``scan_clk`` to both forwarded clock
ports, since in ``shift`` the test multiplexers pass ``scan_clk`` straight through.

The models are written on the finish stage's parasitics, which the finish stage extracts with the
sign-off's extractor, so they see the same wires as the sign-off and as the hand-off's parasitics
(see Parasitics). The lane's models, which the sign-off and ``make handoff-check`` read at the top,
are written the same way. The router's own extraction, which gave the lane more capacitance, no
longer enters them (run record Flow correlation 2.0: the flow's final timing and sign-off). The
models have not been compared with the netlists' timing.

Parasitics
----------

The hand-off's parasitics are extracted as the sign-off extracts them: OpenROAD's extractor with the
platform's rules and the technology's via resistances, one nominal set, whose capacitance is scaled
to 1.12 at slow and 0.88 at fast, with resistance kept. The finish stage extracts the flow's own
files (``final_<corner>.spef`` of each level) in the same way, and they serve the flow's final
timing and the timing models. We compared the two sets of B0's release build net by net. They hold
the same wires: the same nets (11,166 in the lane, 10,625 at the top), connections, nodes,
capacitors and resistors, with every resistance equal. The typical files are equal but for the date
in the header. At slow and fast the flow's files keep the typical values and carry the corner's
factor in the capacitance unit (``*C_UNIT 1.12 PF`` and ``0.88 PF``), while the hand-off's files
carry it in every value with a unit of 1 pF. Every net's total capacitance agrees to 0.001% (at most
0.00089%, within the rounding of values written to six digits). Compact's sets compare the same way
(at most 0.00091%). The totals of B0's release build equal the wire capacitance that the sign-off
runs of ``cgt_lane_125`` and ``altair_cgt_125`` report, and the 115 MHz runs report the same:

.. list-table::
   :header-rows: 1

   * - level
     - slow
     - typ
     - fast
   * - ``altair_cgt``
     - 327.89 pF
     - 292.76 pF
     - 257.63 pF
   * - ``cgt_lane``, each
     - 133.49 pF
     - 119.19 pF
     - 104.89 pF

For flat timing of the whole block, read ``altair_cgt_<corner>.spef`` and then ``cgt_lane_<corner>.spef``
once for each lane instance (``read_spef -path u_lane0``, and so on).

Constraints
-----------

The repository's constraints take their port delays from the mean clock arrival at the block's
registers, which they find with the sign-off command's SDC procedures, so they don't stand alone. The
hand-off constraints are those files read on the routed top with each grade in turn, with the lanes
by their models as the sign-off reads them, and written back by the timer for each mode and corner.
Each port delay is written as a plain number with ``-clock`` and ``-reference_pin``, where the
reference pin is the clock pin of the register nearest the clock's mean arrival at that corner, so
the budget counts from the mean arrival within a few picoseconds. The register differs from corner
to corner, so there is one file for each corner. In ``func`` the beam inputs count from a ``clk_d4``
register, the beam outputs from a ``clk_d2`` register, and ``sync``, ``scan_in`` and ``scan_out``
from a ``clk_smp`` register. In ``shift`` every port counts from a ``scan_clk`` register. Both
grades name the same registers at every corner. In B0's files they are (arrival and mean in ns):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - ports
     - clock
     - reference register
     - arrival
     - mean
   * - ``func`` slow
     - ``in*``
     - ``clk_d4``
     - ``u_config_parser.table_data[28]$_DFFE_PP_``
     - 5.158
     - 5.159
   * - ``func`` slow
     - ``out*``
     - ``clk_d2``
     - ``u_packer0.out_sof$_DFF_PN0_``
     - 5.124
     - 5.123
   * - ``func`` slow
     - ``sync``, ``scan_in``, ``scan_out``
     - ``clk_smp``
     - ``u_output_stage0.write_address_captured[3]$_DFF_P_``
     - 5.125
     - 5.125
   * - ``func`` typ
     - ``in*``
     - ``clk_d4``
     - ``u_config_parser.table_select$_DFFE_PP_``
     - 3.218
     - 3.217
   * - ``func`` typ
     - ``out*``
     - ``clk_d2``
     - ``u_packer3.out_data[41]$_DFF_P_``
     - 3.206
     - 3.205
   * - ``func`` typ
     - ``sync``, ``scan_in``, ``scan_out``
     - ``clk_smp``
     - ``u_frame_timer.mismatches[13]$_DFFE_PN0P_``
     - 3.224
     - 3.224
   * - ``func`` fast
     - ``in*``
     - ``clk_d4``
     - ``u_config_parser.table_select$_DFFE_PP_``
     - 2.152
     - 2.149
   * - ``func`` fast
     - ``out*``
     - ``clk_d2``
     - ``u_packer3.out_data[11]$_DFF_P_``
     - 2.151
     - 2.152
   * - ``func`` fast
     - ``sync``, ``scan_in``, ``scan_out``
     - ``clk_smp``
     - ``scan_lockup_0_0``
     - 2.181
     - 2.180
   * - ``shift`` slow
     - every port
     - ``scan_clk``
     - ``u_output_stage2.write_data_captured[27]$_DFF_P_``
     - 5.103
     - 5.103
   * - ``shift`` typ
     - every port
     - ``scan_clk``
     - ``u_frame_timer.check_tag[0]$_DFFE_PN0P_``
     - 3.216
     - 3.217
   * - ``shift`` fast
     - every port
     - ``scan_clk``
     - ``u_packer0.out_sof$_DFF_PN0_``
     - 2.174
     - 2.173

The arrival is the middle of early and late from ``report_arrival`` at the register's clock pin, in
ns from the clock pin's rising edge, measured on B0's hand-off views with the lanes by their models,
one corner in a session, with the files of each grade. The mean is the sign-off's mean clock
arrival, the ``clock_arrival`` figure of each grade's sign-off report (``altair_cgt_125`` and
``altair_cgt`` agree). Every reference is within 1.2 ps of the mean except the beam inputs' at typ
and fast, which are 1.8 and 3.1 ps late. At fast, ``sync``, ``scan_in`` and ``scan_out`` count from
the scan lockup latch ``scan_lockup_0_0`` (its ``GATE_N`` pin), and every other reference is a
functional flop.

The files also set the clocks propagated, the loads, driving cells, derates, case analysis and
exceptions, and they source nothing. Each names in its header the constraints it was written from
and the grades file, with their SHA-256, and the grade.

``make handoff-check`` opens each file as a chip engineer would, in a fresh OpenSTA session with one
corner's libraries, and fails on any error, any warning (an unmatched name is a warning), a driver
with loads but no parasitics, or a slack that differs by more than 5 ps from the sign-off run of the
file's grade (``build/signoff/altair_cgt_125/report.json`` and
``build/signoff/altair_cgt/report.json``; ``HANDOFF_GRADES=125`` checks one grade). It opens each
mode and corner twice:

- with the top's netlist, its parasitics and the lanes by the models that the sign-off read. This is
  how the sign-off times the top, so its worst setup and hold slack (every check, as the sign-off's
  figures count them) and its worst output-port setup and hold are compared with the sign-off run.
  These are the figures under Speed grades.
- flat, with both netlists and both levels' parasitics. This view has no sign-off figure, so its
  slacks are recorded only.

The check first makes sure that the sign-off run read the same layout, lane models and constraints,
by the hashes in its report, and that the run and every file are of the grade's ``clk_smp`` period
(the run's period figure, each file's clock, every ``set_max_delay`` bound and the grade in its
header). It refuses to compare otherwise. On the release build every session of both grades read
clean in both products, and all 48 compared slacks of each product were within 0.05 ps of their
sign-off runs. B0's flat view gave (in ns):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, 125 MHz
     - setup, 115 MHz
     - hold
   * - ``func`` slow
     - 0.3839
     - 1.0789
     - 0.2075
   * - ``func`` typ
     - 2.5263
     - 2.8738
     - 0.1079
   * - ``func`` fast
     - 2.9133
     - 3.2608
     - 0.0367
   * - ``shift`` slow
     - 1.6538
     - 2.3488
     - 0.1996
   * - ``shift`` typ
     - 4.1753
     - 4.8703
     - 0.0931
   * - ``shift`` fast
     - 5.5638
     - 6.2588
     - 0.0157

The flat figures include the lanes' own paths. On B0 the flat ``func`` slow setup is the lane's
sign-off figure at each grade (+0.384 and +1.079 ns; in the lane's run the slot control's read into
``u_input_time_stage.control_word[1]``), the same in all four lanes. In ``shift`` the test-mode
reset from ``rst_n`` runs through the top into every clear, the top's own and the lanes', and must
arrive within one ``clk_smp`` period. The top's sign-off sees only its share of the path into the
lanes, and the lane's sign-off only the lane's, so only the flat view times the whole path. On B0 at
125 MHz the clear closest to that bound at slow is ``u_input_time_stage.go_read`` in lane 0 (+1.654
ns), with the other lanes' worst within 0.03 ns of it. The top's own clears come next (+1.802 ns at
``u_frame_timer.frame_toggle``). In ``func``, ``rst_n`` reaches no lane clear. Each lane's reset
synchronizers are cleared from the top's, and the closest to its recovery bound at slow is
``u_reset_smp.reset_register_n`` in lane 0 (+2.790 ns). The flat holds at fast are the top's own
paths named under Speed grades (+0.037 ns in ``func``, +0.016 ns in ``shift``). The lanes' crossing
from ``clk_d4`` to ``clk_smp`` has +0.052 to +0.111 ns at fast from the input register into the
serializer, lane 3's the least and lane 0's the most, because the top's trees reach each lane at its
own times.

``make handoff-cases`` shows each hand-off check failing on a damaged copy: the constraints with a
port renamed, the 115 MHz constraints compared with the 125 MHz sign-off run, the DEF with two pins
swapped and the LEF with a pin on Metal3. On the release build all four failed with the expected
message in both products.

Pin order
=========

All 596 data pins lie on the south edge in the channelizer's order, beam 0 at the west end. Each
beam's input group is followed by its output group, and the clock group stands in the middle,
between beams 1 and 2.

.. list-table::
   :header-rows: 1

   * - south edge, from the west
     - pins
   * - ``in0_data[0]`` to ``in0_data[95]``, ``in0_sof``, ``in0_valid``, ``in0_type``
     - 99
   * - ``out0_data[0]`` to ``out0_data[47]``, ``out0_sof``, ``out0_valid``
     - 50
   * - ``in1_*``, then ``out1_*``, in the same order
     - 149
   * - ``clk_smp``, ``sync``, ``rst_n``, ``clk_d2_out``, ``clk_d4_out``
     - 5
   * - ``in2_*``, ``out2_*``, ``in3_*``, ``out3_*``, in the same order
     - 298

Each input group sits under its own lane, and each output group in the channel east of it. The north
edge carries the scan ports, from the west:

.. list-table::
   :header-rows: 1

   * - north edge, from the west
     - pins
   * - ``scan_in[0]``, ``scan_in[1]``, ``scan_out[0]``, ``scan_out[1]``, over lane 0
     - 4
   * - ``scan_in[2]``, ``scan_in[3]``, ``scan_out[2]``, ``scan_out[3]``, over lane 1
     - 4
   * - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[8]``, ``scan_in[9]``, ``scan_out[8]``,
       ``scan_out[9]``, at the middle
     - 7
   * - lane 2's and lane 3's chains, as lane 0's
     - 8

That makes 601 pins on the south edge and 23 on the north edge. ``pin_order.txt`` gives the
coordinates, one line a pin (edge, index from the west, name, direction, layer, x and y of the pin's
centre in um). ``scripts/pin_order.py`` writes it from the routed DEF and fails on a signal pin that
is unplaced or on the east or west edge, on two pins at one place, and on any difference from the
order in the two tables above. ``scripts/check_handoff_lef.py`` then checks the abstract against the
routed DEF and writes ``lef_check.txt``. The outline must equal the die, and every signal pin must be
one Metal2 rectangle at its DEF place on the south or north edge, in the order of ``pin_order.txt``.
Every supply pin shape must lie on a TopMetal2 strap of its net, with every strap among them, and the
obstructions must cover the core on every layer from Metal1 to TopMetal2. On B0's release build all
624 signal pins are on Metal2 in this order, the die is 4103.04 x 1712.34 um, and the abstract's
check passed. ``make handoff-pins`` found the hand-off LEF's 626 pins, the supply pins among them,
and the pin order equal to release 2.1's pin by pin, positions included.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - from ``clk_smp``
     - use
   * - ``clk_smp``
     - input
     -
     - every functional register, directly or through the dividers
   * - ``clk_d2``
     - ``clk_d2_out``
     - divided by 2
     - beam outputs
   * - ``clk_d4``
     - ``clk_d4_out``
     - divided by 4
     - beam inputs
   * - ``scan_clk``
     - input
     -
     - every register in scan shift

The periods of each grade are in the table under Speed grades. At the slow corner the mean clock
arrival at the block's registers is 5.10 to 5.16 ns after the ``clk_smp`` pin on B0, depending on
the clock and mode (see the table below, which is B0's, from the release build's hand-off views).
The chip balances its own tree to that figure, so that a chip register and the block's registers see
the same edge together. The port budgets count from that mean arrival.

The specification aims every clock at its registers 5.1 ns after its pin, within 0.25 ns
(section Clock trees), and the own clock check holds each register to that window at slow, timing
both levels flat. On B0's release build every register is inside it: the ``clk_smp`` registers
arrive at 4.964 to 5.256 ns, ``clk_d2`` at 5.034 to 5.207 ns, ``clk_d4`` at 4.898 to 5.209 ns and
``scan_clk`` at 4.896 to 5.230 ns. The sign-off runs time the block with these arrivals, and its
registers at the ports stay within the sign-off's port skew limits of the mean.

The dividers run on ``clk_smp``, and every ``clk_d4`` edge is also a ``clk_d2`` and a ``clk_smp``
edge. The divided clocks leave the block on ``clk_d2_out`` and ``clk_d4_out``, taken after the test
multiplexers, so the block's constraints define them as generated clocks on those ports. The chip
times the beam ports against them. ``scripts/forwarded_clocks.tcl`` measures their latency from the
clock pin and the registers' mean arrival on the hand-off views, one mode and corner in a session of
its own, and writes ``forwarded_clocks_<grade>.txt`` from that grade's constraints. A port's early
and late times carry the 5% on-chip variation and the 20 fF load of the constraints. The registers'
figure is the mean, over the clock's rising-edge registers outside the lanes and SRAMs, of each
register's middle between early and late, which is how the sign-off counts its mean arrival. Latency
does not depend on the period, and the tables of both grades agree to the last digit. All times are
in ns from the clock pin's rising edge:

.. list-table::
   :header-rows: 1

   * - mode
     - port or clock
     - slow
     - typ
     - fast
   * - ``func``
     - ``clk_d2_out``
     - 5.154 to 5.711
     - 3.225 to 3.571
     - 2.161 to 2.393
   * - ``func``
     - ``clk_d4_out``
     - 5.120 to 5.673
     - 3.180 to 3.522
     - 2.116 to 2.344
   * - ``func``
     - ``clk_smp`` registers, mean
     - 5.126
     - 3.225
     - 2.181
   * - ``func``
     - ``clk_d2`` registers, mean
     - 5.123
     - 3.205
     - 2.152
   * - ``func``
     - ``clk_d4`` registers, mean
     - 5.159
     - 3.217
     - 2.149
   * - ``shift``
     - ``clk_d2_out``
     - 5.123 to 5.666
     - 3.222 to 3.563
     - 2.171 to 2.402
   * - ``shift``
     - ``clk_d4_out``
     - 5.127 to 5.670
     - 3.194 to 3.532
     - 2.142 to 2.369
   * - ``shift``
     - ``scan_clk`` registers, mean
     - 5.104
     - 3.217
     - 2.174

In ``func`` a forwarded clock's middle thus leaves the block 0.24 to 0.31 ns after the block's
registers on that clock see the same edge at slow, and 0.08 to 0.13 ns after at fast. The registers'
means agree with the sign-off runs' mean clock arrivals within 2 ps. The mean of ``clk_smp``
includes the divider and its hold counter, which are clocked at the root ahead of the tree (the
earliest ``clk_smp`` register at 2.268 ns at slow), as the sign-off's mean does.

In a chip that reads the functional model, the forwarded clocks get their latency from the grade's
table, and multicycle paths give back the windows of the divided clocks. An input is launched on a
``clk_d4`` edge and captured on the next one, four ``clk_smp`` periods later, and an output is
launched on a ``clk_d2`` edge, two periods before the edge that captures it. With the block as
``u_cgt`` and the chip's clock port ``chip_clk``, at the slow corner of the 125 MHz grade, and with
``d4_early``, ``d4_late``, ``d2_early`` and ``d2_late`` taken from the ``func`` slow rows of
``clk_d4_out`` and ``clk_d2_out`` in ``forwarded_clocks_125.txt``:

::

  create_clock -name clk_smp -period 8.000 [get_ports chip_clk]

  # Forwarded clocks
  # Their latency is the chip's own arrival at u_cgt/clk_smp plus the block's figure; the
  # lines below assume the chip's arrival is zero.
  create_generated_clock -name cgt_d4 -source [get_ports chip_clk] -divide_by 4 [get_pins u_cgt/clk_d4_out]
  create_generated_clock -name cgt_d2 -source [get_ports chip_clk] -divide_by 2 [get_pins u_cgt/clk_d2_out]
  set_clock_latency -source -max $d4_late [get_clocks cgt_d4]
  set_clock_latency -source -min $d4_early [get_clocks cgt_d4]
  set_clock_latency -source -max $d2_late [get_clocks cgt_d2]
  set_clock_latency -source -min $d2_early [get_clocks cgt_d2]

  # Beam inputs, captured on the next clk_d4 edge
  set_multicycle_path -setup -end 4 -to [get_pins u_cgt/in*]
  set_multicycle_path -hold -end 3 -to [get_pins u_cgt/in*]

  # Beam outputs, launched on a clk_d2 edge
  set_multicycle_path -setup -start 2 -through [get_pins u_cgt/out*]
  set_multicycle_path -hold -start 1 -through [get_pins u_cgt/out*]

At the 115 MHz grade only the period changes, to 8.695 ns. ``make handoff-example`` runs this example
in OpenSTA against the functional model at the slow and the fast corner of each grade
(``scripts/chip_example.tcl``). It takes the grade's ``clk_smp`` period from
``constraints/grades.tcl`` and the forwarded clocks' latencies of each corner from
``forwarded_clocks_<grade>.txt``. Its small netlist has one chip register on ``clk_d4_out`` driving
``in0_data[0]`` and one on ``clk_d2_out`` taking ``out0_data[0]``. With the multicycle paths the
input is timed over a ``clk_d4`` period with its hold on the launching edge, and the output over a
``clk_d2`` period with its hold on the edge that launched it. Without them both setups are timed over
one ``clk_smp`` period, and the holds are the same. On B0's release build the slacks were (in ns):

.. list-table::
   :header-rows: 1

   * - check
     - 125 MHz, slow
     - 125 MHz, fast
     - 115 MHz, slow
     - 115 MHz, fast
   * - input setup
     - 27.753
     - 30.298
     - 30.533
     - 33.078
   * - input hold
     - 5.985
     - 2.512
     - 5.985
     - 2.512
   * - output setup
     - 17.052
     - 16.586
     - 18.442
     - 17.976
   * - output hold
     - 1.174
     - 0.401
     - 1.174
     - 0.401
   * - input setup, without the multicycle paths
     - 3.753
     - 6.298
     - 4.448
     - 6.993
   * - output setup, without the multicycle paths
     - 9.052
     - 8.586
     - 9.747
     - 9.281

A chip that times the block flat, from the netlists, parasitics and hand-off constraints of its grade,
gets the divided clocks from the block's own definitions and needs neither the latencies nor the
multicycle paths.

SYNC and reset
==============

``sync`` is sampled by a ``clk_smp`` register at the balanced leaf arrival. Its rising edge counts,
so a pulse may be longer than one cycle. If the register takes ``sync`` high at edge n, then from
edge n+8 on ``clk_d4`` rises at edges n+4m and ``clk_d2`` at edges n+2m. In between, the dividers only
lengthen a high or low phase, never shorten one, so no ``clk_d4_out`` phase is shorter than two
``clk_smp`` cycles, and no ``clk_d2_out`` phase shorter than one. A SYNC that finds the dividers in
that phase already changes nothing. The first valid port-0 beat with ``sof`` after a SYNC sets the
frame number to 0, which is the frame origin that the synthesis banks count from. A ``sof`` captured
at the ``clk_d4`` edge at which SYNC is sampled high may or may not count as after it, so the
channelizer's first ``sof`` after SYNC must come at a later ``clk_d4`` edge.

``rst_n`` is asynchronous and active low, and it resets the whole block. It must be held low for at
least 16 ``clk_smp`` cycles with ``clk_smp`` running. Unlike SYNC, ``rst_n`` clears the dividers
at once, so ``clk_d2_out`` and ``clk_d4_out`` fall as it is asserted, however little of their high
phase has passed, and stay low until the dividers leave reset. Chip logic clocked by ``clk_d2_out``
or ``clk_d4_out`` must therefore be held in reset with the block. Every domain has left reset
within 40 cycles of ``rst_n`` rising. Every ``rst_n`` must be followed by a SYNC before traffic,
because the dividers and the frame number restart with ``rst_n`` while the channelizer and the
synthesis banks keep their own phase. Until that SYNC, the block ignores every input beat and holds
``valid`` low on every output.

.. list-table::
   :header-rows: 1

   * - step
     - chip
     - block
   * - 1
     - ``rst_n`` low for at least 16 ``clk_smp`` cycles
     - every register cleared
   * - 2
     - ``rst_n`` high, wait 40 cycles
     - dividers, ``clk_smp``, ``clk_d2`` and ``clk_d4`` logic leave reset in that order
   * - 3
     - SYNC
     - dividers realigned
   * - 4
     - beam traffic, with ``sof`` on port 0
     - timer locks; the tables are filled meanwhile (512 ``clk_d4`` cycles)
   * - 5
     -
     - ``valid`` rises with ``sof`` on every output; status readable on port 0

Modes and scan
==============

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
     - constraints
     - timing models
   * - ``func``
     - 0
     - 0
     - ``clk_smp``, with the divided clocks
     - ``altair_cgt_125.func.<corner>.sdc``, ``altair_cgt.func.<corner>.sdc``
     - ``altair_cgt_<corner>.lib``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` on all three roots
     - ``altair_cgt_125.shift.<corner>.sdc``, ``altair_cgt.shift.<corner>.sdc``
     - ``altair_cgt_shift_<corner>.lib``

Scan is full scan with mux-D flops. In ``shift`` every register shifts on ``scan_clk`` (50 MHz at
both grades), the reset synchronizers are bypassed, and ``rst_n`` must be held high. ``clk_d2_out``
and ``clk_d4_out`` carry ``scan_clk`` then. Every scan port keeps 40% of the 20 ns period outside the
block (inputs change 1.0 to 8.0 ns after the mean ``scan_clk`` arrival at the registers, outputs are
taken up to 8.0 ns before the next edge). In ``func`` the scan ports are idle. There are ten chains.
Chains 2l and 2l+1 are lane l's, and 8 and 9 are the top's. The flow writes each level's chains, in
shift order from ``scan_in``, into ``scan_chains.txt`` of that level. Each chain runs through one
clock tree after another, with a lockup latch at each change, which adds no shift cycle, and each
holds the spare flops stitched into it (Spare cells). On B0's release build the chains hold 637
and 637 flops in each lane and 793 and 794 at the top, so a pattern needs 794 shift cycles. ``make
scan-shift`` shifts a pattern through every chain and checks each length against these lists. In
the release build (``make signoff``) it passed on all ten chains of each product with no mismatch.

Spare cells
===========

Both levels carry spare cells in their base layers, so that a later functional fix can be made by
changing metal alone (the Altair-CGT specification, section Release 2.1: spare cells for metal-only
changes). A group holds a scan flop with reset, two NAND2, two NOR2, two inverters, an A22OI, an
XNOR2, an A21OI, an O21AI, a BUF2, two tie-low and two tie-high cells and an antenna diode. Every
gate input, each flop's D and its reset sit on the group's own ties, at most eight to a tie, and the
gate outputs are open. Each spare flop hangs on its clock tree and sits in a scan chain between two
registers of the same tree, so its ``Q`` reaches the next flop's ``SCD``. Every register has a whole
group and a spare flop of its own tree within 250 um. The spares are named ``spare_AREA_N_KIND``,
where the area is the part of the floorplan that the group stands in. They are no part of the
function, so the cell counts of the sign-off and of the README name them apart from the logic cells.

The tables below serve the chip team's ECO planning. ``make spare-table`` wrote them from the routed
DEFs and chain lists of both levels of the release 3.4 build. These are B0's, and Compact's are
named under Altair-CGT Compact. On that build the own floorplan check of both routed levels of each
product found a whole group and a spare flop of the register's own tree within 250 um of every
register, and two whole groups within 250 um of every register of the parser.

.. include:: spare_table.rst

Release 3.0
===========

B0 changes nothing at the ports: the pins, pin order, outline, supply straps, clocks, modes and
latency are those of release 2.1, and ``make handoff-pins`` compares the hand-off LEF's pins and the
pin order with release 2.1's pin by pin. Release 3.0 took every other view anew, and its scan
chains grew, since B0 has more spare flops and, in each lane, the slot control's odd half read data
register. The functional changes below hold for every release from 3.0 on.

A status counter clear counts the events of its own edge in the parser's four configuration
counters, as on A1 (the Altair-CGT interface specification, section Counter clear). Software that
must tell B0 or A1 from releases up to 2.1 sends a clear and then a beat with a bad CRC: bad beats
read 1 on A1 and B0, and 0 before.

On B0 the four ``out*_valid`` registers clear on ``rst_n`` itself rather than on the block's
``clk_d2`` reset synchronizer, so ``valid`` falls with the assertion of ``rst_n`` on every port and
stays low until the first valid frame, as before. A chip simulation that starts its registers at
random values no longer sees a random ``valid`` while ``rst_n`` is low.

The comparison of B0 with release 2.1 (slacks by mode and corner, flat timing, clocks, utilization,
area, power by kind and unit, drop, cells and chains) is generated in runs/release_3_0_compare.rst
and runs/power_3_0_split.rst from the release 3.0 build (8ff077e), and runs/release_3_0.rst records
that build's hand-off checks. These figures are release 3.0's and do not describe the views of
release 3.4.

Altair-CGT Compact
==================

Release 3.1 adds Altair-CGT Compact beside B0. Compact holds each lane's slot control memory in a
256x32 SRAM and has a smaller outline; everything that the chip sees at the ports is B0's: the ports
and their order and edges, clocks, modes, both grades, the constraints, latency, throughput and
function (the Altair-CGT specification, section Release 3.1: Altair-CGT Compact). A chip takes one
product or the other, never both, because their cells and modules have the same names
(``altair_cgt``, ``cgt_lane``). Compact's views are written by ``make PRODUCT=compact handoff`` into
``build/compact/handoff/``, with the same file names as B0's and its constraints named after its
sign-off levels (``altair_cgt_compact_125.func.slow.sdc``, ``altair_cgt_compact.func.slow.sdc``).
The sections above hold for Compact as they stand, with these differences. Their timing figures are
B0's, and Compact's own reference registers, forwarded clocks' latency and slacks are those of its
hand-off files.

.. list-table::
   :header-rows: 1

   * - item
     - Compact
     - B0
   * - die
     - 4010.88 x 1674.54 um
     - 4103.04 x 1712.34 um
   * - lanes
     - 960.48 x 1323.00 um, with channels of 39.84 um between them
     - 983.52 x 1375.92 um, with channels of 39.84 um
   * - pins
     - the same order, edges and layers; positions in ``pin_order.txt`` of Compact's hand-off (each
       beam's input pins under its lane, its output group by the channel east of its lane)
     - release 2.1's positions
   * - TopMetal2 straps
     - VDD at y = 68.78 + 90 j um and VSS at y = 23.78 + 90 j um, j = 0 to 17 (VSS to 18)
     - j = 0 to 18
   * - feed points
     - VDD on y = 68.78 + 180 j um, j = 0 to 8, at x = 200.544 + 401.088 i um; VSS on
       y = 23.78 + 180 j um, j = 0 to 9, at x = 401.088 i um; 90 of each net
     - 100 VDD and 90 VSS points (Power)
   * - scan chains
     - 638 and 637 flops in each lane, 793 and 794 at the top; a pattern needs 794 shift cycles
     - 637 and 637, 793 and 794; 794
   * - spare cells
     - doc/spare_table_compact.rst
     - doc/spare_table.rst

Compact's figures, from the sign-off runs and own checks of the release 3.4 build:

.. list-table::
   :header-rows: 1

   * - figure (Compact)
     - 125 MHz grade
     - 115 MHz grade
   * - power at the workload, typical corner
     - 171.83 mW (lanes 30.68 mW each)
     - 158.10 mW (lanes 28.22 mW each)
   * - setup slack at slow, lane / top
     - +0.438 / +0.437 ns
     - +1.133 / +1.132 ns
   * - hold slack at fast, lane / top / flat
     - +0.059 / +0.111 / +0.061 ns
     - the same
   * - static drop on the worse rail, lane / top
     - 0.068% (VSS) / 0.187% (VDD, at output buffer 2)
     - 0.063% / 0.172%

Every own check passed on Compact's release build, the clock check's insertion window included (at
slow ``clk_smp`` 4.965 to 5.286 ns, ``clk_d2`` 5.067 to 5.157 ns, ``clk_d4`` 4.974 to 5.305 ns and
``scan_clk`` 4.926 to 5.260 ns), so Compact has no miss. On the release build ``make PRODUCT=compact
handoff`` wrote Compact's views, and its hand-off checks, cases, chip example and pin comparison
passed, every compared slack within 0.05 ps of its sign-off run. The reference registers of its
constraints lie within 4.3 ps of the sign-off's mean arrivals, and its 624 signal pins are on Metal2
in B0's order and on the same edges.

Power
=====

The block has one supply, VDD and VSS. Its supply pins are the TopMetal2 straps, which run east to
west over the whole die and end on its east and west edges. The lanes' TopMetal1 straps join them
wherever they cross.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch of each net
     - where
   * - TopMetal2
     - horizontal
     - 10 um
     - 90 um, VDD and VSS 45 um apart
     - whole die, the supply pins
   * - TopMetal1
     - vertical
     - 4 um
     - 60 um
     - over the top's rows; in each lane its own straps
   * - Metal5
     - horizontal
     - 2 um
     - 60 um
     - across each SRAM's Metal4 supply pins
   * - Metal1
     -
     - 0.44 um
     -
     - rails along every row

On the frozen outline (die 4103.04 x 1712.34 um) there are 19 TopMetal2 straps of each net, VDD at
y = 68.78 + 90 j um and VSS at y = 23.78 + 90 j um, j = 0 to 18. VDD also has a 5 um TopMetal2 strap
at y = 10 um, from x = 4.8 to 4066.8 um, which reaches neither edge. The abstract carries all of them
as pin shapes, and it blocks every layer over the die, so the chip joins the block only on these
straps.

The chip feeds the straps at a staggered array of points, not along every strap. These points are
the chip grid's connections to the block (bumps or the chip's own straps), and the block's sign-off
takes them as its power sources (the top's sign-off configuration, ``[power]``):

.. list-table::
   :header-rows: 1

   * - net
     - straps fed
     - points on each strap
     - count
   * - VDD
     - every other VDD strap, y = 68.78 + 180 j um, j = 0 to 9
     - x = 205.152 + 410.304 i um, i = 0 to 9
     - 100
   * - VSS
     - every other VSS strap, y = 23.78 + 180 j um, j = 0 to 9
     - x = 410.304 i um, i = 1 to 9
     - 90

Each VSS point lies midway between two VDD points along x, so points of different nets are at least
210 um apart. The specification's limit on static drop is 3% a rail, shared as 1.5% in the top and
1.5% in each lane, because the two drops add. The lane's own sign-off feeds it over its TopMetal1
pins, which each net's TopMetal2 straps cross every 90 um. The sign-off's power and drop checks of
each grade gave these figures on B0's release build, on the workload bench run at the grade's period
(``func``, typical corner). The top's power includes its four lanes, each counted with the power of
the lane's own run at the same grade.

.. list-table::
   :header-rows: 1

   * - level
     - grade
     - power
     - VDD drop
     - VSS drop
   * - ``altair_cgt``, from the feed points
     - 125 MHz
     - 174.08 mW
     - 0.165% (1.98 mV, at output buffer 1)
     - 0.067% (0.80 mV, at a repair buffer in the north band over lane 2)
   * - ``altair_cgt``, from the feed points
     - 115 MHz
     - 160.16 mW
     - 0.152% (1.82 mV, at output buffer 1)
     - 0.061% (0.74 mV, at the same buffer)
   * - ``cgt_lane``, from its TopMetal1 pins
     - 125 MHz
     - 31.13 mW
     - 0.054% (0.65 mV, at an input port buffer)
     - 0.031% (0.37 mV, at a leaf clock buffer)
   * - ``cgt_lane``, from its TopMetal1 pins
     - 115 MHz
     - 28.64 mW
     - 0.050% (0.60 mV, at the same port buffer)
     - 0.029% (0.34 mV, at the same clock buffer)

Power scales with the clock. The workload takes the same energy at both grades (20.66 uJ for the top,
3.70 uJ for a lane) and runs 8.7% longer at 115 MHz, and the drops scale with the power. Added, the
top's and a lane's drops come to 0.22% of the supply at worst, at 125 MHz on VDD, against the 3%
limit. Of the top's 174.08 mW at 125 MHz, 124.52 mW are drawn by the four lanes and 35.46 mW by the
top's own SRAMs.

What was not checked
====================

- After a reset, the start of every subchannel from phase 0 was simulated with a SYNC at edges 1, 2
  and 3 of the NCO's first frame and with none, and judged about 19 frames later with every
  increment at 0. Two SYNCs within the dividers' settling time were not tried, since the
  specification does not define them.
- The timing models were not compared with the netlists' timing. The shift models have not been read
  at the top.
- The timing models are written at the 125 MHz grade only. The trial at 115 MHz was run on the top's
  models, not the lane's, and on the release 2.0 build only.
- The top's LEF of release 2.1 was not compared with release 2.0's, since the 2.0 hand-off views were
  not kept. Only the routed DEFs' pin sections were compared.
- The flat view of the hand-off check has no sign-off figure to meet. Its slacks are recorded only.
- The chip example under Clocks reads the slow and fast corners only, with one register on each side.
- The forwarded clocks' latency is measured with the 20 fF load of the constraints. A chip whose load
  on ``clk_d2_out`` or ``clk_d4_out`` differs must time them flat or measure again.
- The sign-off runs of the release build left no check unrun, but their notes name what the checks
  leave out, for example the density rules in the design rule check and the inside of the kit's SRAM
  macros. The antenna figures of the hand-off LEF were not checked against the layout.
- The power figures leave out glitch power, because the workload's activity comes from a simulation
  without cell delays.
- The static drops hold for the sign-off's activity and feed points only. No dynamic drop was run.
- The paths behind the flat figures were traced on B0 at 125 MHz, at slow and fast, and the reset
  paths at slow only. Compact's were not traced. The reference registers were read on both products
  at both grades.
- Crosstalk is neither repaired nor checked at the top: the router's coupling repairs are off there,
  and no check of the sign-off or of the project measures coupling. This leaves open the
  asynchronous clears (``rst_n`` to every clear in test mode, and the lanes' ``rst_smp_n`` and
  ``rst_d4_n`` trees, which run long in the north band beside its east-west wires, where a coupled
  pulse could reset logic in mission mode) and the output buffers' SRAM inputs. In a trial on
  release 3.2 with the repairs on, the top's tree broke an antenna rule at a lane's ``clk_d4`` pin
  and the routing overflow around the output buffers grew (run record Repairs (release 3.2)). The
  trial was not repeated on releases 3.3 and 3.4. Each lane takes the repairs, on its resets and
  SRAM inputs among others, but its coupling is not measured either.
