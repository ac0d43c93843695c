Interface
=========

Kecskemet-LRC is seen from outside through the ports of ``lrc_top``. Each of the eight ``lrc_dir``
partitions is also a hardened block with its own ports, which the top wires to the spine. This document
gives every port and register of both levels, the line format that the partitions decode, and the
outcome wherever two requests can meet on one address or resource. Cycle counts are in ``core_clk``
cycles unless a ``reg_clk`` cycle is named.

Constants
---------

The constants below are defined once, as ``LRC_`` macros in ``rtl/lrc_defs.vh`` (``LRC_DECODE_LATENCY``
and so on), and both levels and the testbench use them.

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``CHIEN_POSITIONS`` (P)
     - 16 (16 to 20 build)
     - Chien and Forney positions evaluated per cycle
   * - ``CHIEN_CYCLES``
     - ceil(544 / P)
     - Chien scan cycles per codeword (34 at P = 16)
   * - ``CODEWORD_CYCLES``
     - max(34, ``CHIEN_CYCLES``)
     - least spacing of codeword starts that is accepted without loss
   * - ``DECODE_LATENCY``
     - 38 + ``CHIEN_CYCLES``
     - cycles from the last beat of a codeword at the ``pcs_`` pins to its verdict at the
       ``evt_verdict_`` ports (72 at P = 16)
   * - ``TIME_BITS``
     - 18
     - width of the cycle counter and of every arrival time
   * - ``ACK_ROUTE_CYCLES``
     - 1
     - cycles from ``ack_out_`` of one partition to ``ack_in_`` of the opposite one (one register in
       ``link_pair``)
   * - ``CFG_LATENCY``
     - 2
     - cycles from ``cfg_req`` to ``cfg_rvalid``
   * - ``CAP_READ_LATENCY``
     - 3
     - cycles from ``cap_rd_req`` to ``cap_rd_valid``
   * - ``TRIG_MONITOR_CYCLES``
     - 3
     - cycles from ``evt_verdict_valid`` of a partition to a monitored ``trig_out`` pulse

Partition ports
---------------

