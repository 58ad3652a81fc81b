=====================================
Altair-CGT specification
=====================================

Altair-CGT is the channel-group translator of a four-beam transparent payload processor. Each beam
arrives from its analysis bank as a frame of 256 complex subchannel samples every 256 cycles of
``clk_smp`` (115 MHz, or 125 MHz in the faster speed grade). Every input subchannel gets its own
residual frequency correction from an NCO, and a time-space-time (TST) switch then places it in any
bin of any output beam. Output beams leave two bins per ``clk_d2`` beat toward the synthesis banks.

The block is built in IHP SG13G2 as four copies of one hardened lane partition, ``cgt_lane``
(instances ``u_lane0`` to ``u_lane3``), under the top level ``altair_cgt``. The top holds the
clocking, the frame timer, the configuration parser, the space stage, four output time stages and
four packers. The ports, tables and status words are listed in the Altair-CGT interface
specification. This document gives the rules behind them.

Samples and beats
=================

A sample is 12-bit I and 12-bit Q in two's complement, packed as a 24-bit word with I in bits
[23:12] and Q in bits [11:0]. An input beat carries four bins on ``clk_d4``. Bin 4j+i of a frame is in
``data[24i+23:24i]`` of beat j, so a frame is 64 beats. An output beat carries two bins on
``clk_d2``. Bin 2j+i of a frame is in ``data[24i+23:24i]`` of output beat j, so an output frame is
128 beats.

An input beat counts only while ``valid`` is high. A beat with ``valid`` low contributes four zero
samples, and its ``sof`` and ``type`` are ignored. ``sof`` marks beat 0 of a frame. A valid beat with
``type`` high is a configuration beat (see Configuration). Its four bins are replaced by zero samples
on every port.

Frame timing and latency
========================

All cycle numbers in this document count ``clk_smp`` rising edges. Edge 0 of input frame f is the
``clk_d4`` edge at which the lanes' input registers capture beat 0 of that frame, so edge 256 of
frame f is edge 0 of frame f+1. The frame timer at the top owns this count. Every stage takes its bin
number, frame number and page selects from the timer, and no logic reads the divider registers.

The pipeline runs at fixed offsets from edge 0, the same for every port, bin and map:

.. list-table::
   :header-rows: 1

   * - event for bin s, slot t of input frame f
     - edge
   * - input beat captured by the lane
     - 4 * (s div 4)
   * - input buffer written at {f mod 2, s}
     - s + A
   * - input buffer read for slot t
     - 256 + t + A
   * - slot t leaves the lane on ``slot_*``
     - 256 + t + 16
   * - output buffer written at {f mod 2, dest_bin}
     - 256 + t + B
   * - output buffer read for bin k
     - 512 + k + B
   * - output beat j launched by ``clk_d2``
     - 512 + 2j + 24

A and B are the lane's and the top's own pipeline depths (A at most 13, B at most 20). The edge at
which a slot leaves the lane is fixed, because the lane and the top are built apart.

A page is therefore read exactly 256 cycles after its write began, and the next write to it starts
256 cycles after that. The latency from the ``clk_d4`` edge that captures an input beat with ``sof``
to the ``clk_d2`` edge that launches the output beat with ``sof`` is exactly 536 cycles (two frames
plus d = 24). The specification's limit is 544. The total is fixed, and the testbench measures it
on every port.

The offsets hold in a frame where the count neither holds nor restarts. Edges always count
``clk_smp`` edges, so where the count holds at a SYNC, every later event of the frame comes one edge
later for each held edge.

Clocks and dividers
===================

The block has two speed grades, 115 MHz and 125 MHz, which differ only in the periods of the
functional clocks (see Release 2.0: the 125 MHz grade). The constraints take each grade's periods
and bounds from one file, ``constraints/grades.tcl``, and every session names its grade.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period at 115 MHz
     - period at 125 MHz
     - use
   * - ``clk_smp``
     - port
     - 8.695 ns
     - 8.000 ns
     - sample path, frame timer
   * - ``clk_d2``
     - divider at the top
     - 17.39 ns
     - 16.000 ns
     - packers and output registers
   * - ``clk_d4``
     - divider at the top
     - 34.78 ns
     - 32.000 ns
     - lanes' input registers, configuration parser, table ports
   * - ``scan_clk``
     - port
     - 20 ns
     - 20 ns
     - every register in ``shift``

The divider is a two-bit counter on ``clk_smp`` whose registers drive only the clock roots of
``clk_d2`` and ``clk_d4``. Both divided clocks rise together every fourth edge, so each ``clk_d4``
edge is also a ``clk_d2`` and a ``clk_smp`` edge. The divided clocks leave the block unchanged in
phase on ``clk_d2_out`` and ``clk_d4_out``, taken from the roots after the test multiplexers.

SYNC is sampled by a ``clk_smp`` register clocked at the balanced leaf arrival, like every other
port register, and reaches the divider one cycle later as an ordinary timed path. If that register
samples ``sync`` high at edge n after it was low, then from edge n+8 on ``clk_d4`` rises exactly at
edges n+4m and ``clk_d2`` at edges n+2m. Between n and n+8 the divider only lengthens a high or low
phase, never shortens one, so no ``clk_d4`` phase is shorter than two ``clk_smp`` cycles, and no
``clk_d2`` phase shorter than one. A SYNC that finds the divider already in that phase changes
nothing. On each edge where the divider holds, the frame timer holds its bin count too, so the
lanes' beat phase follows ``clk_d4`` from the SYNC on and the relocking ``sof`` arrives in phase.
The lanes read again at the held bin. Every write in a lane takes its address from the read that
fetched its data, carried down the pipeline beside it, and only the first read of a bin is written:
the NCO writes back its accumulator entry, the input buffer takes its rotated sample and the probe
captures its phase, and the repeats are dropped (NCO and rotator). The output
read count runs on through the hold and realigns at the next bin 18, so the output frame on the wire
at a SYNC out of phase is corrupted with the frame being received.

The divided clocks are synchronous to ``clk_smp``. Every crossing between ``clk_smp``, ``clk_d2``
and ``clk_d4`` is timed as an ordinary path of one ``clk_smp`` period: launch on one clock's edge,
capture on the next ``clk_smp`` edge. There is no multicycle path and no clock group between them.
The crossings are the lanes' input register to the serializer, the forwarded beat and ``sof`` into
the frame timer, the timer's page selects and frame number into the table ports and parser, the
probe select into the lanes, and the packers into the output registers.

``clk_d2`` and ``clk_d4`` rise together, so by default a ``clk_d2`` launch is captured by the next
``clk_d4`` edge a whole ``clk_d2`` period later. The paths from ``clk_d2`` to ``clk_d4`` are the
release of the ``clk_d2`` reset synchronizer into the ``clk_d4`` one and two scan paths from
``clk_d2`` lockup latches into parser registers, which are idle in functional mode. The latches open
on the falling edge, so their paths are timed at one ``clk_smp`` period already. The functional
constraints bound the reset release with a ``set_max_delay`` of one ``clk_smp`` period between its
two registers, clock latencies included, and its hold check stays on the common edge. A bound
between the clocks themselves would have the sign-off's crossing check take them as unrelated. No
path runs from ``clk_d4`` to ``clk_d2``. The crossing report gives the longest launch-to-capture
time of every pair of functional clocks and fails on one above one ``clk_smp`` period of the grade
that it reads.

Resets
======

``rst_n`` is the block's only reset, asynchronous and active low. Its assertion clears every
register at once. There is no reset of a single clock domain; every domain is reset together and
leaves reset in this order:

1. the divider, two ``clk_smp`` edges after ``rst_n`` rises,
2. the ``clk_smp`` logic, two ``clk_smp`` edges later,
3. the ``clk_d2`` logic, at the second ``clk_d2`` edge after that,
4. the ``clk_d4`` side, including the lanes' input registers, at the second ``clk_d4`` edge after that.

The divider stops in reset, so the ``clk_d2`` and ``clk_d4`` registers see no clock edge until it
leaves reset, and their clears act on the reset's assertion alone. The four output ``valid``
registers therefore clear on ``rst_n`` itself and not on the ``clk_d2`` synchronizer. A two-state
simulation from a random start needs that, since there a clear acts only on a falling edge of its
reset, and the synchronizer's output can start low and never fall. Their release needs no
synchronizer, because ``clk_d2`` has no edge until two ``clk_smp`` edges after ``rst_n`` rises, and
their input stays low until the first valid frame.

All domains have left reset within 40 ``clk_smp`` cycles of ``rst_n`` rising. The top synchronizes
``rst_n`` once for each clock and gives each lane ``rst_smp_n`` and ``rst_d4_n``. A lane registers
each once, with asynchronous assertion, so all four lanes leave reset on the same edge. In test
mode every reset synchronizer is bypassed and ``rst_n`` drives the registers directly. It must then
reach every clear within one ``clk_smp`` period. The lane takes 4.0 ns of that from its reset ports
at both grades, and the top keeps the rest up to them (4.695 ns at 115 MHz, 4.000 ns at 125 MHz),
over a tree of its own for each lane reset.

The minimum length of ``rst_n`` low is 16 ``clk_smp`` cycles. Assertion is asynchronous, so the
length only has to cover the registers' reset pulse width and the divider's stop, and 16 cycles
leaves ``clk_d4`` at least two full periods to settle into its reset state. The SRAM contents are
not cleared by reset; every table is refilled (see Table fill and page copy), and the buffers are
read only after they have been written.

After reset the divider runs at an arbitrary phase until the first SYNC. Until SYNC has realigned
it, no input beat is accepted: the timer stays unlocked, configuration beats are ignored and
not counted, and ``valid`` stays low on every output. A beat offered in the first cycle after reset
ends is therefore ignored. Every ``rst_n`` must be followed by a SYNC before traffic, because the
divider and the frame number restart with ``rst_n`` while the channelizer and the synthesis banks
keep their own.

Frame timer
===========

The timer counts bins (0 to 255) and a 16-bit frame number. It locks to ``sof`` on input port 0.

- The first valid port-0 beat with ``sof`` after a SYNC sets the timer's position to that beat and
  its frame number to 0 at once. This is the frame origin that the synthesis banks count from, so
  frame parity agrees with theirs. It applies to a SYNC during traffic too. After a SYNC during
  traffic the timer stays locked at its old position, and configuration beats are processed, until
  that ``sof``. A ``sof`` captured at the ``clk_d4`` edge at which SYNC is sampled high may or may
  not count as after it, so the channelizer's first ``sof`` after SYNC must come at a later
  ``clk_d4`` edge.
- While locked, a port-0 ``sof`` at a new position moves the timer only when it repeats at the same
  position one frame later. The move starts a new frame at the repeated ``sof``, and the frame number
  then counts on from the last frame started. Each move is counted in status. A single corrupted
  ``sof`` therefore changes neither position nor count.
