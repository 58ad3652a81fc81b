===================================
Altair-CGT interface specification
===================================

This is what is seen at the ports of ``altair_cgt`` and ``cgt_lane``, and what software can set and
read. The rules behind it are in the Altair-CGT specification. Cycle and edge numbers count
``clk_smp`` rising edges from edge 0 of an input frame, the ``clk_d4`` edge that captures its beat 0.
Both products, B0 and Altair-CGT Compact, show exactly this at their ports, cycle for cycle. They
differ only in the macro that holds the slot control memory (see Tables).

Top-level ports
===============

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - function
   * - ``in0_data`` .. ``in3_data``
     - 96
     - in
     - ``clk_d4``
     - four bins, bin 4j+i of beat j in [24i+23:24i], I upper
   * - ``in0_sof`` .. ``in3_sof``
     - 1
     - in
     - ``clk_d4``
     - beat 0 of a frame
   * - ``in0_valid`` .. ``in3_valid``
     - 1
     - in
     - ``clk_d4``
     - the beat counts
   * - ``in0_type`` .. ``in3_type``
     - 1
     - in
     - ``clk_d4``
     - configuration beat
   * - ``out0_data`` .. ``out3_data``
     - 48
     - out
     - ``clk_d2``
     - two bins, bin 2j+i of beat j in [24i+23:24i]
   * - ``out0_sof`` .. ``out3_sof``
     - 1
     - out
     - ``clk_d2``
     - beat 0 of an output frame
   * - ``out0_valid`` .. ``out3_valid``
     - 1
     - out
     - ``clk_d2``
     - the beat carries a frame
   * - ``clk_smp``
     - 1
     - in
     -
     - sample clock, 115 or 125 MHz by grade
   * - ``sync``
     - 1
     - in
     - ``clk_smp``
     - realigns the dividers and the frame origin
   * - ``rst_n``
     - 1
     - in
     - async
     - active-low reset, at least 16 ``clk_smp`` cycles
   * - ``clk_d2_out``, ``clk_d4_out``
     - 1
     - out
     -
     - the divided clocks, for timing the beam ports
   * - ``scan_clk``
     - 1
     - in
     -
     - scan shift clock, 50 MHz
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     - static
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``, ``scan_out``
     - 10
     - in, out
     - ``scan_clk``
     - chains 2l and 2l+1 are lane l's, 8 and 9 the top's

The block comes in two speed grades built from one layout. They differ only in their clock periods,
and the function is the same cycle for cycle.

.. list-table::
   :header-rows: 1

   * - clock
     - 115 MHz grade
     - 125 MHz grade
   * - ``clk_smp``
     - 8.695 ns
     - 8.000 ns
   * - ``clk_d2``
     - 17.39 ns
     - 16.000 ns
   * - ``clk_d4``
     - 34.78 ns
     - 32.000 ns
   * - ``scan_clk``
     - 20 ns
     - 20 ns

Inputs change 1.5 to 13.3 ns after the ``clk_d4`` edge. Outputs change from 0.8 ns after the
``clk_d2`` edge until 7.5 ns before the next one, that is up to 9.89 ns after it at 115 MHz and
8.5 ns at 125 MHz. ``sync`` changes up to 3.75 ns after the ``clk_smp`` edge. Every edge here is the
mean clock arrival at the registers, which is 5.1 ns after the clock pin. These delays are the same
in ns at both grades, because the chip's own delays do not scale with the block's clock.

Output frames
=============

``valid`` rises with ``sof`` on the output frame that carries the NCO's first input frame and then
stays high. From the assertion of ``rst_n`` until the ``clk_d2`` logic leaves reset, ``valid`` is
low on every port, whatever its register holds. Beat 0 of an output frame is launched 536 cycles after the input beat with ``sof``. On
port 0, bin 255 (``out0_data[47:24]`` of beat 127) carries the status word.

Configuration beat
==================

