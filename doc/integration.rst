==============================
Altair-CGT integration notes
==============================

``altair_cgt`` is handed to the chip as one hard block. It holds four copies of the lane partition
``cgt_lane`` and the top's own logic and SRAMs, routed up to TopMetal1, with a TopMetal2 supply grid
over the whole die. Every signal pin is on the south or the north edge. The chip sees one clock input
(``clk_smp``), two forwarded clocks, SYNC, one reset and the scan ports. The ports and their
behaviour are specified in the Altair-CGT interface specification, and the rules behind them in the
Altair-CGT specification. These notes give what the chip needs to place, time, test and feed the
block.

Views
=====

``make handoff`` writes the views into ``build/handoff/``. It takes them from the routed levels in
``build/altair_cgt`` and ``build/cgt_lane`` as they stand and rebuilds neither, so both levels and
the lane's abstract must be routed first (``make route-lane abstract-lane route-top``).

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``altair_cgt.gds``
     - the final layout, with the cells', SRAMs' and lanes' layouts merged in
   * - ``altair_cgt.lef``
     - the abstract: signal pins, supply pins (the TopMetal2 straps) and an obstruction over the
       whole die on every layer from Metal1 to TopMetal2
   * - ``altair_cgt_slow.lib``, ``altair_cgt_typ.lib``, ``altair_cgt_fast.lib``
     - the timing model at each corner, each written in a session of its own on the routed clock
       trees and extracted wires, from the functional constraints without their driving cells
   * - ``altair_cgt.v``, ``cgt_lane.v``
     - the final netlists; the top holds the lanes as ``u_lane0`` to ``u_lane3``
   * - ``altair_cgt.spef``, ``cgt_lane.spef``
     - the parasitics of each level as the flow extracts them
   * - ``altair_cgt.func.sdc``, ``altair_cgt.shift.sdc``
     - the block's constraints for the two modes
   * - ``pin_order.txt``
     - every south and north pin from the west, with its layer and position

The corners are those of the kit's libraries:

.. list-table::
   :header-rows: 1

   * - corner
     - cells
     - SRAMs
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C

The flow extracts one set of parasitics for each level with the platform's nominal rules and reads
it at every corner, and the hand-off carries every SPEF file that the flow writes, renamed after its
level. For flat timing of the whole block, read ``cgt_lane.spef`` once for each lane instance
(``read_spef -path u_lane0``, and so on) beside ``altair_cgt.spef``.

The constraints take their port delays from the mean clock arrival at the block's registers, which
they find with the sign-off command's SDC helper (``at_mean_arrival``). A tool that reads them needs
that helper, or the figures in Clocks below.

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
edge carries the scan ports: lane l's chains (``scan_in[2l]``, ``scan_in[2l+1]``, ``scan_out[2l]``,
``scan_out[2l+1]``) straight over lane l, and ``scan_clk``, ``scan_en``, ``test_mode`` and the top's
chains 8 and 9 at the middle. That makes 601 pins on the south edge and 23 on the north edge.

``pin_order.txt`` gives the coordinates. It is written by ``scripts/pin_order.py`` from the routed
DEF, one line a pin (edge, index from the west, name, direction, layer, x and y of the pin's centre
in um), and the script fails on a signal pin that is unplaced or on the east or west edge. In the
first routed pass every signal pin is on Metal2.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - use
   * - ``clk_smp``
     - input
     - 8.695 ns
     - every functional register, directly or through the dividers
   * - ``clk_d2``
     - ``clk_d2_out``
     - 17.39 ns
     - beam outputs
   * - ``clk_d4``
     - ``clk_d4_out``
     - 34.78 ns
     - beam inputs
   * - ``scan_clk``
     - input
     - 20 ns
     - every register in scan shift

The block's registers are clocked 5.1 ns after the ``clk_smp`` pin, within 0.25 ns, on every clock
and in both modes (a design value at the slow corner). The chip balances its own tree to that
figure, so that a chip register and the block's registers see the same edge together. The port
budgets count from that mean arrival, as in this table.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget from the mean arrival at the block's registers
   * - ``in*``
     - ``clk_d4``
     - change 1.5 to 13.3 ns after the edge
   * - ``out*``
     - ``clk_d2``
     - change 0.8 to 9.89 ns after the edge (7.5 ns before the next)
   * - ``sync``
     - ``clk_smp``
     - change up to 3.75 ns after the edge

The dividers run on ``clk_smp``, and every ``clk_d4`` edge is also a ``clk_d2`` and a ``clk_smp``
edge. The divided clocks leave the block on ``clk_d2_out`` and ``clk_d4_out``, taken after the test
multiplexers, so the block's constraints define them as generated clocks on those ports. The chip
times the beam ports against them. Their delay from the ``clk_smp`` pin was measured on the first
routed pass of the top (first outline), with 5% on-chip variation:

.. list-table::
   :header-rows: 1

   * - port, rising edge
     - slow
     - fast
   * - ``clk_d2_out``
     - 5.25 to 5.80 ns
     - 2.30 to 2.54 ns
   * - ``clk_d4_out``
     - 5.42 to 5.99 ns
     - 2.31 to 2.55 ns

The timing model knows only ``clk_smp``. It carries the tree as its clock tree path, relates the
beam ports' checks and delays to ``clk_smp`` and has no arc to the forwarded clock ports. In a chip
that reads the model, the forwarded clocks therefore get their latency from the table above, and
multicycle paths give back the windows of the divided clocks. An input is launched on a ``clk_d4``
edge and captured on the next one, four ``clk_smp`` periods later, and an output is launched on a
``clk_d2`` edge, two periods before the edge that captures it. With the block as ``u_cgt`` and the
chip's clock port ``chip_clk``, at the slow corner:

::

  create_clock -name clk_smp -period 8.695 [get_ports chip_clk]

  # Forwarded clocks
  # Their latency is the chip's own arrival at u_cgt/clk_smp plus the block's figure; the
  # figures below assume the chip's arrival is zero.
  create_generated_clock -name cgt_d4 -source [get_ports chip_clk] -divide_by 4 [get_pins u_cgt/clk_d4_out]
  create_generated_clock -name cgt_d2 -source [get_ports chip_clk] -divide_by 2 [get_pins u_cgt/clk_d2_out]
  set_clock_latency -source -max 5.99 [get_clocks cgt_d4]
  set_clock_latency -source -min 5.42 [get_clocks cgt_d4]
  set_clock_latency -source -max 5.80 [get_clocks cgt_d2]
  set_clock_latency -source -min 5.25 [get_clocks cgt_d2]

  # Beam inputs, captured on the next clk_d4 edge
  set_multicycle_path -setup -end 4 -to [get_pins u_cgt/in*]
  set_multicycle_path -hold -end 3 -to [get_pins u_cgt/in*]

  # Beam outputs, launched on a clk_d2 edge
  set_multicycle_path -setup -start 2 -through [get_pins u_cgt/out*]
  set_multicycle_path -hold -start 1 -through [get_pins u_cgt/out*]

This was read against the slow model of the first routed pass, in a small netlist with one chip
register on ``clk_d4_out`` driving ``in0_data[0]`` and one on ``clk_d2_out`` taking ``out0_data[0]``.
The input was timed over 34.78 ns with its hold on the launching edge, and the output over 17.39 ns
with its hold on the edge that launched it. Without the multicycle paths both were timed over one
``clk_smp`` period, and the output failed by 1.65 ns. A chip that times the block flat, from the
netlists and parasitics with ``altair_cgt.func.sdc``, gets the divided clocks from the block's own
definitions and needs neither the latencies nor the multicycle paths.

SYNC and reset
==============

``sync`` is sampled by a ``clk_smp`` register at the balanced leaf arrival. Its rising edge counts,
so a pulse may be longer than one cycle. If the register takes ``sync`` high at edge n, then from
edge n+8 on ``clk_d4`` rises at edges n+4m and ``clk_d2`` at edges n+2m. In between, the dividers only
lengthen a high or low phase, never shorten one, so ``clk_d2_out`` and ``clk_d4_out`` never carry a
phase shorter than two ``clk_smp`` cycles. A SYNC that finds the dividers in that phase already
changes nothing. The first valid port-0 beat with ``sof`` after a SYNC sets the frame number to 0,
which is the frame origin that the synthesis banks count from.

``rst_n`` is asynchronous and active low, and it resets the whole block. It must be held low for at
least 16 ``clk_smp`` cycles with ``clk_smp`` running. Every domain has left reset within 40 cycles of
``rst_n`` rising. Every ``rst_n`` must be followed by a SYNC before traffic, because the dividers and
the frame number restart with ``rst_n`` while the channelizer and the synthesis banks keep their own
phase. Until that SYNC, the block ignores every input beat and holds ``valid`` low on every output.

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
   * - ``func``
     - 0
     - 0
     - ``clk_smp``, with the divided clocks
     - ``altair_cgt.func.sdc``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` on all three roots
     - ``altair_cgt.shift.sdc``

Scan is full scan with mux-D flops. In ``shift`` every register shifts on ``scan_clk`` (50 MHz), the
reset synchronizers are bypassed, and ``rst_n`` must be held high. ``clk_d2_out`` and ``clk_d4_out``
carry ``scan_clk`` then. Every scan port keeps 40% of the 20 ns period outside the block (inputs
change 1.0 to 8.0 ns after the mean ``scan_clk`` arrival at the registers, outputs are taken up to
8.0 ns before the next edge). There are ten chains. Chains 2l and 2l+1 are lane l's, and 8 and 9 are
the top's. The lengths below are taken from the flow's chain lists (``scan_chains.txt`` of each level)
of the routed top and lane on the frozen outline. A chain that passes from one clock tree to another
has a lockup latch, which adds no shift cycle.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - flops each
   * - 0, 2, 4, 6
     - ``scan_in[2l]`` to ``scan_out[2l]``
     - 599
   * - 1, 3, 5, 7
     - ``scan_in[2l+1]`` to ``scan_out[2l+1]``
     - 598
   * - 8
     - ``scan_in[8]`` to ``scan_out[8]``
     - 757
   * - 9
     - ``scan_in[9]`` to ``scan_out[9]``
     - 756

A pattern therefore needs 757 shift cycles. ``make scan-shift`` shifts a pattern through every chain
and checks each length against these lists.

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

The abstract blocks every layer over the die, so the chip joins the block only on these straps. It
feeds them at a staggered array of points, not along every strap. These points are the chip grid's
connections to the block (bumps or the chip's own straps), and the block's sign-off takes them as
its power sources. On the frozen outline (die 4103.04 x 1712.34 um):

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
210 um apart. These are design values, and the static drop with them has not been run yet. The
specification's limit is 3% a rail, shared as 1.5% in the top and 1.5% in each lane, because the two
drops add. The lane's own sign-off feeds it over its TopMetal1 pins, which each net's TopMetal2 straps
cross every 90 um.