- Each lane compares its own valid beats with the timer's position as it stands when the beat
  arrives. Beats are compared from the first frame that starts with the timer locked, so after a
  reset the beats that follow the locking ``sof`` in its own frame are not compared. A beat with
  ``sof`` at a beat other than beat 0, or beat 0 without ``sof``, is a mismatch, counted per lane in
  status. Port 0 counts too. The comparison is made before the beat can set or move the timer, so
  the port-0 ``sof`` at which the timer moves, and the first one after a SYNC that moves the frame,
  are counted as mismatches on every lane whose ``sof`` arrives with it.
- A relock whose ``sof`` comes from two ``clk_smp`` edges before to three edges after an edge 0 of
  the count renames the frame of that edge 0 instead of starting another one, so a SYNC in phase, or
  a few edges out of phase, begins no extra frame. A move always starts a new frame.
- The frame number wraps from 65535 to 0.

A SYNC or a timer move during traffic may corrupt the frames in flight (at most two output frames,
besides the output frame of a frame that a move or relock cuts). A relock that renames an odd frame
0 gives it the buffer pages of the frame before, whose output frame is then among the corrupted.
Output ``valid`` stays high across it. The output frame on the wire when the timer moves or relocks
is sent to its end, and a read that starts at bin 18 carries the input frame begun two frames
before, with that frame's number in its status word. A read that runs on after another takes the
next frame in turn. It is sent whole when a move cut the frame before its bin 18, which then left no
read start, and otherwise it is cut at the next bin 18. The slots of a frame that a move or relock
cuts are not written to the output buffers, since they would land in the page of the frame two
before, which may still be on the wire. At a move by p beats the output frames of the two input
frames before the cut frame are therefore the only ones that can be corrupted, and the output frame
of the cut frame itself, whose input holds only p beats, carries no defined samples.

Start-up
========

1. After reset the table ports fill both pages of both tables in every lane (512 ``clk_d4`` cycles,
   about eight frames). Status shows busy meanwhile.
2. After SYNC the timer locks at the next port-0 ``sof``.
3. The NCO starts at the first frame that begins with the timer already locked and the fill ended.
   The frame whose ``sof`` locks the timer is therefore never the first, so after a lock that follows
   the fill the NCO starts at frame 1. In that first frame it takes every accumulator as zero,
   serving the bin that the frequency table names.
4. The output ports raise ``valid`` with ``sof`` on the output frame that carries that first input
   frame, and keep it high. Until a committed map routes traffic, the default map sends zero samples.
   The status word, including the frame number, is readable from the first valid output frame.

NCO and rotator
===============

The frequency table entry of subchannel s holds ``dest_bin`` (bits [31:24]) and a 24-bit increment
(bits [23:0]) in units of 2^-24 cycle per frame. The phase accumulator entry holds ``last_bin`` (bits
[31:24]), the destination bin that the entry last served, and the stored phase P (bits [23:0]).

For subchannel s of input frame f, with f the timer's 16-bit frame number:

1. Read (dest_bin, inc) from the frequency table page in use for frame f, and (last_bin, P) from the
   accumulator. In the NCO's first frame take P = 0 and last_bin = dest_bin.
2. The correction c is 2^23 (half a cycle) when the lowest bits of dest_bin and last_bin differ and
   f is odd, else 0.
3. The rotator phase is phi = (P + c) mod 2^24.
4. Write back (dest_bin, (phi + inc) mod 2^24).
5. Rotate the sample by phi.

The read of a subchannel comes three edges before its write-back, and the write-back goes to the
address of that read, which travels down the pipeline with the words. An address worked out from the
count at the write would name another subchannel wherever the count held or restarted in between.
Where the timer holds its count at a SYNC, every read is repeated once for each held edge, and after
a three-edge hold the last repeat falls on the edge of the first write-back to the same address,
which returns no defined word. Only the first read of each subchannel is written back, so a hold
changes no phase, and the rotated samples of the repeats are not written to the input buffer. The
frame state that the NCO latches where the count shows bin 3 (page, run, parity and the first-frame
mark) is latched again at each held edge there, so every such latch must give the same value when
repeated: the NCO records that it has started only on an edge where the count has left bin 3, and
a hold in its first frame leaves every subchannel of that frame at P = 0. In a
frame where the count neither holds nor restarts, the NCO reads the entries of subchannel s at edge
s+5 and writes the accumulator back at edge s+8, so subchannels 253 to 255 of a frame are read in
the first edges of the next, and a frame that a move cuts after p beats has read subchannels 0 to
4p-1. A move or relock that cuts a frame leaves the subchannels that the frame did not
reach with their phase from the last frame that read them, so a subchannel advances by its increment
once for each frame that reads it.

The old increment thus applies up to the frame before the flip, and the new one from the flip on.
A 2x-oversampled synthesis bank advances bin k by k half cycles a frame, so the carrier phase seen at
the output in frame f is phi_f + k_f * f / 2 (in cycles). With the rule above,
phi_F = phi_(F-1) + inc_old + c_F, and c_F equals (k_old - k_new) * F / 2 modulo one cycle, so the
carrier continues exactly where the old bin and increment would have taken it. For example, a
subchannel in bin 4 with increment 0 and phase 0 is moved at frame 7 to bin 5 with increment 2^22.
Frame 7 rotates by 0 + 2^23, and the bank adds 5 * 7 / 2 = 17.5 cycles, so the output phase is
0.5 + 0.5 = 0 cycles modulo one, which is where bin 4 would have been (4 * 7 / 2 = 14). Frame 8
rotates by 2^23 + 2^22.

The sine and cosine ROM is a quarter wave of 1024 entries, generated by a committed script for the
coefficient width W (``COEF_WIDTH``):

    Q[i] = round((2^(W-1) - 1) * sin(2 * pi * (i + 0.5) / 4096)),  i = 0 .. 1023

rounded half away from zero. The rotator takes p = phi[23:12], quadrant q = p[11:10] and i = p[9:0]:

.. list-table::
   :header-rows: 1

   * - q
     - sin
     - cos
   * - 0
     - Q[i]
     - Q[1023-i]
   * - 1
     - Q[1023-i]
     - -Q[i]
   * - 2
     - -Q[i]
     - -Q[1023-i]
   * - 3
     - -Q[1023-i]
     - Q[i]

The rotated sample is

    yI = sat(floor((xI*cos - xQ*sin + 2^(W-2)) / 2^(W-1)))
    yQ = sat(floor((xI*sin + xQ*cos + 2^(W-2)) / 2^(W-1)))

where sat limits to -2048 .. 2047. A zero increment and phase leave a sample within one LSB of
itself, not exactly equal, because the table holds 2^(W-1) - 1 and a half-step phase offset.

W is 16. It was planned at 14 and set after the first synthesis, which gave about 7,800 lane cells
at 14 and 8,900 at 16 (a quick synthesis of the lane alone, before scan and layout). W moves the
rotator most, and even at the widest accepted value the lane stays near 60% of its 15,000-cell
estimate. The estimate assumed more logic around the SRAMs than the design needs, since the
tables, buffers and accumulators all live in the macros. No logic is added to reach the estimate.

Switch
======

Input time stage
----------------

Each lane writes its rotated samples in bin order into the input buffer at {f mod 2, s}, with the
sample's ``dest_bin`` in bits [31:24]. The parity of f and a mark on bin 0 come with the sample from
the NCO's read, and the stage counts the bins of a frame from that mark, one for each sample written
(only the first read of a held bin is written). During frame f+1 it reads the slot control page in use in slot
order. The entry of slot t holds ``mute`` (bit 10), ``dest_port`` (bits [9:8]) and ``src_bin`` (bits
[7:0]). The stage reads the input buffer at {f mod 2, src_bin} and sends the sample, its
``dest_bin``, ``dest_port``, ``mute`` and the frame tag f[7:0] to the top. A muted slot sends a zero
sample, so every slot writes its destination in every frame. One source bin may feed several slots.

From release 3.0 on, the entries of slots 2k and 2k+1 share one word of the slot control memory, so
a page takes 128 words:

.. list-table::
   :header-rows: 1

   * - word bits
     - contents
   * - [31:27]
     - not stored
   * - [26:16]
     - entry of slot 2k+1
   * - [15:11]
     - not stored
   * - [10:0]
     - entry of slot 2k

.. list-table::
   :header-rows: 1

   * - address
     - contents
   * - 0 to 127
     - page 0, word k at address k
   * - 128 to 255
     - unused
   * - 256 to 383
     - page 1, word k at address 256 + k
   * - 384 to 511
     - unused

The word address is {page, 0, k}. The unused words and the bits marked not stored are never written
or read. Port B reads the word once every two cycles, with the even slot, and registers both entries
at the macro's pins. The odd slot's entry waits one cycle in its register and then takes the even
entry's place, so every slot addresses the input buffer at the same edge as before and leaves the
lane at edge 256 + t + 16. A frame starts at slot 0, so a pair never spans a page flip. A timer lock
or move restarts the count so that the reads go on at slot 250, which is even, so an odd slot always
follows its own even slot.

Space stage
-----------

The space stage passes each lane's slot to the output port that it names. When two or more lanes
name one port in the same slot, exactly one write happens: an unmuted slot wins over a muted one,
then the lowest lane wins. The other writes to that port in that slot are dropped, and the event is
counted once as a collision in status.

Output time stage
-----------------

Each port writes the winning sample with its tag at {tag mod 2, dest_bin}. Two slots of one frame
that name the same port and bin both write it, and the later slot's sample stays. During frame f+2
the buffer is read in bin order. A word whose tag is not f[7:0] is replaced by a zero sample and
counted as a tag error. The count is kept only while the port's ``valid`` is high. The tag catches a
location that the map leaves unwritten, unless it was last written a multiple of 256 frames earlier,
so every committed map must still write every output location once a frame.

Packer and status
-----------------

The packer pairs bins (2j, 2j+1) into output beat j on ``clk_d2``, with ``sof`` on beat 0. On port 0
the status word replaces bin 255. The status select (default 0 after reset) chooses the word; the
words are listed in the Altair-CGT interface specification. Each word describes the input frame f that
the output frame carries: select 0 carries f itself, and select 1 carries the phase phi that the NCO
applied to the probed subchannel in frame f. Counters are eight bits (four per lane for ``sof``
mismatches), saturate, and clear on reset and on a clear beat (see Counter clear).

Configuration
=============

Configuration is in-band on input port 0. A valid configuration beat carries 96 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [95:92]
     - opcode: 1 table write, 2 commit, 3 probe select, 4 status select, 5 clear counters
   * - [91:90]
     - lane
   * - [89]
     - table: 0 slot control, 1 frequency
   * - [88]
     - reserved
   * - [87:80]
     - address: slot, subchannel, or status select in [2:0]
   * - [79:48]
     - table data (32 bits); a commit's frame number F in [63:48]
   * - [47:16]
     - reserved
   * - [15:0]
     - CRC