A beat on ``in0`` with ``valid`` and ``type`` high. Its four bins become zero samples.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - values
   * - [95:92]
     - opcode
     - 1 table write, 2 commit, 3 probe select, 4 status select, 5 clear counters
   * - [91:90]
     - lane
     - 0 to 3 (table write, probe select)
   * - [89]
     - table
     - 0 slot control, 1 frequency (table write)
   * - [88]
     - reserved
     -
   * - [87:80]
     - address
     - slot or subchannel (table write, probe select); select in [2:0], bits [7:3] ignored
       (status select)
   * - [79:48]
     - data
     - table word (table write); frame number F in [63:48] (commit)
   * - [47:16]
     - reserved
     -
   * - [15:0]
     - CRC
     - CRC-16/CCITT, polynomial 0x1021, initial 0xFFFF, over [95:16] MSB first

Tables
======

Each lane has two tables, each with two pages of 256 entries. A table write goes to the spare page.

.. list-table::
   :header-rows: 1

   * - table
     - address
     - bits
     - field
     - default (lane l)
   * - slot control
     - slot t
     - [10]
     - ``mute``: send a zero sample
     - 1
   * -
     -
     - [9:8]
     - ``dest_port``
     - l
   * -
     -
     - [7:0]
     - ``src_bin``
     - t
   * - frequency
     - subchannel s
     - [31:24]
     - ``dest_bin``
     - s
   * -
     -
     - [23:0]
     - increment, 2^-24 cycle a frame
     - 0

A slot control table write stores bits [10:0] of its data, the entry above. Bits [31:11] are not
stored, and no table is ever read back, so software never sees them. The lane keeps the entries of
slots 2k and 2k+1 in one memory word of each page. A write of slot t is one access of that word in
the spare page, one ``clk_d4`` cycle after the lane takes the request, like a frequency write. It
changes the entry of slot t alone, and the entry of the slot that shares the word stays as it was.
Up to release 2.2 the lane stored the whole 32-bit word and ignored bits [31:11], and no port shows
the difference.

The two products keep the same words in different macros. B0 uses the lower half of each page of a
512x32 memory, and Altair-CGT Compact holds the same 128 words of each page in a 256x32 memory. For
example, slot 37 is the odd half of word 18, at address 256p + 18 in B0 and 128p + 18 in Compact for
page p. No port shows which macro a lane has.

.. list-table::
   :header-rows: 1

   * - product
     - macro
     - address of slots 2k and 2k+1 in page p
     - slot 2k
     - slot 2k+1
   * - B0
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - {p, 0, k}, 256p + k; addresses 256p + 128 to 256p + 255 are never accessed
     - bits [10:0]
     - bits [26:16]
   * - Compact
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - {p, k}, 128p + k
     - bits [10:0]
     - bits [26:16]

Status words
============

Shown in bin 255 of port 0, as the 24-bit sample (I in [23:12], Q in [11:0]). Each describes the
input frame f that the output frame carries. Counters saturate, and clear on reset and on a clear
beat (see Counter clear).

.. list-table::
   :header-rows: 1

   * - select
     - bits
     - field
   * - 0 (default)
     - [23]
     - timer locked
   * -
     - [22]
     - tables busy (fill, commit pending or copy)
   * -
     - [21]
     - commit pending (accepted, NCO not yet flipped)
   * -
     - [20:16]
     - zero
   * -
     - [15:0]
     - frame number f
   * - 1
     - [23:0]
     - rotator phase phi of the probed lane and subchannel in frame f (0 before any probe select)
   * - 2
     - [23:16]
     - bad beats (CRC or opcode)
   * -
     - [15:8]
     - configuration beats dropped on ports 1 to 3
   * -
     - [7:0]
     - commits rejected
   * - 3
     - [23:16]
     - table writes dropped while busy
   * -
     - [15:8]
     - tag errors, all ports, while ``valid``
   * -
     - [7:0]
     - space-stage collisions
   * - 4
     - [23:16]
     - timer moves
   * -
     - [15:0]
     - ``sof`` mismatches, four bits a lane, lane 0 in [3:0]
   * - 5 to 7
     - [23:0]
     - zero

The flags of select 0 are sampled while the output frame is read, so they may lag an event by up to
three frames. The frame number and the probe phase are exact.

Counter clear
=============

Opcode 5 clears every status counter. Its other fields are reserved, so only the opcode and the CRC
matter.