Every input is registered on entry and every output leaves a register. ``core_rst_n`` of a partition is
the synchronized reset that the top distributes, and every flop of the partition uses it synchronously.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - core clock, 800 MHz
   * - ``core_rst_n``
     - in
     - 1
     - synchronized core reset, active low, synchronous
   * - ``pcs_valid``
     - in
     - 1
     - a beat is on ``pcs_data``
   * - ``pcs_start``
     - in
     - 1
     - the beat is the first of a codeword (only read while ``pcs_valid`` is high)
   * - ``pcs_data``
     - in
     - 160
     - 16 ten-bit symbols; symbol ``16*b + k`` of beat ``b`` is ``pcs_data[10*k+9:10*k]``
   * - ``cfg_arm``
     - in
     - 1
     - arm request of the link (level); applied at the next codeword start
   * - ``cfg_req``
     - in
     - 1
     - configuration request, one cycle
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 8
     - register word address
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_rvalid``
     - out
     - 1
     - one-cycle response, exactly ``CFG_LATENCY`` cycles after ``cfg_req``, for reads and writes
   * - ``cfg_rdata``
     - out
     - 32
     - read data with ``cfg_rvalid`` (0 for a write)
   * - ``cap_freeze``
     - in
     - 1
     - one-cycle freeze command; the capture stops after ``CAPTURE_POST`` more rows
   * - ``cap_rd_req``
     - in
     - 1
     - capture read request, one row
   * - ``cap_rd_addr``
     - in
     - 8
     - row index, 0 is the oldest row of the stopped capture
   * - ``cap_rd_valid``
     - out
     - 1
     - exactly ``CAP_READ_LATENCY`` cycles after ``cap_rd_req``
   * - ``cap_rd_data``
     - out
     - 192
     - ``{tag[31:0], data[159:0]}`` of the row
   * - ``cap_stopped``
     - out
     - 1
     - the capture has stopped and may be read
   * - ``cap_rows``
     - out
     - 9
     - rows held by the stopped capture, 0 to 256
   * - ``trig_event``
     - out
     - 4
     - one-cycle events: [0] uncorrectable codeword, [1] frame with a bad CRC, [2] retry protocol
       error, [3] NAK parsed
   * - ``ack_out_valid``
     - out
     - 1
     - an ACK or NAK was parsed from an intact frame of this direction
   * - ``ack_out_nak``
     - out
     - 1
     - 1 for NAK, 0 for ACK
   * - ``ack_out_lane``
     - out
     - 3
     - virtual lane
   * - ``ack_out_seq``
     - out
     - 12
     - sequence number that the ACK or NAK names
   * - ``ack_out_time``
     - out
     - 18
     - arrival time of the codeword in which the frame began
   * - ``ack_out_end_time``
     - out
     - 18
     - arrival time of the beat that holds the end of the frame's last 257b block; while
       ``ack_out_valid`` is low, arrival time of the partition's latest accepted beat
   * - ``ack_in_valid``, ``ack_in_nak``, ``ack_in_lane``, ``ack_in_seq``, ``ack_in_end_time``
     - in
     - 1, 1, 3, 12, 18
     - ``ack_out_`` of the opposite partition, ``ACK_ROUTE_CYCLES`` later
   * - ``evt_verdict_valid``
     - out
     - 1
     - a codeword's verdict, exactly ``DECODE_LATENCY`` cycles after its last beat at ``pcs_``
   * - ``evt_verdict_fail``
     - out
     - 1
     - the codeword is uncorrectable
   * - ``evt_verdict_count``
     - out
     - 4
     - symbols corrected, 0 to 15 (0 when uncorrectable)
   * - ``evt_replay_valid``
     - out
     - 1
     - a replayed frame was checked
   * - ``evt_replay_lane``
     - out
     - 3
     - its lane
   * - ``evt_replay_seq``
     - out
     - 12
     - its sequence number
   * - ``evt_replay_result``
     - out
     - 2
     - 0 matched, 1 altered (signature or length differ), 2 unverified (shadow slot invalid),
       3 unverifiable (before the lane's base)
   * - ``evt_replay_orig_time``
     - out
     - 18
     - arrival time of the original frame, from the shadow (0 unless matched or altered)
   * - ``evt_replay_time``
     - out
     - 18
     - arrival time of the replayed frame
   * - ``evt_progress_time``
     - out
     - 18
     - arrival time up to which every frame of this direction has been reported; held at the arrival
       time of any open frame
   * - ``evt_armed``
     - out
     - 1
     - the arm state that the partition has applied
   * - ``evt_busy``
     - out
     - 1
     - a codeword is in the decoder or the delay buffer
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs (driven low in the RTL; the chains are stitched in the layout)

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 800 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, asserts asynchronously, released through ``reset_sync``
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 100 MHz, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, asserts asynchronously, released through ``reset_sync``
   * - ``pcs_a0_valid`` .. ``pcs_b3_valid``, ``pcs_*_start``, ``pcs_*_data[159:0]``
     - in
     - 1, 1, 160
     - core
     - PCS beats of each link direction, wired straight to the partition's ``pcs_`` ports
   * - ``reg_req``, ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``
     - in
     - 1, 1, 16, 32
     - reg
     - four-phase register request
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - 1, 32
     - reg
     - acknowledge and read data
   * - ``axis_tdata[127:0]``, ``axis_tvalid``, ``axis_tlast``, ``axis_tuser[2:0]``
     - out
     - 128, 1, 1, 3
     - core
     - capture readout; ``axis_tuser`` is the partition index
   * - ``axis_tready``
     - in
     - 1
     - core
     - readout back-pressure
   * - ``trig_in[3:0]``
     - in
     - 4
     - core
     - outside trigger sources, level, sampled every cycle
   * - ``trig_out[3:0]``
     - out
     - 4
     - core
     - trigger and monitor outputs, selected by ``TRIG_OUT_SEL``
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable
   * - ``scan_a0_in[15:0]`` .. ``scan_b3_in``, ``scan_a0_out[15:0]`` .. ``scan_b3_out``
     - in, out
     - 16
     - shift
     - partition chains
   * - ``scan_top_in[7:0]``, ``scan_top_out[7:0]``
     - in, out
     - 8
     - shift
     - top chains; chain 7 holds the ``reg_clk`` flops alone

Partition index n is 0 to 3 for ``u_dir_a0`` to ``u_dir_a3`` and 4 to 7 for ``u_dir_b0`` to ``u_dir_b3``.
Link k is carried by partitions k and k + 4.

Line format
-----------

Codeword
~~~~~~~~

A codeword is 544 ten-bit symbols in 34 beats, symbol 0 first. Symbol i is the coefficient of
x^(543 - i) of the received polynomial of RS(544,514) over GF(2^10) with p(x) = x^10 + x^3 + 1 and
generator roots alpha^0 to alpha^29 (alpha = x). Symbols 0 to 513 are the message and 514 to 543 the
check symbols. Message bit m (0 to 5139) is bit m mod 10 of symbol floor(m / 10).

A codeword is accepted only while the partition is armed. It starts with a valid beat that has
``pcs_start`` high and ends with its 34th valid beat. Valid may drop between any two beats. A start
beat before the 34th beat abandons the open codeword, which counts as a framing error and gives no
verdict. Valid beats outside a codeword are ignored. The arm level that a start beat applies is the
``cfg_arm`` of the cycle in which that beat is at the ``pcs_`` pins.

The arrival time of a codeword is the value of the partition's cycle counter in the cycle in which its
start beat is at the ``pcs_`` pins.

Transcoded blocks
~~~~~~~~~~~~~~~~~

The message holds twenty 257-bit blocks, block j at message bits 257j to 257j + 256, bit 0 of the block
first. Each block carries four 66-bit blocks (sync header removed) in the 256b/257b code of IEEE 802.3
Clause 91, 91.5.2.5:

- bit 0 = 1: all four are data blocks, and bits 1 + 64q to 64 + 64q are the payload of block q;
- bit 0 = 0: bits 1 to 4 are flags, bit 1 + q being 1 if block q is a data block, and bits 5 to 256 hold
  the four payloads in order, except that only bits 3:0 of the first control block's type are sent.
  The receiver restores type bits 7:4 from bits 3:0 by the table below, and bits 3:0 that the table
  does not list give another type.

A block with bit 0 low and all four flags set holds four control blocks of another type. Byte k of a
payload is bits 8k to 8k + 7 of it, and byte 0 of a control block is its type.

.. list-table::
   :header-rows: 1

   * - Type
     - Bits 3:0
     - Name
     - Meaning here
   * - 0x1E
     - 0xE
     - idle
     - no frame data
   * - 0x78
     - 0x8
     - start
     - bytes 1 to 7 hold preamble and SFD; the frame's first byte is byte 0 of the next block
   * - 0x4B
     - 0xB
     - ordered set
     - no frame data
   * - 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF
     - 0x7, 0x9, 0xA, 0x4, 0xC, 0x2, 0x1, 0xF
     - terminate T0 to T7
     - the frame ends after 0 to 7 data bytes in bytes 1 to 7

Any other type, an idle or ordered set or other control block inside a frame, or a start inside a
frame makes the open frame damaged and ends it there. Data, terminate and other control blocks outside a
frame are ignored. An uncorrectable codeword is parsed as received, and every frame that is open at any
of its blocks, its start and terminate blocks included, is damaged. An abandoned codeword damages the
frame that is open when it arrives, in line order.

One codeword in 4,096 is an alignment-marker codeword. Its message begins with the 1,285-bit marker
group, whose first 64 bits hold the fixed marker bytes 0xC1, 0x68, 0x21 in bytes 0 to 2 and 0x3E, 0x97,
0xDE in bytes 4 to 6 (bytes 3 and 7 are parity and are not compared). Such a codeword carries only 15
transcoded blocks, at message bits 1285 + 257j for j = 0 to 14. A codeword is taken as a marker codeword
when those six bytes match exactly, and the group's other bits are not read.

Frames
~~~~~~

A frame is every byte from the block after a start block up to the last data byte of its terminate
block. Its last four bytes are the frame check sequence, the CRC-32 of IEEE 802.3 over all earlier
bytes, sent least significant byte first. The frame's length is its byte count including the FCS,
64 to 16,383. A shorter frame is a runt, and both a runt and a longer frame are damaged. With the 8
bytes of start block, intact frames therefore end at least two 257b blocks apart, which the tracker relies
on. A frame is intact when every codeword that carried one of its bytes was correctable (or error-free),
its FCS is good, and it is well formed. Otherwise it is damaged, and none of its fields is used. The
frame's signature is its received FCS. Its arrival time is that of the codeword that holds its
first byte, which is the next codeword when the start block is the last block of a codeword. A frame
that ends at a terminate with at least four bytes and a bad FCS counts in ``CRC_ERRORS`` and raises
``trig_event[1]``, whatever else damaged it.

Frames are reported when their end has been parsed, so a long frame is reported many codewords after
its arrival time. ``evt_progress_time`` is updated at the end of each released codeword and holds the
arrival time of the codeword that carries the first byte of any open frame. It does not advance while
no codeword arrives.

Retry fields lie at a fixed offset. Bytes 12 and 13 are the EtherType, high byte first. A frame whose
EtherType equals ``RETRY_ETHERTYPE`` is a retry frame, and bytes 14 to 16 then hold:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - byte 14 [1:0]
     - kind: 0 data, 1 ACK, 2 NAK, 3 reserved (the frame is ignored by the tracker)
   * - byte 14 [4:2]
     - virtual lane
   * - byte 15 [3:0], byte 16
     - sequence number, byte 15 holding bits 11 to 8

Other frames are counted and take no part in retry checking.

Capture rows
~~~~~~~~~~~~

The capture writer stores every beat of a codeword that was accepted while the partition was armed. A
row is ``{tag[31:0], data[159:0]}``, where data is the corrected beat and the tag is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 17:0
     - arrival time of the codeword
   * - 23:18
     - beat index, 0 to 33
   * - 24
     - first beat of the codeword
   * - 25
     - the codeword is uncorrectable (its beats are uncorrected)
   * - 26
     - alignment-marker codeword
   * - 27
     - first row written after the freeze command
   * - 31:28
     - zero

Readout
-------

``READOUT`` names a partition whose capture has stopped. The readout fetches its rows in order from row
0 and sends them as 128-bit words. Two rows of 192 bits make three words: word 0 is row 2i bits 127:0,
word 1 is ``{row 2i+1 bits 63:0, row 2i bits 191:128}``, and word 2 is row 2i+1 bits 191:64. With an odd
row count the last row makes two words, the second padded with zeros above bit 63. ``axis_tlast`` marks
the last word and ``axis_tuser`` gives the partition index on every word. A stopped capture of zero rows
sends nothing and ends the readout at once.

Register port
-------------

A transfer is four-phase on ``reg_clk``. The host raises ``reg_req`` with ``reg_write``, ``reg_addr``
and ``reg_wdata`` stable, and holds them until ``reg_ack`` rises. ``reg_rdata`` is valid while
``reg_ack`` is high. The host then drops ``reg_req``, and the port drops ``reg_ack``, after which a new
request may start. A request that the host drops before ``reg_ack`` rises, as it does only at a reset,
ends without an acknowledge.

``reg_addr[15:12]`` selects the target: 0 to 7 are the partitions by index, 8 is the top, and 9 to 15
read as zero and ignore writes. For a partition, ``reg_addr[7:0]`` is its word address and
``reg_addr[11:8]`` must be zero (other values read as zero and ignore writes). Every request is
acknowledged.

Resets
------

``core_rst_n`` alone resets the core domain: every partition, the top's core logic and the core side
of the register port. All configuration returns to its reset value and all links are disarmed. A
register transfer that is open at that moment is aborted. If the core completed it before the reset,
``reg_ack`` can still rise at the first or second ``reg_clk`` edge after ``core_rst_n`` falls (counted
from the next edge when the fall lies within the first edge's setup and hold window). If the
core did not complete it, no write is made and ``reg_ack`` does not rise for it. A core reset drops
``reg_ack`` even while ``reg_req`` is still high. Once both domains are out of reset, a ``reg_req`` that
is still high is taken as a new request and acknowledged, so a write executes at most twice.

``reg_rst_n`` alone resets the ``reg_clk`` side of the register port and aborts an open transfer on
both sides. The core domain keeps its state. The same two edges apply, so a transfer that the core
completed before ``reg_rst_n`` fell can still be acknowledged while ``reg_req`` is held.

The synchronized core reset reaches all eight partitions in the same cycle, and their cycle counters
and the top's start at 0 in the first cycle after it ends. The logic is in reset from the third
``core_clk`` edge after ``core_rst_n`` falls. Every partition and all core logic of the top leave reset
at the fourth ``core_clk`` edge that samples ``core_rst_n`` high (one edge later when the first
synchronizer flop resolves late). Both clocks must run while a reset is asserted. Every clock gate
is held open while the synchronized reset is active, so that the synchronous resets reach every flop.
No port takes a transfer while the logic behind it is in reset. ``pcs_`` beats, configuration and
capture requests are ignored, and ``axis_tvalid`` stays low.

Partition registers
-------------------

Counters are 32 bits, wrap, and count the events of codewords that were accepted while the partition
was armed, including events that come out after the arm state has dropped. A write to a counter sets
it to the written value, and an increment in the same cycle is lost. Capture reads while the capture
has not stopped, or at or beyond ``cap_rows``, return zero data with ``cap_rd_valid``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``DIR_INFO``
     - RO
     - 
     - [7:0] ``CHIEN_POSITIONS``, [15:8] ``DECODE_LATENCY``
   * - 0x01
     - ``DIR_STATUS``
     - RO
     -
     - [0] armed (applied), [1] capture stopped, [10:2] capture rows, [11] decoder busy. After reset no
       capture has stopped.
   * - 0x02
     - ``RETRY_ETHERTYPE``
     - RW
     - 0x88B5
     - [15:0] EtherType of retry frames
   * - 0x03
     - ``CAPTURE_POST``
     - RW
     - 128
     - [8:0] rows written after a freeze command before the capture stops (0 to 256)
   * - 0x08 + v
     - ``LANE_SHARE`` v
     - RW
     - base 64v, size 6
     - [8:0] first shadow entry of lane v, [12:9] log2 of its entry count (0 to 9); copied by the
       tracker at arming
   * - 0x10
     - ``CODEWORDS``
     - counter
     - 0
     - codewords with a verdict
   * - 0x11
     - ``CORRECTED_SYMBOLS``
     - counter
     - 0
     - symbols corrected
   * - 0x12
     - ``UNCORRECTABLE``
     - counter
     - 0
     - uncorrectable codewords
   * - 0x13
     - ``FRAMING_ERRORS``
     - counter
     - 0
     - codewords abandoned by an early start
   * - 0x14
     - ``MARKER_CODEWORDS``
     - counter
     - 0
     - alignment-marker codewords
   * - 0x15
     - ``FRAMES``
     - counter
     - 0
     - frames ended, intact or damaged
   * - 0x16
     - ``CRC_ERRORS``
     - counter
     - 0
     - frames with a bad FCS
   * - 0x17
     - ``DAMAGED_FRAMES``
     - counter
     - 0
     - damaged frames of any cause
   * - 0x18
     - ``ORDER_ERRORS``
     - counter
     - 0
     - new data frames out of order or outside the window
   * - 0x19
     - ``ACK_ERRORS``
     - counter
     - 0
     - ACKs or NAKs that go backwards or name a frame not yet sent
   * - 0x1A
     - ``REPLAYS_MATCHED``
     - counter
     - 0
     - replayed frames equal to their shadow entry
   * - 0x1B
     - ``REPLAYS_ALTERED``
     - counter
     - 0
     - replayed frames whose signature or length differ
   * - 0x1C
     - ``REPLAYS_UNVERIFIED``
     - counter
     - 0
     - replayed frames whose shadow slot is invalid
   * - 0x1D
     - ``UNVERIFIABLE``
     - counter
     - 0
     - frames, ACKs and NAKs that name numbers below the lane's low edge, beyond its next number while
       the lane is unsure after damage or arming, or on a lane without a base (doc/retry.rst)
   * - 0x1E
     - ``REPLAY_ORDER_ERRORS``
     - counter
     - 0
     - replays that restart later than one past the last ACK or NAK, or leave the replayed run
   * - 0x1F
     - ``OTHER_FRAMES``
     - counter
     - 0
     - intact frames that are not retry frames

Other addresses read as zero and ignore writes, and bits outside a field read as zero.

Top registers
-------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``TOP_INFO``
     - RO
     -
     - [7:0] ``DECODE_LATENCY``, [11:8] partition count (8)
   * - 0x001
     - ``ARM``
     - RW
     - 0
     - [3:0] arm request of link k
   * - 0x002
     - ``ARM_STATUS``
     - RO
     -
     - [3:0] arm request of link k held back by a readout, [11:4] armed state applied by partition n
   * - 0x003
     - ``RETRY_WINDOW``
     - RW
     - 4096
     - [17:0] longest gap in cycles from a NAK's arrival time to the replayed frame's, below 129,853
   * - 0x004
     - ``TRIG_MASK``
     - RW
     - 0
     - bit 4n + e enables event e of partition n as a trigger source
   * - 0x005
     - ``TRIG_CTRL``
     - RW
     - 0
     - [3:0] enable ``trig_in[i]`` as a source, [7:4] enable the retry timers of link k as a source
   * - 0x006
     - ``TRIG_OUT_SEL``
     - RW
     - 0
     - 4 bits for each ``trig_out[j]`` at [4j+3:4j]: 0 the trigger, high in every cycle in which an
       enabled source is active, 1 to 8 the verdict of partition 0 to 7, 9 to 12 the retry timers of
       link 0 to 3, others low
   * - 0x007
     - ``TRIG_STATUS``
     - RO, write 1 to clear
     - 0
     - [0] a trigger has frozen the captures, [4:1] ``trig_in[i]`` seen high, enabled or not, [8:5] a
       retry timer fired on link k
   * - 0x008
     - ``FREEZE``
     - WO
     -
     - writing 1 to bit 0 freezes every capture, as a trigger does
   * - 0x009
     - ``READOUT``
     - WO
     -
     - writing ``{partition[3:1], 1'b1}`` starts a readout of that partition
   * - 0x00A
     - ``READOUT_STATUS``
     - RO
     - 0
     - [0] readout busy, [3:1] partition, [4] last start refused
   * - 0x010 + k
     - ``RETRY_LATE`` k
     - counter
     - 0
     - replays of link k that came later than ``RETRY_WINDOW``, or not at all
   * - 0x014 + k
     - ``RETRY_TIMELY`` k
     - counter
     - 0
     - replays of link k that came in time

Other addresses, ``FREEZE`` and ``READOUT`` read as zero, and bits outside a field read as zero. Writes
to other addresses are ignored.

Retry timers
------------

Each link holds one timer per lane and direction. A NAK(v, s) parsed in one partition concerns the
traffic of the opposite direction, so it starts that direction's lane-v timer with s and the NAK's
arrival time. Only that direction's replayed frame s + 1 (modulo 4,096) stops it. The replay is timely
if its arrival time less the NAK's is at most ``RETRY_WINDOW``, and late otherwise. A running timer also
fires late, without waiting for the replay, once the direction's ``evt_progress_time`` has passed the
NAK's arrival time plus ``RETRY_WINDOW``, or once the NAK is 2^17 cycles old. Lanes are scanned one a
cycle, so such a late result can come up to 11 cycles after progress has passed the deadline.

Times are compared as signed 18-bit differences, which is why a NAK's age is limited to 2^17 cycles. A
replay is judged only when its frame's end has been parsed, and a replay reported after its NAK is 2^17
cycles old counts late, even if it arrived in time. A 16,383-byte frame at line rate reaches the timers
up to 1,147 + ``DECODE_LATENCY`` cycles (1,219 at P = 16) after its arrival time, as doc/plan.rst,
"Retry window", derives. ``RETRY_WINDOW`` must therefore stay below 2^17 less that delay, which is
129,853.

A new NAK on a lane whose timer runs restarts the timer with the new number and time. The old timer
counts late if the direction's ``evt_progress_time`` has already passed its deadline, and neither way
otherwise. A replay and a NAK on one timer in one cycle are taken in that order. The timers of a link
are cleared at the line position of the start beat that changes the applied arm state of either
partition, behind every NAK and replay of the codewords that arrived before it. Each late result counts
in ``RETRY_LATE`` and is a trigger source of its link.

A timer whose NAK arrived before an arm change of its link is judged against the first change after
that arrival, its clear time, whenever the NAK is reported. It still meets a replay that arrived before
its clear time, and fires late by progress from before it. Progress at or after its clear time or the
NAK's age ends it without a result. The progress time of every codeword that a partition accepted
while armed reaches the timers, also after the partition's disarm.

The link keeps four arm changes, each for 2^17 cycles. A change is needed while a running stale timer
is judged against it, and while it is the first change after the latest beat of a line, whose NAKs from
before it may still be reported. A new change drops the oldest of the three older changes that is not
needed. A stale timer therefore keeps its clear time however many changes follow, and a NAK reported
after any number of changes since its arrival starts a stale timer. Its clear time is the oldest kept
change after its arrival, which is the first change after it unless another change came between the
NAK's arrival and its line's latest beat and has been dropped since. Only with all three older changes
needed does a new change drop a needed one, and a stale timer judged against it is then dropped
without a result.

Each partition's tracker takes a reply of the opposite partition by its position on the line, the
arrival time of the beat that holds the end of the reply (``ack_in_end_time``), whatever the gaps in
either direction. While armed, it takes the replies that end at or after the start beat of the arming.
While disarmed, it takes the replies that end before the start beat of the disarm and at or after that
of the arming before it, and applies them to the lane state that the disarm left. At an arming the
tracker keeps a copy of that lane state with the bounds of its armed period, and a reply of that period
that reaches the tracker after the arming is taken against the copy. The partition learns from the
opposite partition's ``ack_out_end_time`` between replies whether that line carried a beat in the
period. If it carried none, no reply can end there, and the copy stays on the period before, however
many such armings follow. A disarm and an arming that the parser folds into one break keep the
disarm's start beat as the end of the period before them.

The copy holds one armed period. A reply is therefore dropped only when, before it reaches the
tracker, a later arming closes another armed period in which the opposite line carried a beat. This
takes a codeword of the opposite direction that carries beats in two armed periods of this partition,
with a disarm and an arming between them, before its last beat.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - register write and counter increment on one counter in one cycle
     - the write wins and the increment is lost
   * - ``ARM`` raised for a link while a readout of either of its partitions is under way
     - the arm request is held (``ARM_STATUS`` shows it) until the readout has fetched its last row,
       then applied at each partition's next codeword start
   * - ``READOUT`` of a partition whose capture has not stopped, while a readout is busy, or while its
       link's arm request is not yet applied
     - refused: nothing is sent and ``READOUT_STATUS[4]`` is set
   * - arming a partition that holds a stopped capture
     - the capture is discarded and a new one starts
   * - disarming and arming again a partition whose capture has not stopped
     - the capture runs on across the disarm and the next arming
   * - freeze command while a capture is already stopping or stopped
     - ignored
   * - ACK or NAK and a frame of the same lane ending in one cycle
     - the ACK or NAK is applied first
   * - trigger sources in one cycle
     - ORed into one trigger; freeze reaches all partitions in the same cycle
   * - a ``TRIG_STATUS`` bit set and a write of 1 to clear it in one cycle
     - the set wins
   * - a ``FREEZE`` write
     - counts as a trigger and sets ``TRIG_STATUS[0]``
   * - request in the first cycle after a reset ends
     - taken normally; ``pcs_`` beats count from the first cycle that the partition is out of reset

Known limitations
-----------------

This release has two known limitations in retry checking. Both come from the tap's position and
neither is flagged by the block itself, so you must allow for them when you read the counters.

.. list-table::
   :header-rows: 1

   * - Condition
     - What you see
   * - An ACK or NAK frame is damaged at the tap alone: the codeword that the tap receives is
       uncorrectable or the frame's FCS is bad there, while the sender receives the reply intact.
     - The partition that parsed the reply counts a damaged frame and gives no ``ack_out_`` event, so
       the opposite partition's tracker never sees the reply. After a lost ACK the sender's next frames
       on that lane can count in ``ORDER_ERRORS`` as outside the window. After a lost NAK its replay
       counts in ``REPLAY_ORDER_ERRORS`` as a restart that no NAK announced, and no retry timer runs
       for it. Each such count also raises ``trig_event[2]``. Both are false errors, which you can
       tell apart by the damaged frame that the opposite partition of the link counts at about the
       same time.
   * - A link is armed and the direction that owes a replay carries no codeword for a while, for
       instance while its PCS sends no valid beats.
     - ``evt_progress_time`` of that partition does not advance while no codeword arrives, so a
       running retry timer cannot pass its ``RETRY_WINDOW`` deadline by progress. A replay that never
       comes is then counted in ``RETRY_LATE`` and fires the link's timer trigger only when the NAK is
       2^17 cycles old (163.84 us at 800 MHz), instead of ``RETRY_WINDOW`` after the NAK's arrival.