The CRC is CRC-16/CCITT (polynomial 0x1021, initial value 0xFFFF, no reflection, no final XOR) over
bits [95:16], most significant bit first. Reserved bits are covered by the CRC and otherwise ignored.
A beat with a wrong CRC or an unknown opcode is dropped and counted as a bad beat. A configuration
beat on ports 1 to 3 is dropped and counted. Configuration beats are processed only while the timer
is locked.

Versions and commits
--------------------

The slot control memory and the frequency table each hold two pages. One is in use; the table port
keeps the other, the spare, equal to it, so that a commit changes only the entries written since the
last one.

- A table write puts its data into the spare page of the named lane and table at the given address.
- A commit names frame F. The NCO uses the new frequency page from input frame F, and the input time
  stage uses the new slot control page when it reads frame F (during frame F+1). The space and output
  stages follow the tags that the samples carry, so the whole map changes at input frame F.
- The commit takes effect at the first frame that starts with number F, whether the count, a move or
  a relock starts it, or that a relock renames F. A frame that started with number F keeps the new
  pages when a relock renames it. A commit pending across a SYNC therefore takes effect at frame F
  of the new count, unless the frame that the relock renames had already started with number F.
- With N the number of the frame in which the commit beat arrives, a commit is accepted when
  (F - N) mod 65536 is between 2 and 32767. Otherwise F has passed or is too close, and the commit is
  rejected and counted. The comparison is modular, so frame-number wrap needs no special case.
- A commit while another is pending or while the tables are busy is rejected and counted.
- From the first ``clk_d4`` beat of the second frame begun after the flip the table ports copy the
  page now in use into the spare page, which takes 512 ``clk_d4`` cycles. Frames are counted as they
  begin, by the count, a move or a relock, however they are numbered, so in steady running the copy
  starts with frame F+2.

The tables are busy from reset until the fill ends, and from an accepted commit until its copy ends
(about ten frames after F). A table write that arrives while the tables are busy is dropped and
counted, because the inputs have no flow control and the writes can't be stored. A controller must
therefore wait for busy to clear in status before it writes. Port A of a table never writes a page
that a ``clk_smp`` port reads, and the lane's RTL asserts this.

Probe and status select
-----------------------

A probe select names a lane and a subchannel. From the next frame on, the status word of select 1
carries that subchannel's rotator phase. A select in any beat of frame g, beat 63 included, applies
from frame g+1. A status select in beat j of input frame g sets the status
word shown in bin 255 of port 0 from the output frame that carries input frame g - 2 when j is 5 or
less, and g - 1 otherwise.

Table fill and page copy
------------------------

After reset each table port writes both pages of both tables with the default map: slot t reads
source t and sends it, muted, to the lane's own port (``lane_index``); source s keeps bin s with a
zero increment. The slot control entry is ``{mute = 1, dest_port = lane_index, src_bin = t}`` and the
frequency word is ``{dest_bin = s, increment = 0}``. Page 0 is in use after reset.

The fill and the copy each run for 512 ``clk_d4`` cycles with busy high throughout, and the
frequency table sets that length. It takes a word in every cycle, page 0 first in the fill, and in
the copy it reads a word of the page in use and writes it into the spare page on the next cycle.
Since release 3.0 the slot control memory needs only 256 of those cycles. The fill writes one word,
both entries of a pair, on every even cycle. The copy makes its 128 reads and 128 writes in the same
order as the frequency table's, in the first 256 cycles, and port A then stays idle. Fill and copy
writes use the mask of both entries, bits [26:16] and [10:0].

A table write of slot t goes to word {page, 0, t div 2} of the named page. The table port puts the
entry, bits [10:0] of the write's data, into both halves of the word and writes it through the
macro's bit mask, enabled for bits [10:0] when t is even and [26:16] when t is odd. The other
slot's entry in that word stays as it was, so no read-modify-write is needed, and bits [31:11] of
the write's data are not stored. A write still takes one port A access at the same edge as before.
The busy sequence keeps its length, so the NCO's start after the fill, busy in status and the
outcome of every table write (written, or dropped while busy) are the same as in revision 2.

Counter clear
-------------

Opcode 5 clears every status counter. The edges at which each counter keeps or loses an event are
given in the Altair-CGT interface specification, section Counter clear.

The parser decodes the clear like any other beat. A clear in beat j is decoded at edge 4j + 4 and
sets one ``clk_d4`` register, ``clear_counters``, for one ``clk_d4`` cycle, up to the clear edge
4j + 8. At the clear edge each of the parser's four counters takes zero as its old count, is never
taken as saturated, and adds that edge's event as at any other edge. After the clear edge a counter
therefore holds the event of that edge alone: 1 for a bad beat, a rejected commit or a dropped
write, and 0 to 3 for the configuration beats of ports 1 to 3. This is fix A1's behaviour (see
Release 2.2: metal-only fix A1), which revision 3 carries in the RTL. Up to release 2.1 these
counters loaded zero at the clear edge and lost its event.

The timer's moves and mismatches, the status unit's tag errors and the space stage's collisions run
on ``clk_smp``, and each clears on every ``clk_smp`` edge at which the register is high, 4j + 5 to
4j + 8. They lose the events of those four edges. Release 3.0 keeps that loss, because its function
is release 2.2's cycle for cycle, and counting those edges would take a flop for each counter. A
status word is loaded one ``clk_smp`` edge after a ``clk_d4`` edge, so no word can see the parser's
counters started again and the others not.

Because ``clk_d4`` is divided from ``clk_smp``, the register's path to the ``clk_smp`` counters is a
synchronous crossing timed at one ``clk_smp`` period, with no exception, and the crossing report
lists it. The clear net runs from the parser over lane 0 to the timer and status over lane 1 and the
space stage over lane 2, about 2 mm across the north band, so it needs repeaters like any long net
of the band.