A clear is decoded like any configuration beat. Beat j of input frame g on port 0 is decoded at
edge 4j + 4 of frame g, and the clear register is set for the one ``clk_d4`` cycle that follows.
The counters start again at edge 4j + 8 (the next ``clk_d4`` edge), which is the clear edge. The
counters are the bad beats, the beats dropped on ports 1 to 3 and the rejected commits (select 2),
the dropped table writes, the tag errors and the collisions (select 3), and the timer moves and the
four ``sof`` mismatch counts (select 4). An event that a counter takes before the clear edge is not
in the new count, and one that it takes after the clear edge is. A saturated counter starts again
like any other.

The four parser counters (bad beats, port beats, rejected commits, dropped writes) run on
``clk_d4``. At the clear edge each starts again from zero and takes that edge's own event, so after
it a counter holds 1 for a bad beat, a rejected commit or a dropped write, and the number of
configuration beats on ports 1 to 3 (0 to 3) for the beats dropped. The clear edge is also where the
outcome of beat j + 1 on port 0 is counted, and where the configuration beats that ports 1 to 3 sent
in slot j are counted, so those are the first events of the new count.

The other counters run on ``clk_smp`` and read the clear register at each of the four ``clk_smp``
edges 4j + 5 to 4j + 8. They are zero after the clear edge and lose the events of those four edges.
Release 3.0 keeps this window, because its function is release 2.2's cycle for cycle, and closing
the window would take a flop for each counter, which a release made to save power does not add.
Because ``clk_d4`` is divided from ``clk_smp``, the path from the clear register to the ``clk_smp``
counters is an ordinary synchronous path timed at one ``clk_smp`` period, with no exception.

Software on the ground usually clears the counters, sends its table writes and commit in the beats
that follow and then reads select 2 and 3 to confirm them. A commit rejected in the beat right after
the clear reads 1 in rejected commits.

Older parts
-----------

Opcode 5 first came with release 1.1. In release 1.0 the same beat is an unknown opcode and counts as
a bad beat. In releases 1.1 to 2.1, and on the release 2.2 base top (A0), the four parser counters
load zero at the clear edge and lose the events of that edge. Those are the outcome of beat j + 1 on
port 0 and the configuration beats of ports 1 to 3 in slot j, so a commit rejected right after a
clear looks accepted there. Release 2.2's fixed top (A1) and release 3.0 count as this section
describes. The clear edge, the status word's load edge, the all-or-none rule, saturation and the
``clk_smp`` counters are the same on every part from release 1.1 on.

No part has a revision register, so software tells them apart by behaviour. It sends a clear in beat
j and a beat with a bad CRC in beat j + 1 on port 0, then reads select 2 in the first status word
that shows the clear. Bad beats read 1 on A1 and release 3.0, and 0 on earlier parts.

Clears in the status word
-------------------------

The status word is loaded at edge 17 of each frame h, from the counters as they are after edge 16,
and it is shown in the output frame that carries input frame h - 3. The load follows the output
read, at the edge that reads bin 254 of the output frame, so a move or relock that restarts the
frame count leaves each status word in the output frame that it describes. A clear in beat j of frame g
therefore shows first in the output frame that carries input frame g - 3 when j is 0, 1 or 2, and
in the one that carries g - 2 when j is 3 or more. Earlier output frames show the counts from
before the clear, and later ones the new counts. Every status word shows all of its counters
started again or none of them: the ``clk_smp`` counters clear no earlier than edge 4j + 5 and the
parser's start again no later than 4j + 8, and no status word is loaded between those edges. In
particular the select 3 word, which holds a ``clk_d4`` counter beside two ``clk_smp`` ones, is
never half cleared.

The edge at which each counter takes an event, in the numbering of the frame g that holds the
clear, decides whether the event is counted. The table gives, for each counter, the events around
the clear that it loses. All others are counted.

.. list-table::
   :header-rows: 1

   * - counter
     - event and the edge at which it is counted
     - not in the new count
   * - bad beats, rejected commits, dropped table writes
     - port-0 beat j' of frame g, at edge 4j' + 4
     - beats up to j, so beat j + 1 is the first of the new count
   * - beats dropped on ports 1 to 3
     - configuration beat j' on port 1, 2 or 3, at edge 4j' + 8
     - beats up to slot j - 1, so those beside the clear are the first of the new count
   * - ``sof`` mismatches of lane l
     - lane l's beat j' of frame g, at edge 4j' + 3
     - beats up to j + 1
   * - timer moves
     - a move, at edge 2 of the moved frame
     - moves whose edge 2 falls at or before 4j + 8
   * - collisions
     - slot t of input frame g - 1, at edge t + 18
     - slots t up to 4j - 10
   * - tag errors
     - output location (port, k) of input frame g - 2, at edge k + 22
     - locations k up to 4j - 14

For example, a clear in beat 5 has its clear edge at 28. The collision of slot 10 (edge 28) is lost
and that of slot 11 (edge 29) counts. A bad beat in beat 6 is counted at edge 28 and is the new
count of 1.

Where clears meet other requests:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - bad beat, rejected commit or dropped table write in beat j + 1
     - counted, and the counter reads 1
   * - configuration beats on ports 1 to 3 in slot j, beside the clear
     - counted, and the counter reads their number, 1 to 3
   * - counter at 255, with an event at the clear edge
     - reads the event, 1 (1 to 3 for the port beats)
   * - clears in beats j and j + 1
     - both act, the events of edge 4j + 8 are lost, and the parser counters start again at edge
       4j + 12 with the events of that edge (beat j + 2 and the port beats of slot j + 1)
   * - clear with a bad CRC
     - a bad beat: counted in bad beats, clears nothing
   * - clear on port 1, 2 or 3
     - dropped and counted in the beats dropped on ports 1 to 3, clears nothing
   * - clear while a commit is pending or the tables are busy
     - counters cleared; the commit, the fill or copy and the busy flags are unaffected, and the
       clear is neither rejected nor counted as a dropped write
   * - clear before the block accepts configuration (before the timer locks after SYNC)
     - ignored and not counted, as every configuration beat then
   * - clear in the first beat that the block accepts
     - acts, and beat j + 1 is counted, as after any clear
   * - status select or probe select
     - unchanged by a clear

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two or more lanes name one port in one slot
     - one write: unmuted before muted, then the lowest lane; one collision counted
   * - two slots of one frame name one port and bin
     - both write; the later slot's sample stays; a location that neither slot wrote reads as a tag error
   * - an output location no slot wrote this frame
     - zero sample, tag error counted (unless last written 256k frames earlier)
   * - one source bin in several slots
     - every slot gets the sample
   * - table write while busy (fill, commit pending, copy)
     - dropped, counted
   * - table write when idle
     - written to the spare page; the page in use is never written by a table write
   * - commit with (F - N) mod 65536 outside 2 .. 32767
     - rejected, counted
   * - commit while a commit is pending or the tables are busy
     - rejected, counted
   * - configuration beat on ports 1 to 3
     - dropped, counted, bins zero
   * - configuration beat with a bad CRC or opcode
     - dropped, counted as a bad beat
   * - configuration beat before the timer is locked
     - ignored, not counted
   * - configuration beat in the beat whose ``sof`` first locks the timer after reset
     - ignored on port 0; dropped and counted on ports 1 to 3
   * - beat in the first cycle after reset, or before SYNC
     - ignored
   * - single port-0 ``sof`` at a new position
     - counted as a mismatch; timer unchanged
   * - port-0 ``sof`` at a new position, repeated a frame later
     - timer moves at the repeat, frame number counts on, move counted; both ``sof`` beats are
       counted as mismatches, because each is compared with the old position; only the latest new
       position waits for its repeat, so a ``sof`` at another new position in between starts the
       wait again
   * - first port-0 ``sof`` after SYNC
     - timer set at once, frame number 0; counted as a mismatch if the position moved

Lane ports
==========