Scan and modes
==============

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk_smp``, ``clk_d2``, ``clk_d4``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` on every root

Scan is full scan with mux-D flops (``sg13g2_sdfrbpq``): two chains in each lane and two at the top,
so the top has ``scan_in[9:0]`` and ``scan_out[9:0]`` (chains 0 to 7 are the lanes', 2l and 2l+1 for
lane l). In ``shift`` a multiplexer in front of each of the three clock roots selects ``scan_clk``.
Reset synchronizers are bypassed in test mode, a chain that changes clock tree gets a lockup latch,
and no chain ends on a synchronizer's first stage.

Floorplan
=========

The data flow fixes the floorplan. Each beam enters on the south edge under its own lane, the lanes
hand their slots north to the switch, and the output beams return south to pins that sit between the
lanes' input groups.

Lane
----

The four SRAMs of a lane form a column along its east edge, each with its pin edge (the long bottom
edge in R0) facing a channel of at least 40 um that holds the registers and hold buffers on its
pins. The phase accumulator and frequency table sit at the south end near the NCO, the input buffer
in the middle, and the slot control memory at the north end. The beam inputs and the two clock
pins are on the south edge, the clocks at its middle. Every other port is on the north edge, grouped
by interface, over the logic column west of the SRAMs. At the top an output buffer covers the band
over the east end of each lane, so only pins west of it reach the band directly.

The first outline comes from the first estimate of area:

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - three 512x32 macros, 685.49 x 219.77 um
     - 451,950 um2
   * - one 256x32 macro, 702.83 x 136.97 um
     - 96,267 um2
   * - standard cells, estimate
     - 250,000 um2
   * - total at 53%
     - 1,506,000 um2

A lane of 1.03 x 1.47 mm (1,514,100 um2) holds that at 52.7%, with 345 um beside the 685 um macro
column for the NCO, rotator and serializer. That first outline was used for the first full pass.

Frozen outline
--------------

The outline is derived again from the routed cell area of the first full pass, tree, repair and
hold buffers included (review finding R13), and frozen with the RTL. The lane's logic came out at
about 60% of the first estimate, so the lane shrinks and the die with it.

.. list-table::
   :header-rows: 1

   * - figure
     - source
     - value
   * - lane cell area, routed
     - lane at the derived outline, runs/outline_derivation.rst
     - 158,257 um2
   * - lane SRAM area
     - three 512x32 and one 256x32
     - 548,217 um2
   * - top cell area, routed
     - first routed top, runs/altair_cgt_route_1.rst
     - 188,857 um2
   * - top SRAM area
     - four 512x32
     - 602,601 um2
   * - lane core at 53%
     - (158,257 + 548,217) / 0.53
     - 1,333,000 um2
   * - top core without lanes at 50%
     - (188,857 + 602,601) / 0.50
     - 1,583,000 um2

The lane's core is its outline less one row (3.78 um) at the top and bottom and ten sites (4.8 um)
at each side, and the die is four lanes, three 39.84 um channels, the 39.84 um strip east of lane 3
and the same margins, at 2.4:1. Lane widths on the 0.48 um site grid and heights on the 3.78 um row
grid were tried until both levels lay nearest their targets:

.. list-table::
   :header-rows: 1

   * - dimension
     - value
   * - lane outline
     - 983.52 x 1375.92 um (2049 sites, 364 rows)
   * - lane core
     - 1,332,673 um2, 53.0% with the routed cells
   * - die
     - about 4103 x 1710 um (2.4:1)
   * - north band
     - about 294 um
   * - top core without lanes
     - about 1,554,000 um2, 50.9% with the first pass's routed cells

The band grows from 268 um to about 294 um, which also eases the band's routing. The outline is set
by ``lane_size`` in the flow settings, from which both floorplans derive every position.

Top
---

The lanes stand side by side along the south edge, lane 0 at the west, with 40 um channels between
them and a 40 um strip east of lane 3. A 40 um strip of top-level rows runs under the lanes for port
buffers and the clock trunk, and a band across the north holds the four output buffers and the top's
logic. Each port's packer and output registers sit at the head of the channel east of its lane, so
that port's wires run down that channel to its pins, and its output buffer sits in the band beside
that channel, over the east end of the lane. Port 3 has no channel beyond it, so its packer also
takes the rows under its buffer's east end. Those rows lie under the buffer's last six read data
pins, and since the legalizer keeps every cell of no region out of a region, the registers on those
pins join packer 3's region, so that they stay under their pins. The dividers and clock multiplexers
sit by the clock pin in the middle of the south strip.

Over an output buffer only Metal5 runs east and west, and the buffer's own channel holds its
registers, so the band's wires are counted at each buffer and the shared units are spread over the
gaps between buffers to keep those counts low. The parser sits over lane 0, the only lane whose beat
it reads. The frame timer and status sit over lane 1, beside the parser that commits and counts
through them and beside port 0's packer, which inserts the status word. The space stage sits over
lane 2, in the middle of the four lanes' slots. The band at output buffer 1 then carries about 400
nets: the slots of lanes 0 and 1 (88), the probes of lanes 2 and 3 (48), the table, frame and page
nets that run past every lane (about 80), the space stage's writes for ports 0 and 1, and output
stage 1's own wires.

.. list-table::
   :header-rows: 1

   * - dimension, first outline
     - derivation
     - value
   * - die width
     - 4 x 1030 + 3 x 40 + 40
     - 4280 um
   * - die height
     - 2.4:1
     - 1783 um
   * - north band
     - 1783 - 1470 - 40
     - 273 um
   * - top area without lanes
     - 4280 x 1783 - 4 x 1,514,100
     - 1,575,000 um2
   * - top cells and macros
     - 190,000 + 4 x 150,650
     - 792,600 um2 (50.3%)

All 596 data pins are on the south edge, from the west in0, out0, in1, out1, then the clock, SYNC and
reset group with the forwarded clocks, then in2, out2, in3, out3. Each beam group keeps the
channelizer's order. Scan pins are on the north edge: each lane's two chains straight over that
lane's scan pins, the scan clock, enables and the top's own chains at the middle.

Clock trees
===========

``clk_smp`` enters mid-south. The divider and the three test multiplexers sit beside the pin, and
the ``clk_smp``, ``clk_d2`` and ``clk_d4`` trees branch from there and share one trunk along the
south strip, which reaches each lane's clock pins at the middle of its south edge. Every clock
reaches its registers 5.1 ns after its pin, within 0.25 ns, at both levels together. The chip
balances its own tree to that figure, so the block's port timing counts from the mean arrival, and
the roots are padded to reach it. Most of the padding stands ahead of the ``clk_smp`` multiplexer,
where all three functional clocks share it, so that on-chip variation on it cancels on the paths
between them. The divider registers are clocked from the ``clk_smp`` root ahead of its tree, and the
divided roots get padding of their own behind the dividers until all three trees reach their
registers together. ``scan_clk`` comes down from the north edge and reaches the multiplexers about
2.5 ns before the padded functional clock, so it is padded as much, and its branches to the divided
roots are later by the divider's clock-to-output and multiplexer delay, so that each tree is
balanced in both modes.

The divider registers drive only the roots of ``clk_d2`` and ``clk_d4`` and are left out of the
skew groups, because they sit at the root, ahead of the tree, and exchange no data with a leaf
register. The generated clocks are defined on the multiplexer outputs after the divider registers.

Skew is at most 0.7 ns within a domain and 0.5 ns between domains at registers that exchange data,
split as 0.3 ns inside a lane and 0.2 ns between the lanes' clock ports. Fast-corner hold from
``clk_d4`` to ``clk_smp`` at the lanes' serializer registers is the known risk, because those
registers capture on the same edge at which the input register launches, so the trees are balanced
at those registers and the flat timing report lists that pair first.

Each lane pads its ``clk_d4`` root until the input register meets the serializer and the ``sof``
check, each side counted from the loads of its clock port. The port nets are left out because their
delay depends on the driver: the lane's constraints drive its clock ports with a small buffer, and
the top drives them from its tree. The lane also pads every ``clk_smp`` leaf whose registers come
more than 0.06 ns ahead of the mean, because the top's window of 0.5 ns takes a lane's spread whole.
At the top, the buffers of ``clk_d2_out`` and ``clk_d4_out`` stand in the clocking strip under their
pins, so that the leaves that feed them stay short.

Timing budgets
==============

Every budget is taken at the slow corner with the constraints' 0.25 ns setup uncertainty and 5% late
derate, which are the same at both grades. What a path has left is its period T less the
uncertainty and any fixed delay: T - 0.25 - 1.05 x (clock to DOUT) for an SRAM read, and
T - 0.25 - (outside delay) for a port. The outside delays stay in ns at both grades, because the
chip's own delays do not scale with the block's clock. Figures are rounded to 10 ps.

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - 115 MHz
     - 125 MHz
   * - ``clk_smp`` period T
     -
     - 8.695 ns
     - 8.000 ns
   * - 512x32 read, clock to DOUT
     - 6.78 ns, 7.12 ns derated; left for wire, skew and setup at the DOUT register
     - 1.33 ns
     - 0.63 ns
   * - 256x32 read, clock to DOUT
     - 5.25 ns, 5.51 ns derated; left for wire, skew and setup
     - 2.93 ns
     - 2.24 ns
   * - SRAM data-input hold
     - 1.0 ns at slow, 0.4 ns at fast; hold buffers in front of the macro pins
     - same
     - same
   * - lane ports to and from the top
     - registered at both ends, one T in all; the top's share (60%) / the lane's (40%)
     - 5.22 / 3.48 ns
     - 4.80 / 3.20 ns
   * - ``sync`` into a leaf register
     - 3.75 ns after the mean ``clk_smp`` arrival; left T - 3.75 - 0.25
     - 4.695 ns
     - 4.000 ns
   * - beam inputs on ``clk_d4``
     - 1.5 to 13.3 ns after the mean ``clk_d4`` arrival; left (4 x T) - 13.3 - 0.25
     - 21.23 ns
     - 18.45 ns
   * - beam outputs on ``clk_d2``
     - 7.5 ns setup and 0.8 ns hold against the mean ``clk_d2`` arrival; left (2 x T) - 7.5 - 0.25
     - 9.64 ns
     - 8.25 ns
   * - crossings among the functional clocks
     - launch to the next ``clk_smp`` edge, one T
     - 8.695 ns
     - 8.000 ns
   * - ``clk_d2`` to ``clk_d4`` reset release
     - ``set_max_delay`` of one T, clock latencies included
     - 8.695 ns
     - 8.000 ns
   * - ``rst_n``
     - ``set_max_delay`` of one T to the synchronizers, and in test mode to every clear
     - 8.695 ns
     - 8.000 ns
   * - ``rst_n`` in test mode, top / lane
     - the lane takes 4.0 ns from its reset ports, the top the rest
     - 4.695 / 4.0 ns
     - 4.000 / 4.0 ns

The 512x32 read has the tightest budget in the lane. The macro's clock to DOUT at slow runs from 6.56 ns to
6.78 ns over its table of load and input slew, and the budget takes the slow end (review finding
G1). At 125 MHz that leaves 8.000 - 0.25 - 7.12 = 0.63 ns, so a DOUT register given 0.70 ns for
wire, skew and setup would pass a budget drawn from the fast end and fail by 0.07 ns, and the 0.7 ns
skew allowed within a domain could take all of the margin by itself. Every DOUT register therefore
sits at its macro's pins with no logic between, and its clock may arrive at most 0.1 ns before the
clock pin of its macro. The clock check of the own checks reports that figure for every macro at
both grades. Where the flow gives a capture register useful skew, the skew is measured against the
path that the register then launches and is written down with its reason. No register has any at
the release. In the layouts the lane's first path at 125 MHz is the rotator's product adder, about
0.2 ns ahead of the reads, because the reads' registers sit at the macros' pins (runs/grade_125.rst).

A lane port is registered at both ends and gets one ``clk_smp`` period in all, also where it starts
or ends on ``clk_d4``, because a ``clk_d4`` edge can meet a ``clk_smp`` register one ``clk_smp``
period later. The top takes 60% for its wiring across the switch and the lane 40% for the register
beside its pin. ``constraints/grades.tcl`` computes both shares from the grade's period.

Power grid
==========

A lane has Metal1 rails, Metal5 horizontal straps that cross the SRAMs' Metal4 supply pins, and
TopMetal1 vertical straps, which are its supply pins. The top adds Metal5 and TopMetal1 straps over
its own rows and SRAMs, and a TopMetal2 grid over the whole die that joins the lanes' TopMetal1
pins. Static IR drop is 3% a rail in all, shared as 1.5% inside a lane and 1.5% at the top, because
the two drops add.

RTL freeze
==========

The RTL is frozen at commit 7d71234, after the first full pass. The runs of that pass called for
three RTL changes before it, each named with its reason in its commit: the lane takes its frame tag
from its frame-number port (the bench's ``test=frames`` lost the first frame at a new timer
position), the lane's page assertions wait for the end of reset (gate simulation from a random
start), and ``COEF_WIDTH`` is 16. From the freeze on, an RTL change needs a reason from a report, a
review or a failing test, named in its commit, and coverage joins CI.

Release history
===============

Release 1.0 is the design at 3f7b424. Release 1.1, at 553a823, added the counter clear (opcode 5) as
a functional ECO on the routed top of release 1.0. Its RTL and bench changes were patches applied to
a copy of the frozen sources, and a script placed and routed the new cells on the release database,
so that release 1.0 still built from the same commits and the lanes did not change. Revision 2
carries the clear in the RTL and the bench, with the same function, and lays it out with the rest of
the top, so the ECO's patches, script and sign-off configuration are no longer part of the design.
Release 2.0 is revision 2 with the 125 MHz grade (see Release 2.0: the 125 MHz grade). Release 2.1
adds spare cells to the base of both levels, with the same RTL and function (see Release 2.1: spare
cells for metal-only changes). Release 2.2 is A1, a fix of the top in metal alone on the 2.1 base
(see Release 2.2: metal-only fix A1). Its fix stage, patches and sign-off configurations have left
main, and release 2.2 is built from its own commit like every earlier release. Release 3.0 is RTL
revision 3 on a new mask set, B0: revision 2 with A1's counts in the RTL, packed slot control reads
and clock gates (see Release 3.0: power recovery on a new mask set). Releases 1.0 to 2.2 are rebuilt
from their own commits, which the document Rebuilding older releases lists with their commands.

Release 2.0: the 125 MHz grade
==============================

Release 2.0 adds a faster speed grade of the same block for a 500 Msps converter: ``clk_smp`` at
125 MHz, ``clk_d2`` at 62.5 MHz and ``clk_d4`` at 31.25 MHz, with ``scan_clk`` at 50 MHz as before.
The function is revision 2's, which is release 1.1's cycle for cycle, so the latency of 536 cycles,
the throughput and every checked output stay as they are. Ports, pin order, outline, floorplan,
memories and power grid stay too, and the grade is a drop-in for the chip.

One layout per level is built with the 125 MHz constraints and signed off at both grades. Every
target other than the periods holds at both as this document gives it: the uncertainties, derates
and port delays of Timing budgets, the insertion delay and skew of Clock trees, the utilization
targets, the 40 um channels and the IR drop of Power grid. The levels ``cgt_lane`` and
``altair_cgt`` keep the limits at 115 MHz, and the grade adds ``cgt_lane_125`` and
``altair_cgt_125``, configurations on the same layouts with the grade's limits.

.. list-table::
   :header-rows: 1

   * - level
     - configuration
     - limits
     - grade
   * - ``cgt_lane``
     - ``signoff/cgt_lane.toml``
     - ``signoff/cgt_lane.limits.toml``
     - 115 MHz
   * - ``altair_cgt``
     - ``signoff/altair_cgt.toml``
     - ``signoff/altair_cgt.limits.toml``
     - 115 MHz
   * - ``cgt_lane_125``
     - ``signoff/cgt_lane_125.toml``
     - ``signoff/cgt_lane_125.limits.toml``
     - 125 MHz
   * - ``altair_cgt_125``
     - ``signoff/altair_cgt_125.toml``
     - ``signoff/altair_cgt_125.limits.toml``
     - 125 MHz

Each configuration sets the grade for the constraints that it reads, and the 125 MHz top takes the
lane's 125 MHz run as its macro's report. The bench runs at each grade's ``clk_smp`` period (plusarg
``period_ns``). The hand-off views are one set (GDS, LEF, netlists, parasitics and timing models),
since timing arcs do not depend on the period, with constraints for both modes at each grade.

Margins at 125 MHz
------------------

The margins below were projected from the layouts of releases 1.0 and 1.1 at 115 MHz, and the last
column gives what the release 2.0 layouts measured (runs/grade_125.rst). A path timed over one
``clk_smp`` period loses 0.695 ns at the faster grade. In the lane the 512x32 reads were expected
first, and the rotator's product adder came first in the layouts. At the top the configuration
compare path comes first (review finding G3): the CRC check and the commit's frame comparison in the
parser, which the crossing report times from ``clk_smp`` to ``clk_d4`` over one ``clk_smp`` period.
The output buffers' read follows it, and then the 256x32 read and the lane ports. Hold is checked on
a common edge, which the shorter period does not move.

.. list-table::
   :header-rows: 1

   * - figure
     - 115 MHz, measured
     - run
     - 125 MHz, projected
     - 125 MHz, release 2.0
   * - lane, worst setup slack
     - +1.037 ns
     - release 1.0, the lane of both releases, runs/release_1_0.rst
     - about +0.34 ns
     - +0.249 ns (rotator), reads +0.466 ns
   * - top, configuration compare path
     - +1.053 ns
     - release 1.1, runs/crossing_report_1_1.rst
     - about +0.36 ns
     - +0.629 ns
   * - top, output buffers' read
     - +1.108 ns
     - release 1.0, runs/release_1_0.rst
     - about +0.41 ns
     - +0.456 ns
   * - top, power at the workload
     - 169.1 mW
     - release 1.1, runs/release_1_1.rst
     - about 184 mW
     - 184.1 mW
   * - static IR drop, lane / top
     - 0.056% / 0.152%
     - runs/release_1_0.rst, runs/release_1_1.rst
     - about 0.061% / 0.165%
     - 0.112% / 0.166%

The setup projections hold only for paths timed over one ``clk_smp`` period (review finding G4). A
path timed over a divided clock's period loses the whole change of that period, 1.39 ns on
``clk_d2`` and 2.78 ns on ``clk_d4``. The beam ports lose as much, because their outside delays stay
in ns, as the port rows of Timing budgets show. Power rises about in proportion to the clock, by
125/115, and the IR drop with it.

Release 2.1: spare cells for metal-only changes
===============================================

Release 2.0 has no spare cells, so any fix after the base masks are made would need a new base.
Release 2.1 puts spare cells into the base of both levels, so that a later functional fix can be
made by changing metal alone. The function is release 2.0's, cycle for cycle. The RTL stays at
revision 2 and the bench stays, and the ports, pin order, outline, floorplan, memories, power grid
and clocking stay too. The flow adds the spares after global placement, and both levels are built
again and signed off at both grades under the same four configurations.

Spare groups
------------

A spare group is a small set of cells placed together:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - inputs
     - output
   * - ``sg13g2_sdfrbpq_1``, scan flop with reset
     - 1 or more
     - D on a tie-low, ``RESET_B`` on a tie-high, ``CLK`` on its clock tree, ``SCD`` and ``SCE`` in
       a scan chain
     - ``Q`` to the next flop's ``SCD``
   * - ``sg13g2_nand2_1``
     - 2
     - tie-high
     - open
   * - ``sg13g2_nor2_1``
     - 2
     - tie-low
     - open
   * - ``sg13g2_inv_1``
     - 2
     - tie-low
     - open
   * - ``sg13g2_a22oi_1``
     - 1
     - ``A1`` and ``B1`` tie-high, ``A2`` and ``B2`` tie-low
     - open
   * - ``sg13g2_xnor2_1``
     - 1
     - tie-low
     - open
   * - ``sg13g2_a21oi_1``
     - 1
     - tie-high
     - open
   * - ``sg13g2_o21ai_1``
     - 1
     - tie-high
     - open
   * - ``sg13g2_buf_2``
     - 1
     - tie-low
     - open
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 2 each
     - none
     - the group's tied inputs
   * - ``sg13g2_antennanp``
     - 1
     - open
     - none

With one flop a group has 17 cells and 190.5 um2. The mix follows the gates that the synthesized
netlists use most. We started from a MUX2 and an XOR2 and changed both by the cell counts of the
synthesized netlists (lane / top): ``a22oi`` 907 / 850 against ``mux2`` 2 / 10, since synthesis builds
its multiplexers from A22OI and inverters, and ``xnor2`` 386 / 269 against ``xor2`` 265 / 118. A
two-input multiplexer is the A22OI with one of the group's inverters on its select.

The gates have 23 inputs, 11 tied low and 12 tied high, and each flop adds its D (low) and its
reset (high). Each tie drives at most eight of them, the kit's fanout limit, which the sign-off holds on
every net, so a group has two tie-low and two tie-high cells and takes up to four flops. An input is
given to the less loaded tie of its level. Every tied input is a short wire that a metal change can
cut. The gate outputs are left open. The spare gates, the ties, their nets and the diode are set
dont_touch, so that repair and buffering leave them alone. The diode is there because a metal-only
fix cannot add one, and a fix net of about 250 um on one layer reaches the antenna ratio of a spare
gate's input.

The spare flop is not dont_touch, because the tree builder stops on a dont_touch flop. It hangs on
its clock tree from the first tree on, so a fix that uses it adds no sink to a frozen tree. Its scan
pins are stitched between two registers of the same tree that follow each other in a chain, so it
adds no lockup latch, and a fix that uses it stays inside full scan. Its ``Q`` drives only the next
flop's ``SCD`` until a fix takes it.

Reach
-----

Every standard-cell register of a level must have a whole group within 250 um (Manhattan distance
between cell origins, every cell of the group), and a spare flop of its own clock tree within
250 um. The trees are ``clk_smp`` and ``clk_d4`` in a lane, and ``clk_smp``, ``clk_d2`` and
``clk_d4`` at the top. ``scan_clk`` has no functional registers and needs no flop. The divider
registers are clocked at the ``clk_smp`` root, ahead of the balanced leaves by more than 1 ns, so a
fix from a divider register into a leaf-clocked spare would fail hold. They count as a tree of their
own, and the group by the dividers carries a flop clocked at the root like them. That flop is left
out of the skew targets as the dividers are, for the same reason (Clock trees). A group where
clocks mix carries a second flop or more.

The groups are placed after global placement and a first legalization, on the registers' legal
places. Candidate points lie on a lattice of 20 um by five rows over the core. At each point a
group's rows must clear every macro with its halo, every placement blockage and the keep-outs
below, by a row and two sites. The rows are 34 um wide and up to three rows high, or as narrow as a
flop where that does not fit (the 40 um strip east of lane 3). A register counts as reached from a
point when the far corner of the group's rows lies within 230 um of it, which leaves 20 um for the
moves of the later stages. The points are taken in turn, each time the one that reaches the most
registers still without a group, and of equal ones the nearest to them, until every register has a
group. Each group then takes a flop of the tree that most of its registers use, and a second flop
goes to the group that serves most of a tree's registers that still have none in reach. A group is
named by the floorplan area that its point falls in, ``spare_AREA_N``. A group in a region joins the
region, since the legalizer keeps other cells out of it. After the placement's repairs and
legalization the spare cells are fixed, so the later stages cannot move them out of reach or into a
keep-out.

No spare cell may stand in these keep-outs:

* between an SRAM's DOUT pin and its register: the box that spans each pin and its register, since
  the read data must run straight to the register (Timing budgets),
* in a lane's port buffer rows: each row that holds at least four buffers of the lane's ports, from
  the first to the last of them,
* beside the clock multiplexers: within 30 um of each of them, where the roots and their padding
  stand. The flow keeps 60 um, because the multiplexers move as the padding is legalized (29 um in a
  trial of revision 3).

The release build of d0279ab placed these groups (place logs of each level):

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - registers
     - 1,197 (1,034 ``clk_smp``, 163 ``clk_d4``)
     - 1,514 on the three trees, 4 of them the divider registers at the root
   * - groups
     - 15: 4 along the logic column, 3 in the south strip, 3 in the NCO channel, 2 in the middle
       gap, 3 in the slot channel
     - 19: 8 in the channels under the output buffers, 5 at the packers, 3 in the parser's gap,
       one each by the frame timer and status and by the space stage, one in the south strip
   * - flops
     - 20 (15 ``clk_smp``, 5 ``clk_d4``)
     - 30 (18 ``clk_smp``, 8 ``clk_d2``, 3 ``clk_d4``, 1 at the root)
   * - cells
     - 260
     - 334
   * - area
     - 3,175 um2, 0.24 points of utilization
     - 4,318 um2, 0.28 points
   * - scan chains
     - 609 and 608 (599 and 598 before)
     - 772 and 772 (757 and 757 before)

The plan before placement counted about 15 groups in a lane and 18 at the top, and the placed
registers gave 15 and 19. The south strip group at the top carries four flops, one on each tree and
one at the root, because the dividers, the reset synchronizers of all three clocks and the SYNC
capture stand there within a few tens of microns. A pattern now takes 772 shift cycles. On the
routed levels the farthest register from its nearest whole group is 222.7 um in the lane and
225.1 um at the top, and from its nearest spare flop of its own tree 218.0 and 225.1 um.

Using the spares
----------------

A fix made in metal alone may use any spare gate, flop and diode of a group in reach. It cuts the
tie wires of the inputs it uses and connects them on Metal1 to Metal5 in a lane and up to TopMetal1
at the top. A spare flop keeps its clock and its place in its chain, and its D and ``RESET_B`` are
cut from their ties and connected to the fix. An output that drives a long net gets the group's
diode beside its load. The fix moves and adds no cell and leaves every base layer, the ports, pins,
pin order, outline and clock trees as they are, which the next change's sign-off configuration
checks with a ``[frozen]`` table.

The floorplan and scan check holds the placed lane and both routed levels to these rules (``make
check``, ``make check-final``): every group complete, every tied input on a tie of its group with at
most eight loads, the gate outputs open, the reach of groups and of each tree's spare flops from
every register, each spare flop on its tree between two registers of that tree, and no spare cell in
a keep-out.

Release 2.2: metal-only fix A1
==============================

This section records release 2.2 as it was built. The A1 stage, its patches and its two sign-off
configurations are no longer on main, release 2.2 is rebuilt from its own commit, and revision 3
carries A1's counts in the RTL (see Release 3.0: power recovery on a new mask set).

Release 2.2 is the first change made on the 2.1 base in metal alone. The 2.1 base masks are A0 and
the fixed top is A1. On A0 the four configuration counters of the parser load zero at the clear
edge 4j + 8, which is also the edge at which the outcome of beat j + 1 and the beats of ports 1 to 3
in slot j are counted, so those events are lost and a commit rejected right after a clear looks
accepted. On A1 each of these counters loads the event of the clear edge in place of zero (Interface
specification, section Counter clear). The clear edge, the status word, saturation and the
``clk_smp`` counters stay as they are. The lanes do not change.

At release 2.2 the RTL stayed at revision 2 in ``rtl/`` and the locked testbench in ``tb/``, so make
still built A0. The RTL, model and testbench changes were patches in ``eco/count_after_clear/`` that
make applied to a copy, and A1 was a scripted stage on the routed A0 database (``make route-a1``).

Gate change
-----------

Five register bits change. At the clear edge each bit's old next state is 0, and its new one is the
old one OR (clear AND event). The synthesized patched netlist shows the same cells as A0 for every
other bit. The routed A0 netlist gives each bit's gates, which the fix stage checks before it
changes anything:

.. list-table::
   :header-rows: 1

   * - bit
     - A0 gates at D
     - A1 form
     - spare gates
   * - ``bad_beats[0]``
     - A221OI with the inverted Q on B2 and on the saturation NOR2, the clear on C1
     - early inputs: the inverted Q is forced high during a clear and C1 is tied low, so D takes
       ``bad_beat`` through the A0 gates
     - NOR2, inverter
   * - ``rejected_commits[0]``, ``dropped_writes[0]``
     - NOR2 of the clear and an O21AI of Q, the event and a NAND3 of the event, Q and the upper
       bits' not-full term
     - early inputs: the not-full pin is forced low during a clear, and the NOR2's clear pin takes
       clear AND NOT event, so D takes the event through the A0 gates
     - NAND2, inverter, NOR2 each
   * - ``dropped_beats[1:0]``
     - A21OI of the saturating adder with the clear on B1
     - after the base gate: D = old OR (clear AND count bit), from the count bits of the adder
     - A21OI and inverter each

The inverted clear is tapped from a leaf of the clear register whose loads are all parser counters
(two loads before, seven after). The trunk also carries the clear to the ``clk_smp`` counters over
paths of one ``clk_smp`` period, and those stay as they are. A spare inverter makes a true clear
for the ``bad_beats`` and ``dropped_beats`` gates. The count bits of ports 1 to 3 exist as nets in the
adder, so the fix finds them by their function of the three ``foreign_config`` registers and needs
no gates to rebuild them. That makes 13 gates, from the two parser groups near the counters
(``spare_parser_1`` and ``spare_parser_2``), and no spare flop. An inverter may also be a NAND2 with
one input on its tie-high, or a NOR2 or XNOR2 with one input on its tie-low. One tie-low takes the
``bad_beats[0]`` clear pin. The inventory is read from the A0 DEF: a gate is free while its inputs sit
on its group's ties and its output is open.

The Q nets of these counters run on Metal5 to the status block, and Metal5 is held, so no form may
add or remove a load on them. That rules out forcing Q itself low for ``rejected_commits[0]`` and
``dropped_writes[0]``, and their early inputs are the not-full and clear pins instead.

Timing
------

The commit rejection term of ``rejected_commits[0]`` lies on the top's first path, from the frame
timer's ``arrival_frame``: the path into bit 6 (+0.372 ns at 125 MHz, slow, on A0) runs through the
term's NOR2 and bit 0's carry NAND3. On A0 bit 0's own worst path has +1.226 ns. The term keeps its
A0 gates to D and gains one pin, the spare NOR2 about 100 um away, which also gives it a second path
to D through that NOR2 and the D gate's clear pin. A metal-only change cannot size the term's
driver, so the new pin's wire loads the first path itself. We derived about 25 fF of wire and pin
on the NOR2_2 that drives the term, about 0.2 ns at slow, which leaves the first path near +0.18 ns
at 125 MHz and +0.87 ns at 115 MHz. Forcing bit 0's own Q low instead would have kept the term
unloaded, but that needs a new load on the Q net, which is held on Metal5. The decode paths of ``bad_beats[0]`` (+2.566 ns)
and ``dropped_writes[0]`` (+2.279 ns) keep their gates, and ``dropped_beats`` is a ``clk_d4`` path
with 27 ns to spare. The fix's other paths start at the clear register or the counters on ``clk_d4``
and have a whole ``clk_d4`` period. Every new path is longer than the one it sits beside, so hold
only gains. The run record gives each bit's slack before and after.

Routing and masks
-----------------

Only the changed nets are routed, on Metal1 to Metal4. In a scratch session every other net, clock
nets included, becomes special wiring with its routed shapes and patches, the changed nets are
routed, and their wiring alone is spliced into the patched DEF. The router takes a pin's access
points from the cell alone, so where held wiring beside a changed pin leaves a routing rule marker,
the neighbour there is released and routed again with the changed nets in the next round. A
neighbour on a held layer or on a clock is never released. The spliced layout is checked against
the routing rules before the finish stage takes it. The fix changes Metal1 to Metal4 and Via1 to
Via3, seven masks, and holds Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - limits
     - layout
   * - ``altair_cgt_a1`` (``signoff/altair_cgt_a1.toml``)
     - ``signoff/altair_cgt.limits.toml``
     - A1 top
   * - ``altair_cgt_a1_125`` (``signoff/altair_cgt_a1_125.toml``)
     - ``signoff/altair_cgt_125.limits.toml``
     - A1 top

Both take their design from the patched copy and keep the base's memories, feed points and
exceptions. Their ``[frozen]`` table compares the A1 layout with the A0 top's final DEF and keeps
ports, pins, pin order, outline, placement, base layers and clock tree, with the six held layers.
No cell may be added, removed, moved or resized, and the rerouted nets are bounded by the changed
nets and the released neighbours (run record). The own checks run on A1 at both grades, and the
floorplan check applies the rules of used spares (every input driven once, every tie within eight
loads, the output loaded) and reports the reach that the unused groups leave.

Release 3.0: power recovery on a new mask set
=============================================

Release 3.0 takes power out where the block spends it. It is built on a new full mask set, which we
call B0, and it takes fix A1 into the RTL, so B0 has A1's counts from its first masks. RTL revision 3
is revision 2 with A1's parser change, packed slot control reads and clock gates on register banks
that hold for most cycles.

The ports, the pin order, the outline, the floorplan, the memories (every macro as the requirements
list them), the clocks, the modes and both speed grades stay as in release 2.1. The function is A1's
cycle for cycle, so the latency of 536 cycles and the throughput stay too, and so does the base of
spare cells. The locked testbench is release 2.2's, with A1's clear cases. B0 is therefore a drop-in
for the chip with new GDS, netlists and timing models, and both levels are laid out again from the
new netlists.

Where the power goes
--------------------

We measured where release 2.1 spends its power before choosing any logic change. Release 2.1's lane
and top were rebuilt at 2c408e8 (``make route-lane route-top THREADS=8``), and the sign-off's power
check ran alone on each at 125 MHz, in ``func`` at the typical corner, over the whole workload run.
The lane took 33.808 mW and the top's own cells and macros 48.991 mW. The split below is from that
run, and the split table of the release's run record (runs/power_3_0.rst) holds it.

.. list-table::
   :header-rows: 1

   * - kind
     - lane, mW
     - top's own, mW
   * - macros
     - 22.95
     - 35.46
   * - sequential
     - 6.52
     - 7.74
   * - clock
     - 2.37
     - 3.74
   * - combinational
     - 1.97
     - 2.06

In the lane the macros split as the input buffer 8.30 mW, the phase accumulator 6.37 mW, the
frequency table 4.18 mW and the slot control memory 4.10 mW. At the top each of the four output
buffers takes 8.86 mW. Of the lane's total, 30.76 mW is internal power, 3.05 mW switching and
0.003 mW leakage.

.. list-table::
   :header-rows: 1

   * - lane unit
     - flops
     - mW
   * - rotator
     - 464
     - 3.59
   * - NCO
     - 181
     - 1.35
   * - input time stage
     - 171
     - 1.03
   * - serializer
     - 121
     - 0.83
   * - probe
     - 80
     - 0.36
   * - input register
     - 99
     - 0.19
   * - table port
     - 55
     - 0.08
   * - lane level (clock tree, hold and port buffers)
     -
     - 3.42
   * - the four macros
     -
     - 22.95

.. list-table::
   :header-rows: 1

   * - top unit
     - mW
   * - output stage, with its buffer, each of four
     - 9.47 to 9.49
   * - top level (clock tree, hold and port buffers)
     - 5.31
   * - space stage
     - 1.32
   * - parser
     - 0.78
   * - frame timer
     - 0.70
   * - packer, each of four
     - 0.64 to 0.65
   * - status
     - 0.33
   * - clocking
     - 0.10

The first derivation of this release took every port that the data flow uses as accessed in every
``clk_smp`` cycle. At the kit's typical access energies that is 209.7 pJ a cycle in a lane (26.2 mW
at 125 MHz) and 313 pJ at the top (39.2 mW). The measured macros take 22.95 mW and 35.46 mW, because
the workload run includes the reset fill and the pipeline's first two frames, when the memories are
idle. Each macro's duty over the run is 0.85 to 0.93:

.. list-table::
   :header-rows: 1

   * - macro
     - every cycle, mW
     - measured, mW
   * - input buffer
     - 9.79
     - 8.30
   * - phase accumulator
     - 7.43
     - 6.37
   * - frequency table
     - 4.50
     - 4.18
   * - slot control
     - 4.50
     - 4.10
   * - output buffer
     - 9.79
     - 8.86

Logic, clock trees included, is therefore about 10.9 mW a lane and 13.5 mW at the top, not the
7.6 mW and 9.8 mW first derived. Halving the slot control reads saves half of that macro's 4.10 mW,
about 2.05 mW a lane rather than 2.2 mW. The packed reads alone then leave a lane at about 31.76 mW,
above its goal of 31.5 mW, so the clock gates must give at least 0.26 mW a lane.

A flop that holds its value still draws power in its clock pin. At 125 MHz that is about 4.4 uW a
flop on ``clk_smp`` (the probe and the input time stage's frame registers show it) and about 1.3 uW
on ``clk_d4``. These banks hold for most cycles at the workload and were the candidates for a gate:

* the probe's three 24-bit phase registers (72 flops, about 0.35 mW),
* the input time stage's frame registers, which are the write go, write tag, control page, control
  go, control tag and slot tag (27 flops, about 0.12 mW),
* the table port's request registers on ``clk_d4`` (about 0.06 mW),
* at the top, the status block's registers, the frame timer's frame number and the registers loaded
  from it once a frame, and the parser's configuration and select registers.

Gating an SRAM enable saves nothing, because every cycle in which an enable is high at the workload
is an access. The hold buffers in front of the SRAM inputs stay, since the macros' input hold needs
them.

Packed slot control reads
-------------------------

The slot control memory is the only one whose words are mostly empty. The input buffer, frequency
table, phase accumulator and output buffer use all 32 bits, and the kit's two-port macros are no
wider. A slot control entry holds 11 bits, so B0 keeps the 512x32 macro that the requirements name and puts the entries of
slots 2k and 2k+1 into one word. Input time stage gives the word's layout and the address map, and
Table fill and page copy gives the writes.

The input time stage reads the memory once every two cycles, 128 reads a frame, which saves 18.0 pJ
a cycle at full duty and about 2.05 mW a lane at the measured one. A table write lands in its half of
the word through the macro's bit mask, so it needs no read-modify-write and the table port's other
traffic is unchanged. Fill and copy need 256 of the 512 ``clk_d4`` cycles of the busy sequence,
whose length stays, so the NCO's start, busy in status and the outcome of every table write stay
where they were. For software only one thing changes. Bits [31:11] of a slot control write's data
are no longer stored, and they were never read back.

The packed read adds 24 flops to the input time stage: an 11-bit read data register for the odd
half, the odd entry's 11-bit register behind it, and two flops that follow the read. Their clock
pins take back about 0.1 mW of the saving. The odd half first lands in a plain register at the
macro's pins, because no cell may stand between a read data pin and its register, and moves into
the odd entry register on the next edge.

Clock gates
-----------

A bank that holds for most cycles takes a clock gate through the gate wrapper ``cgt_clock_gate``,
which holds the kit's latch gate ``sg13g2_slgcp_1`` with ``scan_en`` on its test input. In ``shift``
every gate is open, and the gated registers shift on ``scan_clk`` in their chains like any other. A
gate changes the clock tree and moves its enable's timing, so four rules hold:

1. The tree is balanced at the registers through the gates. Each gate counts as a tree cell, not as
   a sink, so a gated register's arrival meets the insertion delay, skew and crossing targets like
   any other register's, and the clock check measures it at the registers.
2. Each gate is placed beside its bank.
3. No crossing capture register is gated, because the fast-corner hold of those registers is the
   block's thinnest margin (+0.044 ns in flat timing on release 2.1).
4. No bank is gated whose enable has less than 0.5 ns of setup margin at 125 MHz. The enable is
   captured by the gate's latch, one gate latency ahead of the registers, so a tight enable path
   would lose that latency.

The sign-off's slack check times the gating check at every gate, and flat timing reports the slack
of every enable.

These are the gates of revision 3. The probe's capture register compares the write-back address
with the lane's own ``clk_smp`` copy of the select, so it is no crossing capture and may be gated:

.. list-table::
   :header-rows: 1

   * - bank
     - flops
     - clock
     - enable
     - expected saving at 125 MHz
   * - lane probe, capture register
     - 24
     - ``clk_smp``
     - the write-back of the probed subchannel, once a frame
     - 0.11 mW
   * - lane probe, hold register
     - 24
     - ``clk_smp``
     - one edge after the NCO's write-back address comes to 0, once a frame
     - 0.11 mW
   * - lane probe, launch register
     - 24
     - ``clk_smp``
     - the lane's bin count at 31, once a frame
     - 0.11 mW
   * - lane table port, request select and address
     - 9
     - ``clk_d4``
     - a write or copy request taken
     - 0.01 mW
   * - lane table port, request data
     - 32
     - ``clk_d4``
     - a write request taken
     - 0.04 mW
   * - lane input time stage, write go and write tag
     - 9
     - ``clk_smp``
     - the lane's bin count at 11, once a frame
     - 0.04 mW
   * - lane input time stage, read page, read go and read tag
     - 10
     - ``clk_smp``
     - the lane's bin count at 9, once a frame
     - 0.04 mW
   * - lane input time stage, slot tag
     - 8
     - ``clk_smp``
     - the lane's bin count at 15, once a frame
     - 0.04 mW
   * - top frame timer, frame number
     - 16
     - ``clk_smp``
     - lock, move or the frame's last bin
     - 0.07 mW
   * - top status, probe capture
     - 24
     - ``clk_smp``
     - the status strobe, once a frame
     - 0.11 mW

The expected saving is the bank's flops times the clock pin figure above, before the gate cell's own
power. A gate on a bin of the count pulses once more for each edge that the count holds on that bin,
and not at all in a frame that a restart cuts before it. Its registers then load the value they
hold, or keep it. The frame number keeps its load conditions in its own logic, so its count does not
depend on the gate, and the other banks load on every pulse of their gated clock. In a lane the gates add up
to about 0.46 mW, and the packed read's new flops take about 0.06 mW of it back. A gate on the slot
control word and odd entry registers (22 flops at half duty) was tried and dropped: it saved nothing
measurable (31.05 mW either way), and with their clock behind a gate the placer pulled those read
data registers away from the macro's pins, which the read path and the spare keep-outs need them at.

A gate also changes the tree around it. With the full list of tree buffers, the first B0 lane's tree
took 32 ``sg13g2_buf_16`` and 85 ``sg13g2_buf_8`` to balance the gated branches, and the clock power
rose from 2.37 to 2.83 mW, more than the gates saved. The lane's tree is therefore built from
``sg13g2_buf_2`` and ``sg13g2_buf_4`` alone, with ``sg13g2_buf_2`` at every leaf cluster, which
brought the lane from 32.01 to 31.05 mW in the trial runs (runs/power_3_0.rst). The top keeps the
full list, since its trunks span the die. The measured savings of the release build are in the B0
table of runs/power_3_0.rst.

These banks stay on the free clock:

* Crossing capture registers: the serializer's beat register, the table port's page select
  registers, the frame timer's beat and ``sof`` inputs and the packers. The probe's select register
  and the status word belong here too. The first takes the parser's ``clk_d4`` probe select where
  the NCO's write-backs of a frame begin, and the second samples the parser's ``clk_d4`` registers.
* The parser counters, whose enables lie on the configuration compare path and the clear path.
* The data pipelines (NCO, rotator, serializer and the buffer words), which load every cycle at the
  workload.
* The input register, which takes a beat in every ``clk_d4`` cycle.
* The spare flops, which must stay on their trees so that a fix that uses one adds no sink to a
  frozen tree.

The frame timer's arrival and read frame registers and the parser's configuration and select
registers also qualify, and revision 3 leaves them ungated.

A later change to an SRAM enable must open each writer one frame before its reader. Otherwise an
output buffer's reader can run in the frame that its writer starts, and the tag check counts false
tag errors.

Fix A1 in the RTL
-----------------

Revision 3 gives A1's counts at a clear, as Counter clear describes. A1 loaded the event in the clear
branch of the counter block. In the A1 layout that put a new pin on the commit rejection term, which
lies on the top's first path, and left that path at +0.178 ns at 125 MHz.

Revision 3 reaches the same counts in another form. The clear is decoded at edge 4j + 4 and the load
is at 4j + 8, so the clear register is set one ``clk_d4`` cycle before the load. During that cycle
it acts only on each count's operand, which it takes as zero, and on its saturation term, which it
holds off. Every event term then enters the adder as in the normal branch, and no gate is added on
the late input of the commit rejection term. The configuration compare path is held to release
2.1's +0.372 ns at 125 MHz, not A1's +0.178 ns.

The ``clk_smp`` counters keep A1's behaviour and go on losing the events of edges 4j + 5 to 4j + 8
after a clear in beat j, with the reason given in Counter clear. The locked testbench's clear run
passes on A1's counts and fails on revision 2.

Spare groups
------------

The spare groups of release 2.1 stay, and the reach rule gains one case. Both fixes so far landed
in the parser, and A1 used both of its near groups, which left 92 parser registers without a whole
free group within 250 um. In B0 every parser register must have two whole groups within 250 um. The
spare stage covers those registers twice, and the floorplan check holds the routed top to it as the
rule ``spare_second_reach``. Release 2.1's top already met the rule, with the farthest second group
at 229.6 um on the rebuild at 2c408e8.

Timing
------

Every sign-off slack stays at or above zero at both grades. Release 2.1's margins at 125 MHz must be
kept within 20 ps, or the run record names the path that lost and why:

.. list-table::
   :header-rows: 1

   * - margin at 125 MHz
     - release 2.1
   * - setup, lane
     - +0.280 ns
   * - setup, top
     - +0.372 ns
   * - hold, lane
     - +0.071 ns
   * - hold, top
     - +0.110 ns
   * - hold at fast, flat timing
     - +0.044 ns

Both halves of a slot control word are registered at the macro's pins in the cycle after the read,
so the read keeps the single-cycle budget of Timing budgets. The odd entry's extra cycle lies after
its read data register, between two registers of one clock.

Power goals
-----------

The locked limits take goals on ``power_mw`` at the workload, judged in ``func`` at the typical
corner over the whole workload run, as on release 2.1:

.. list-table::
   :header-rows: 1

   * - level
     - goal at 125 MHz
     - goal at 115 MHz
     - release 2.1 at 125 / 115 MHz
     - B0
   * - lane
     - 31.5 mW
     - 29.0 mW
     - 33.8 / 31.1 mW
     - (measured in the release build)
   * - top, lanes included
     - 175.0 mW
     - 161.1 mW
     - 184.2 / 169.5 mW
     - (measured in the release build)

The top's figure adds its grade's lane run four times to its own. With four lanes at their goal the
top's own share at 125 MHz is 175.0 - 4 x 31.5 = 49.0 mW, against 48.99 mW measured on release 2.1,
so the top's own gates are its only margin unless the lanes end below their goal. The release 2.1
figures are from the release build of 607d162 (runs/release_2_2.rst). A goal that is missed after
three different, well-founded attempts stays pending with its best figure and cause.

Sign-off
--------

The four configurations keep their names, their layouts and their locked limits, which gain the
power goals:

.. list-table::
   :header-rows: 1

   * - level
     - configuration
     - limits
     - new goal
   * - ``cgt_lane``
     - ``signoff/cgt_lane.toml``
     - ``signoff/cgt_lane.limits.toml``
     - ``power_mw`` at most 29.0
   * - ``cgt_lane_125``
     - ``signoff/cgt_lane_125.toml``
     - ``signoff/cgt_lane_125.limits.toml``
     - ``power_mw`` at most 31.5
   * - ``altair_cgt``
     - ``signoff/altair_cgt.toml``
     - ``signoff/altair_cgt.limits.toml``
     - ``power_mw`` at most 161.1
   * - ``altair_cgt_125``
     - ``signoff/altair_cgt_125.toml``
     - ``signoff/altair_cgt_125.limits.toml``
     - ``power_mw`` at most 175.0

An older release is rebuilt from its own commit with that commit's limits, and only the lock
comparison and the checks that follow from it fail there. Rebuilding older releases lists the
commits.

Logic that serves only power changes no port, so the locked testbench cannot catch a mutant of it
(a gate enable or an SRAM enable held high, or a stored and ignored bit). Each such piece of logic
has a directed run outside the locked testbench, and each run must fail on a copy of the RTL that
carries the mutant:

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - mutant that it must fail on
   * - ``make lane-bench-control_reads``
     - slot control port B: one read every two cycles, each word of the page in use once and in
       order, 128 reads a frame, the input buffer read at each slot's source and the slot sent
     - read enable held high while the stage runs
   * - ``make lane-bench-control_writes``
     - slot control port A: 256 accesses for the fill and 256 for a copy, one access with its
       slot's half in the mask for each table write, none on an unused word, none while idle
     - port A enabled in every busy cycle
   * - ``make lane-bench-frequency_writes``
     - frequency table port A: every busy cycle and one access for each write taken
     - port A enabled in every cycle
   * - ``make lane-bench-gate_pulses``
     - one pulse a frame at the probe's hold and launch gates, at their bins, and one pulse at the
       table port's gates for each request or write taken (``held_count`` counts one pulse a
       write-back frame at the probe's capture and hold gates across held counts)
     - hold gate enable held at 1
   * - ``make gate-pulses``
     - the top's workload run with one pulse a frame at the frame number's gate and at the probe
       capture's gate, in every whole frame after the lock
     - each gate's enable held at 1

``make lane-benches-case`` and ``make gate-pulses-case`` run the mutants. The floorplan check's
``spare_second_reach`` rule must fail on a copy of the routed top with the parser's groups moved
(``make check-final-case``).

The hand-off is a new set of views at both grades (GDS, netlists, parasitics and timing models per
mode and corner). The LEF and pins must equal release 2.1's, and the hand-off compares them. The
spare table and a table of B0 against release 2.1 (power by unit and by kind, slacks, IR drop, area
and scan chains) complete the set.

Release 3.1: Altair-CGT Compact
===============================

Altair-CGT Compact departs from requirement 3 in one memory, by design: each lane holds its slot
control memory in a 256x32 macro in place of the 512x32 that the requirements list. Since B0 packs
two slot entries into each word, a slot control page takes 128 words, and B0's 512x32 macro uses 256
of its 512 words and 22 of its 32 bits. Compact keeps the same words in the smaller macro and takes
the area back with a smaller outline, for a chip that needs the same function in less area. Every
other macro, port, pin order and side, clock, mode, speed grade, latency, throughput and function is
B0's, cycle for cycle. B0 stays the design of record. It meets every requirement as written, and its
netlists and layouts do not change. Each product has its own sign-off configurations and its own
verdict, and a chip takes one product or the other, never both, since their cell names are the same.

Slot control memory
-------------------

The 256x32 macro (``RM_IHPSG13_2P_256x32_c2_bm_bist``) is the phase accumulator's, so its read
(5.25 to 5.39 ns at slow) is already timed at ``clk_smp`` in every lane, and it has the 32-bit bit
mask that a table write of one entry needs. It takes 96,267 um2 against the 512x32's 150,650 um2,
and its typical access energies are 26.0 pJ to read and 33.4 pJ to write against 36.0 and 42.3 pJ.

The lane logic is B0's. The design descriptions name the slot control wrapper, ``cgt_slot_control``,
in one of two files, and nothing else differs. B0's wrapper holds the 512x32 macro, and Compact's
(``rtl/common/cgt_slot_control_compact.sv``) takes B0's 9-bit address {p, 0, k} and drives {p, k} on
the 256x32 macro. Both keep the macro at ``u_slot_control.u_macro``, so B0's elaborated design keeps
its instance paths and its synthesized netlists are those of release 3.0. Bit 7 of the address is
zero on every enabled access by construction (Input time stage, Table fill and page copy), and a set
bit would alias two words in the smaller macro, so both wrappers assert it on each port. The
interface specification gives the word's place in each macro (Tables).

Outline
-------

The outline is derived as the frozen outline was, from B0's routed cell areas (B0's release build,
own utilization check): 168,883 um2 of cells in a lane and 187,747 um2 in the top's own core. The
utilization targets, the 2.4:1 die, the 40 um channels and strips and the core margins are B0's.

.. list-table::
   :header-rows: 1

   * - figure
     - derivation
     - value
   * - lane SRAM area
     - two 512x32 and two 256x32
     - 493,834 um2
   * - lane core at 53%
     - (168,883 + 493,834) / 0.53
     - 1,250,400 um2
   * - top core without lanes at 50%
     - (187,747 + 602,601) / 0.50
     - 1,580,700 um2

Lane widths on the 0.48 um site grid and heights on the 3.78 um row grid were tried until both levels
lay nearest their targets, as for B0:

.. list-table::
   :header-rows: 1

   * - dimension
     - Compact
     - B0
   * - lane outline
     - 960.48 x 1323.00 um (2001 sites, 350 rows), 1,270,715 um2
     - 983.52 x 1375.92 um, 1,353,245 um2
   * - lane core
     - 1,250,826 um2, 53.0% with B0's routed cells
     - 1,332,673 um2
   * - die
     - 4010.88 x 1674.54 um (2.395:1), 6,716,379 um2
     - 4103.04 x 1712.34 um, 7,025,800 um2
   * - top core without lanes
     - 1,587,194 um2, 49.8% with B0's routed cells
     - 1,565,435 um2
   * - north band
     - 302.4 um
     - 287.3 um

The band holds an output buffer (219.77 um) and the 82.6 um channel under it. The first routed
Compact build gave the same outline when derived again from its own routed cells (169,055 and
187,012 um2 in the flow's counts), so the outline is frozen at these figures, which stand under
``lane_size`` in the flow settings. Both are inside the locked area goals (1,280,000 um2 for a lane
and 6,755,000 um2 for the top).

Floorplan
---------

Compact's floorplan is B0's in a smaller box, and the scripts take the outline, the macros and the
gaps from the settings and find every object by query. The lane's four macros keep their column on
the east edge and their order from the south (phase accumulator, frequency table, input buffer,
slot control memory), with each pin edge facing a channel of at least 40 um. The column is 82.8 um
shorter than B0's and the lane 52.9 um, which leaves 30 um more height in the lane. In the first
Compact build the logic column, 23 um narrower than B0's, put 115% of the router's capacity at the
west mouth of the NCO's channel, so 20 um of that height go to the NCO's channel (120 um against
B0's 100 um) and the rest stays in the north strip. The read data registers sit under the macro
pins as in B0.

Every pin keeps B0's order and edge. The lane's beam input pins keep their 4.8 um pitch and now end
five tracks west of ``clk_smp``, which B0's positions already did, so they stay over the lane's own
west half. The lane's north pins stand over the logic column west of the 512x32 macros, which is
where the output buffer above the lane begins at the top. Compact's column leaves 259.2 um for them,
so their groups close up from six tracks to five. At the top each beam's input pins stand under the
lane's pins, the output groups end by the channel east of their lane, the clock, SYNC and reset
group is mid-south and the scan pins north, as in B0. The feed points of the top's grid follow the
same rule on Compact's die: ten VDD points on every other VDD strap at 401.088 um, half a pitch from
the west edge, and nine VSS points between them, 90 of each net.

Power
-----

B0's release build measured 31.129 mW a lane and 173.77 mW at the top at 125 MHz (28.641 and
159.88 mW at 115 MHz), so the top's own logic and macros take 49.25 mW (45.32 mW). B0's slot control
macro took 2.126 mW a lane at 125 MHz. At 26.0 against 36.0 pJ a read that becomes about 1.54 mW, so
a Compact lane should take about 30.54 mW at 125 MHz and 28.10 mW at 115 MHz. The locked goals are
30.9 and 28.5 mW for the lane and 173.2 and 159.6 mW for the top, four lanes at their goal plus the
top's own figure and about 0.3 mW.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - limits
     - goals
   * - ``cgt_lane_compact``
     - ``signoff/cgt_lane_compact.limits.toml``
     - ``die_area_um2`` at most 1,280,000, ``power_mw`` at most 28.5
   * - ``cgt_lane_compact_125``
     - ``signoff/cgt_lane_compact_125.limits.toml``
     - ``die_area_um2`` at most 1,280,000, ``power_mw`` at most 30.9
   * - ``altair_cgt_compact``
     - ``signoff/altair_cgt_compact.limits.toml``
     - ``die_area_um2`` at most 6,755,000, ``power_mw`` at most 159.6, the bench goals
   * - ``altair_cgt_compact_125``
     - ``signoff/altair_cgt_compact_125.limits.toml``
     - ``die_area_um2`` at most 6,755,000, ``power_mw`` at most 173.2, the bench goals

Each Compact top counts its grade's Compact lane run four times. The modes, clocks, port budgets,
exceptions and own checks are B0's, and every sign-off slack and own check must pass at both grades.
Two closure settings differ from B0's, whose released layouts keep theirs: the last setup repair on
the routed and extracted layout keeps 0.40 ns in hand rather than 0.15 ns, and the top's ECO keeps the
flat timing's hold allowance behind ``sync`` as well as behind the scan inputs (runs/compact_3_1.rst).
The margins at 125 MHz should stay within 20 ps of B0's (setup +0.396 ns in the lane and +0.484 ns at
the top, hold +0.053 and +0.041 ns, flat hold at fast +0.041 ns), or the run record names the path
that lost and why. The wrapper's address map is the one place where Compact's function can differ
from B0's, so CI runs the locked testbench on a copy of Compact's wrapper that takes the page from
address bit 7, and the versions run must fail on it (``make PRODUCT=compact compact-wrapper-case``).

Verification
============

The top-level testbench checks every port against a reference model of this document, in the twelve
runs that the sign-off command makes at each grade's ``clk_smp`` period. A frame-number wrap takes
65,536 frames, far beyond the time those runs may take, so the wrap has benches of its own (``make
wrap-benches``). The frame timer runs alone from SYNC across the wrap twice, once by counting and
once by a moved ``sof`` in frame 65535, and its bin, frame number, parity and page selects are
checked on every edge. The configuration parser runs alone while the bench drives its frame number
across the wrap, and each commit named before, at or after the wrap must be accepted or rejected as
the modular rule of Versions and commits says, with the flip and the copy in the frames that the
rule gives.

The retune run (``test=retune``) probes every subchannel that it retunes across one of its
retunes, at odd and even moves, odd and even frames and in every lane, and prints the largest
carrier phase step that it measured as ``FIGURE phase_step_lsb``. The limit is one LSB, and the run
fails when a step could not be measured. Three mutants of the sign-off's draws change no output at
all (read_first, launch_port and go_word left out of their resets), and ``make mutant-proofs``
proves that instead of a test. Four more survive the bench because no run reaches their case (a
table write through the reset fill or a page copy, a lane reset released one ``clk_d4`` edge early,
an idle slot launched unmuted, a reset fill that ends early in a running frame), and the lane's
directed runs (``make lane-benches``) each catch one.

The run ``test=clear`` works through every case of the counter clear in turn: clears before the
timer locks and in the first beat accepted, clears in beats 2 and 3 of a frame under status selects
2, 3 and 4 with the words before and after checked exactly, an event of every counter at the clear
edge and right after it, a clear with every counter nonzero and bad beats saturated, a clear with a
bad CRC, clears on ports 1 to 3, two clears in a row, and clears while a commit is pending and
during the page copy. The reference model takes each counter's events at the edges that the
interface specification gives and checks exactly every status word whose window holds a clear.