``cgt_lane`` is built once and placed four times. Its ports on the top's side are registered at both
ends, and their timing below is the contract between the two levels. "Sampled at edge e" means that
the receiving register captures the value at ``clk_smp`` edge e of input frame f.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - function
   * - ``clk_smp``, ``clk_d4``
     - 1
     - in
     -
     - clock roots from the top (``scan_clk`` on both in ``shift``)
   * - ``rst_smp_n``, ``rst_d4_n``
     - 1
     - in
     - own clock
     - synchronized resets, registered once in the lane with asynchronous assertion
   * - ``in_data``, ``in_sof``, ``in_valid``, ``in_type``
     - 96, 1, 1, 1
     - in
     - ``clk_d4``
     - the beam input from the pins
   * - ``beat_data``
     - 96
     - out
     - ``clk_d4``
     - the input register's data
   * - ``beat_sof``, ``beat_config``, ``beat_valid``
     - 1
     - out
     - ``clk_d4``
     - valid and sof, valid and type, valid
   * - ``frame_bin``
     - 8
     - in
     - ``clk_smp``
     - sampled as n mod 256 at edge n. A lock or move restarts it at 3, and at a SYNC out of phase
       it holds its value for one to three edges, with the dividers
   * - ``frame_number``
     - 16
     - in
     - ``clk_smp``
     - f while ``frame_bin`` counts frame f
   * - ``frame_run``
     - 1
     - in
     - ``clk_smp``
     - timer locked; sampled at edge 0 of frame f, the lane may run frame f
   * - ``page_frequency``
     - 1
     - in
     - ``clk_smp``
     - frequency page for input frame f, taken at bin 3. The timer flips it where frame F starts,
       by the count, a move or a relock
   * - ``page_slot``
     - 1
     - in
     - ``clk_smp``
     - slot control page for reading input frame f-1, taken at bin 9; it flips where the frame
       after F starts
   * - ``frame_mismatch``
     - 1
     - out
     - ``clk_smp``
     - one-cycle pulse per ``sof`` mismatch while ``frame_run``
   * - ``slot_data``
     - 24
     - out
     - ``clk_smp``
     - slot t of frame f, launched at edge 256 + t + 16
   * - ``slot_bin``, ``slot_port``, ``slot_mute``, ``slot_tag``
     - 8, 2, 1, 8
     - out
     - ``clk_smp``
     - with ``slot_data``: dest_bin, dest_port, mute, f[7:0]
   * - ``slot_valid``
     - 1
     - out
     - ``clk_smp``
     - the slot belongs to a frame that the NCO processed
   * - ``table_write``
     - 1
     - in
     - ``clk_d4``
     - one-cycle write request
   * - ``table_select``, ``table_page``, ``table_address``, ``table_data``
     - 1, 1, 8, 32
     - in
     - ``clk_d4``
     - with ``table_write``: 0 slot control or 1 frequency, page, address, word (a slot control
       write stores only [10:0])
   * - ``table_copy``
     - 1
     - in
     - ``clk_d4``
     - one-cycle request: copy page not ``table_page`` into ``table_page``, both tables
   * - ``table_busy``
     - 1
     - out
     - ``clk_d4``
     - reset fill or copy in progress (1 in reset); rises at the ``clk_d4`` edge after the one that
       takes ``table_copy``, and stays high for 512 cycles
   * - ``probe_subchannel``
     - 8
     - in
     - ``clk_d4``
     - subchannel to probe. The parser changes it at the first ``clk_d4`` edge of each frame
       begun after a probe select. The lane takes it on ``clk_smp`` between its accumulator's
       write-backs of subchannel 255 of the frame before and subchannel 0, at edge 7 of the frame
       where the count neither held nor restarted since edge 3
   * - ``probe_phase``
     - 24
     - out
     - ``clk_smp``
     - phi of the probed subchannel in frame f, launched at edge 256 + 32 and held for 256 cycles
   * - ``lane_index``
     - 2
     - in
     - static
     - the lane's own port, for the default map
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     - static
     - as at the top
   * - ``scan_in``, ``scan_out``
     - 2
     - in, out
     - ``scan_clk``
     - the lane's two chains

``slot_valid`` is low for every slot until the NCO's first frame has been read out of the input
buffer. The lane leaves ``probe_phase`` at zero until its first frame.
