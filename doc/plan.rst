Design plan
===========

Kecskemet-LRC is the data path of a link analyzer that taps four 100G single-lane scale-up Ethernet links
in both directions. Each of the eight link directions has its own partition, ``lrc_dir``, which corrects
RS(544,514) codewords over GF(2^10) with t = 15, rebuilds the Ethernet frames, signs each frame with its
CRC-32 and checks the link-level retry protocol of its direction. The top level, ``lrc_top``, holds the
eight partitions, pairs the two directions of each link, times the retry window, combines triggers, reads
captures out on a 128-bit AXI4-Stream port and holds the register port.

The design runs at 800 MHz on ASAP7 without the SLVT implant. Ports, registers, the line format and the
reset rules are given in doc/interface.rst, and the rules of the retry tracker in doc/retry.rst. Every
figure below is planned or derived. Measured figures are recorded in the run records under runs/.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned own size
     - SRAM macros
   * - partition
     - ``lrc_dir``
     - ``u_dir_a0`` to ``u_dir_a3`` (north row, west to east), ``u_dir_b0`` to ``u_dir_b3`` (south row)
     - 28,000 instances
     - 8
   * - top
     - ``lrc_top``
     - one
     - 14,000 instances
     - none

Link k is carried by ``u_dir_ak`` and ``u_dir_bk``, which face each other across the spine.

Partition
---------

A partition takes one valid-qualified beat of 16 ten-bit symbols a cycle from its PCS. A codeword is 34
beats. The units are listed in the order in which a beat passes through them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - First estimate (instances)
   * - input
     - ``dir_input``
     - Registers the ``pcs_`` inputs, frames codewords from ``pcs_start`` and the beat count, counts
       framing errors, and stamps each codeword with the partition's cycle counter. Beats are taken
       only while the partition is armed.
     - 1,000
   * - syndrome
     - ``rs_syndrome``
     - Forms the beat's partial sums for S0 to S29 in constant-multiplier XOR matrices and accumulates
       them over the 34 beats.
     - 12,000 to 20,000
   * - key equation
     - ``rs_key_equation``
     - Reformulated inversionless Berlekamp-Massey, one iteration a cycle for 30 iterations. It
       delivers the error locator, the error evaluator and the length L.
     - 12,000 to 18,000
   * - Chien and Forney
     - ``rs_chien_forney``
     - Evaluates the locator and evaluator at P positions a cycle, counts roots, computes error values,
       forms the verdict, keeps the error list and corrects beats as they leave the delay buffer.
     - 20,000 to 30,000 at P = 16
   * - delay buffer
     - ``rs_delay_buffer``
     - Holds each beat in one 192-bit row of three two-port 128x64 macros until its codeword's verdict.
     - 500
   * - transcode
     - ``pcs_transcode``
     - Turns the 20 blocks of 257 bits of each corrected message into 66-bit blocks, and recognizes
       alignment-marker codewords.
     - 2,000
   * - frame parser
     - ``frame_parser``
     - Delimits frames, checks the FCS, counts the length, reads the retry fields and decides whether
       each frame is intact. It sends ACKs and NAKs on ``ack_out_``.
     - 4,000 to 6,000
   * - retry tracker
     - ``retry_tracker``
     - Checks order, window, acknowledgments and replays of 8 virtual lanes against the replay shadow
       (two 256x64, 512 entries), and reports replays and progress on ``evt_``.
     - 2,000 to 4,000
   * - capture writer
     - ``capture_writer``
     - Writes the last 256 beats that left the delay buffer, each with its tag, into three 256x64
       macros, stops after a freeze and serves ``cap_rd_`` reads.
     - 1,500
   * - configuration
     - ``dir_config``
     - Holds the partition registers and counters and answers the ``cfg_`` bus.
     - 1,500

The estimates come from counting the XOR matrices of the constant multipliers (about 20,300 two-input
XORs for the syndromes and 22,300 for the Chien and evaluator search at P = 16, before sharing). They add
up to 55,000 to 85,000 instances, two to three times the planned 28,000. The first synthesis gives the
real count, the planned size and the outline are corrected from it, and nothing is added or removed to
reach a size.

Data path
~~~~~~~~~

Each beat is written into the delay buffer and, in the same cycle, summed into the syndromes. After the
34th beat the 30 syndromes are loaded into the key-equation solver while the syndrome unit starts on the
next codeword. The solver's locator and evaluator go to the Chien and Forney corrector, which scans the
544 positions in line order, P at a time, and decides the verdict. The corrector then reads the
codeword's beats out of the delay buffer, one a cycle, and applies its error list on the way out. The
corrected beats go to the capture writer and to the transcode decoder, whose blocks feed the frame parser
and then the retry tracker.

The decoder has the hard-decision structure of syndromes, Berlekamp-Massey key equation, Chien search and
Forney's algorithm given in "Error Correction for Multi-level NAND Flash Memory Using Reed-Solomon
Codes", section "Hardware Complexity and Throughput Analysis for BCH and RS Decoders", here with P
positions a cycle in the syndrome and Chien steps.

Latency
~~~~~~~

Decode latency is counted from the cycle in which a codeword's last beat is at the ``pcs_`` pins to the
cycle in which its verdict is at the ``evt_verdict_`` ports. It depends only on P, never on the data, and
it is the same in all eight partitions. The top uses it through ``DECODE_LATENCY`` in rtl/lrc_defs.vh.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - input register, partial sums, syndrome accumulate
     - 3
   * - key-equation load, 30 iterations, output register
     - 32
   * - Chien scan
     - ceil(544/P)
   * - evaluation pipeline, root count, verdict register
     - 3
   * - total
     - 38 + ceil(544/P), which is 72 at P = 16

Against the bound of 80 cycles, 8 are left at P = 16, and the fixed part may grow from 38 to 46 cycles if
timing needs more stages. An added stage changes ``DECODE_LATENCY`` for all partitions at once.

Each stage holds one codeword at a time. The syndrome unit needs 34 cycles for a codeword, the solver 32
and the scan ceil(544/P), so a codeword can start every max(34, ceil(544/P)) cycles
(``CODEWORD_CYCLES``). At 34 cycles that is 5,440 bits in 42.5 ns, or 128 Gb/s against the 106.25 Gb/s
line.

Choice of P
~~~~~~~~~~~

``CHIEN_POSITIONS`` (P) is the number of positions that the corrector evaluates a cycle.

.. list-table::
   :header-rows: 1

   * - P
     - Scan cycles
     - Cycles a codeword
     - Latency
     - Lanes masked in the last cycle
     - Used
   * - 14
     - 39
     - 39
     - 77
     - 2
     - no
   * - 15
     - 37
     - 37
     - 75
     - 11
     - no
   * - 16
     - 34
     - 34
     - 72
     - 0
     - planned
   * - 17
     - 32
     - 34
     - 70
     - 0
     - allowed
   * - 18
     - 31
     - 34
     - 69
     - 14
     - allowed
   * - 19
     - 29
     - 34
     - 67
     - 7
     - allowed
   * - 20
     - 28
     - 34
     - 66
     - 16
     - allowed

The requirements allow P from 14 to 20, but at 14 or 15 the scan takes 39 or 37 cycles for codewords that
arrive every 34. Codewords then queue in front of the corrector, each verdict comes 5 or 3 cycles later
than the one before, the solver's result is overwritten before it is used, and the delay buffer overruns.
P is therefore limited to 16 to 20 (doc/design_review.rst, R1). Since all estimates lie above the planned
size, P is set to 16, the smallest of these. Each value from 16 to 20 must build and pass the decoder
tests.

The P lanes scan positions in line order, from x^543 (symbol 0) down to x^0. Where P does not divide 544,
the last scan cycle has lanes left over, which would evaluate x^1022, x^1021 and further positions
outside the shortened code. A root there would be counted as an error location and could turn an
uncorrectable codeword into a false correction. Those lanes are therefore masked in the last cycle (R6).
The table gives their number for each P.

Verdict
~~~~~~~

A codeword is correctable only if all of these hold:

- the Berlekamp-Massey length L is at most 15
- the degree of the locator equals L
- the scan finds exactly L roots among the 544 positions of the code

A correctable codeword reports L corrected symbols (0 when it is error-free). Any other codeword is
uncorrectable. It gets no correction and reports a count of 0 with ``evt_verdict_fail`` set.

L must be carried from the solver to the verdict, because the degree and the root count can agree on a
wrong answer (S4). With all syndromes zero except S15, Berlekamp-Massey ends with L = 16 and a locator of
1 + c x^16. A solver that keeps the 16 coefficients up to x^15, as one built for t = 15 does, reads this
locator as a constant, with degree 0 and no roots, and a rule on those two figures alone would call the
codeword error-free.

Release after the verdict
~~~~~~~~~~~~~~~~~~~~~~~~~

The corrector keeps each codeword's error list (at most 15 positions and values) and reads the codeword's
beats out of the delay buffer only from the cycle after its verdict. The beats of a correctable codeword
are corrected as they leave. Those of an uncorrectable codeword leave unchanged and marked as errored, so
the parser never acts on a frame whose codeword has not been judged (R7).

The delay buffer's size follows from this. With the last beat at the pins in cycle 0, beat j (0 to 33) of
a codeword sent back to back is written in cycle j - 32, after the input register, and read in cycle
``DECODE_LATENCY`` + 1 + j. Each beat therefore stays ``DECODE_LATENCY`` + 33 cycles, 105 at P = 16.
Because at most one beat is written a cycle, the buffer holds at most about 106 rows (three codewords and
part of a fourth) of its 128. Gaps in ``pcs_valid`` only lower that figure. At the latency bound of 80
cycles it would be 114 rows, which still fits and covers any stages that timing may add. The write
address stays less than a full buffer ahead of the read address, and the two ports do not meet on one
row. Each row also holds the beat's arrival time in 18 of the third macro's 32 spare bits. The parser
passes it on with each reply frame as the line time of the frame's end, against which the other
direction's tracker places its arm changes.

Frames, retry and capture
~~~~~~~~~~~~~~~~~~~~~~~~~

One codeword in 4,096 begins with the alignment-marker group. The transcode decoder recognizes it by its
fixed marker bytes and decodes only the 15 blocks that follow it (doc/interface.rst, "Transcoded
blocks").

The frame parser treats a frame as intact only when all codewords that carried it were correctable, its
FCS is good and it is well formed. No field of a damaged frame is used. ACKs and NAKs from intact frames
leave on ``ack_out_`` and reach the opposite partition's tracker ``ACK_ROUTE_CYCLES`` later. The tracker
checks each lane against the replay shadow, whose 512 entries are divided among the lanes by
``LANE_SHARE``. Its rules, the handling of damaged frames and lost numbers, and the protocol models
behind them are given in doc/retry.rst.

The capture writer stores every beat of a codeword that was accepted while the partition was armed, as
a 192-bit row of data and tag. After a freeze command it writes ``CAPTURE_POST`` more rows and stops. A
stopped capture is read through ``cap_rd_`` and discarded when the partition is armed again.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - register port
     - ``reg_port``
     - Runs the four-phase handshake on ``reg_clk`` and passes each request into the core domain and the
       response back through synchronizers.
   * - configuration fabric
     - ``cfg_fabric``
     - Decodes ``reg_addr[15:12]``, holds the top registers and carries partition accesses on a
       pipelined ``cfg_`` bus with one register stage a column.
   * - link pairing
     - ``link_pair`` (four)
     - Routes ACKs and NAKs between ``u_dir_ak`` and ``u_dir_bk`` and runs the 16 retry timers of
       link k.
   * - trigger combiner
     - ``trigger_combiner``
     - Masks and combines partition events, retry timers and ``trig_in``, drives ``trig_out`` and
       freezes every capture in the same cycle.
   * - capture readout
     - ``capture_readout``
     - Reads a stopped capture over the chain along the spine, packs rows into 128-bit words and sends
       them on AXI4-Stream.
   * - reset and time
     - ``reset_sync``, ``time_base``
     - Synchronizes both resets, distributes the core reset and counts the top's time.

Arming is per link. ``ARM`` bit k arms both partitions of link k, each at its next codeword start, so
that each tracker sees the ACKs and NAKs of the other direction from the same point. An arm request for a
link whose partition is being read out is held until the readout has fetched its last row, because arming
discards the stopped capture. ``ARM_STATUS`` shows a held request.

Retry window
~~~~~~~~~~~~

Each ``link_pair`` passes the ACKs and NAKs parsed in one direction to the tracker of the other through
one register (``ACK_ROUTE_CYCLES`` = 1). It holds one timer for each lane and direction, 16 a link and 64
in all. A NAK(v, s) starts its lane's timer with the NAK's codeword arrival time, and only the replay of
frame s + 1, reported on ``evt_replay_`` by the partition that received the NAK, stops it. The replay is
timely when its arrival time is at most ``RETRY_WINDOW`` cycles after the NAK's.

The parse latency of a frame varies with its length and position, so the timer is not judged against the
current time. Each partition reports ``evt_progress_time``, the arrival time up to which it has reported
every frame. A timer fires, and counts a late replay, only when the ``evt_progress_time`` of the
partition that carries the replay passes the NAK's time plus ``RETRY_WINDOW``. A replay that arrived in
time but is still being parsed is therefore not counted as late, as long as ``RETRY_WINDOW`` stays below
129,853.

That bound comes from the age limit. Times are 18 bits wide, so a timer also fires late once its NAK is
2^17 cycles old, and a replay whose report reaches the timers after that counts late. The longest delay
from arrival to the timers is that of a 16,383-byte frame at line rate whose first byte lies in the last
66-bit block of a codeword. Its 2,047 data blocks and a terminate block with 7 bytes fill the next 25
codewords and part of a 27th. With a marker codeword among them (60 blocks instead of 80), the
terminate is the 67th 66-bit block of the 27th codeword, in transcoded block 16, which ends in beat 27.
Without one it ends in beat 19. A codeword of 5,440 bits takes 51.2 ns at 106.25 Gb/s, or 40.96 cycles,
so the last beat of the 27th codeword is at the pins at most 1,105 cycles after the frame's arrival
time.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - arrival to the last beat of the 27th codeword
     - 1,105
   * - last beat to the verdict
     - ``DECODE_LATENCY``
   * - release of beats 0 to 27 after the verdict
     - 27
   * - transcode decoder, beat to block
     - 3
   * - frame parser, block to ``frm_``
     - 6
   * - tracker, ``frm_`` to ``evt_replay_``
     - 5 (``ACK_ROUTE_CYCLES`` + 4)
   * - replay register in ``link_pair``
     - 1
   * - total
     - 1,147 + ``DECODE_LATENCY``, 1,219 at P = 16

The scan finds a NAK 2^17 cycles old at the earliest 2 cycles after it reaches that age, and a replay
that reaches its timer in the same cycle is taken first. A replay that arrives ``RETRY_WINDOW`` cycles
after its NAK is therefore judged on its arrival time when ``RETRY_WINDOW`` + 1,219 is at most
2^17 + 2. The bound of 2^17 − 1,219 = 129,853 leaves 3 of those cycles spare, and a larger P only
shortens the delay.

Triggers and readout
~~~~~~~~~~~~~~~~~~~~

The trigger combiner ORs the sources enabled by ``TRIG_MASK`` and ``TRIG_CTRL`` into one trigger, which
freezes all captures. The freeze command reaches the eight partitions in the same cycle.

``READOUT`` starts the readout of one stopped capture. Requests and rows travel along the spine with one
register stage a column, and a row of the farthest column (``u_dir_a3`` or ``u_dir_b3``) returns about 12
cycles after its request. Reads are issued against credits into a flop FIFO of 12 rows in the west block
(2,304 flops, counted in the top's size). The packer turns each pair of 192-bit rows into three 128-bit
words behind a skid buffer, so ``axis_tready`` may fall in any cycle without losing a word.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The partition's core is sized from its standard-cell area at 48% utilization, counted as cell area over
the core less the macros, at about 1.5:1. Its eight macros cover 4,354 um² (five 256x64 of 16.72 x 42.0
um and three 128x64 of 8.36 x 33.6 um). Until the first synthesis, a cell is taken as 0.14 um², a usual
mean on ASAP7 for this mix of XOR gates and flops. The core area is then instances x 0.14 / 0.48 + 4,354
um².

.. list-table::
   :header-rows: 1

   * - Instances
     - Cell area (um²)
     - Core (um)
     - Capture columns
     - East columns
     - Cells over the rows left
   * - 28,000 (planned)
     - 3,920
     - 137 x 91
     - 2
     - 3
     - 67%
   * - 55,000
     - 7,700
     - 175 x 117
     - 2
     - 2
     - 55%
   * - 70,000
     - 9,800
     - 190 x 130
     - 1
     - 2
     - 52%
   * - 85,000
     - 11,900
     - 209 x 139
     - 1
     - 2
     - 51%

The last column counts the area that halos and pin channels take away from the rows. At the planned
28,000 the core is only 91 um tall, the capture buffer and the delay buffer each need two columns, and
the rows run at 67%, which breaks the 48% target. The outline is therefore set again from the first
synthesis. The planned starting outline is 190 x 130 um for 70,000 instances. Its height is chosen so
that the three capture macros (3 x 42 um plus a 2 um halo at each end, 130 um) stand in one column, which
any core above about 72,000 instances reaches at 1.5:1.

Macro columns
~~~~~~~~~~~~~

Macros stand in columns along the partition's two short edges. A macro's pins are on M4 along one of its
long sides, the west side in R0. Each column faces its pins toward the core. The west column is therefore
mirrored (MY), and the east columns stand in R0. A quarter turn would put the M4 pins across the layer's
direction, so only R0 and MY are used (R5). A 2 um halo surrounds each column, and a 6 um pin channel
separates neighbouring columns.

.. list-table::
   :header-rows: 1

   * - Group
     - Macros
     - Place at 190 x 130 um
     - Orientation
     - Column height
   * - capture buffer
     - 3 x 256x64
     - west edge, full height, near the readout pins
     - MY
     - 130 um
   * - replay shadow
     - 2 x 256x64
     - east edge, outer column, spine end
     - R0
     - 88 um
   * - delay buffer
     - 3 x 128x64
     - east edge, inner column, PCS end
     - R0
     - 104.8 um

The west group is 18.7 um wide (16.72 plus the halo) and the east group 33.1 um (16.72 + 6 + 8.36 + 2),
which leaves 138.7 um of the width to the logic. The shadow and the delay buffer together are 192.8 um
tall, more than the core, and take a column each. The delay buffer takes the inner one, because its macro
paths are among the known timing risks. The syndrome fabric lies under the PCS pins, the key-equation
array and the Chien lanes in the middle, and the parser, tracker and capture writer toward the spine.

Partition pins
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Mean pitch at 190 um
   * - outer long edge
     - ``pcs_valid``, ``pcs_start``, ``pcs_data``, ``scan_in``, ``scan_out``
     - 194
     - 1.0 um
   * - spine edge
     - ``core_clk`` and ``core_rst_n`` at the centre, ``cfg_``, ``cap_``, ``trig_event``, ``ack_in_``,
       ``ack_out_``, ``evt_``, ``scan_en``
     - 447
     - 0.43 um

Both long edges are horizontal, and their pins lie on a vertical layer below M6. M5, at a pitch of 48 nm,
has about 3,960 tracks along a 190 um edge, of which the spine edge's pins take about 11% (16% on the 137
um edge of a 28,000-instance partition).

Top outline
~~~~~~~~~~~

The top holds two rows of four partitions. The north row is placed R0 and the south row MX, so that each
row's PCS edge faces the die's outer edge and the spine lies between the rows. A west block holds the
register port, readout packer and FIFO, trigger combiner, reset logic and time base beside the west-edge
pins. Strips of 4 um along the north and south edges hold the port buffers.

.. list-table::
   :header-rows: 1

   * - Size
     - Derivation
     - Value at 190 x 130 um partitions
   * - width
     - west block + 4 partitions + 3 channels = 20 + 4 x 190.5 + 3 x 12
     - 818 um
   * - height
     - 2 strips + 2 partitions + spine = 2 x 4 + 2 x 130 + 12
     - 280 um
   * - aspect
     - width / height
     - 2.9:1

Because the partition is about 1.5:1 and the top stacks two rows of four, the top stays near 3:1 at any
partition size (604 x 203 um at 28,000 instances a partition, 892 x 299 um at 85,000).

The full-size design measured 78,724 cells in the partition and 22,057 in the top at synthesis, with
``CHIEN_POSITIONS`` = 16, the smallest value that keeps one codeword every 34 cycles. Most of the
partition is the key-equation array (about 19,500 cells) and the 16-position Chien and Forney lanes
(about 27,400). The outlines were fixed from that synthesis at RTL freeze: the partition's die is
218.16 x 149.04 um (32,515 um²) and the top's 943.92 x 322.92 um (304,811 um²), which the limits hold as
goals on ``die_area_um2``. The requirement's 28,000 and 14,000 instances stay on record as its estimates.

Top logic is placed only in fenced regions sized for 58%: the west block and a cluster in the spine at
each column, which holds that link's ``link_pair`` and the chains' register stages. At the planned 14,000
instances the fences need 14,000 x 0.14 / 0.58 = 3,380 um² in all. The west block is planned at up to 20
um wide, and its fence is set from the synthesized count of its units. The channels between partitions
and the rest of the spine take only repeaters and the clock trunk.

The spine and the channels are at most 12 um wide. About 340 signals run along the spine: the 192-bit
readout chain with its requests and control, the configuration chain (about 80 bits), the 32 partition
events, and the freeze, arm and status lines. These need under half of the 750 or so horizontal tracks
that M2, M4 and M6 give across 12 um.

PCS pins sit on the north and south edges above and below their partitions' PCS pins, 776 on each edge
(four partitions' 194), at about 1 um. The west edge holds 246 pins for the register port, readout,
triggers, clock, reset and the top's scan chains.

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Power
   * - partition
     - M1 to M6
     - M1 and M2 rails, M5 and M6 straps, M6 straps as supply pins, M5 macro grids over the SRAMs
   * - top
     - M1 to M7, only M7 over the partitions
     - M7, M8 and M9 straps over the die, bumps on M9

Repeater pitch
~~~~~~~~~~~~~~

No top-level wire may run unbuffered for longer than the length at which the slew at its far end reaches
250 ps at SS. That length is derived from the kit's wire resistance and capacitance per um (the
``set_layer_rc`` values of the kit's setRC.tcl, since the technology LEF carries none) and from the
repeater's drive. ``make repeater-pitch`` runs scripts/repeater_pitch.tcl in the static timer. It builds
chains of six repeaters joined by straight wires of one layer, each wire an RC ladder of 4 um sections
with the via stack down to M1 at both ends, times them with the SS RVT library (0.63 V, 100 C), and
reads the slew at the last repeater's input, where the chain has settled. Lengths from 40 to 500 um are
timed in 4 um steps, and the limit is interpolated between the two lengths that bracket 250 ps. Each
length below is the shortest of three delay calculators (dmp_ceff_elmore, arnoldi and prima), which
differ by up to 4%. The second column repeats the run with 10% more capacitance on every wire. The stage
delay is that of one repeater and its wire at the limit.

.. list-table::
   :header-rows: 1

   * - Layer
     - Repeater
     - Longest wire (um)
     - With 10% more capacitance (um)
     - Stage delay (ps)
   * - M2
     - ``BUFx4``
     - 140
     - 133
     - 183
   * - M2
     - ``BUFx8``
     - 148
     - 141
     - 172
   * - M3
     - ``BUFx4``
     - 172
     - 163
     - 184
   * - M3
     - ``BUFx8``
     - 182
     - 174
     - 172
   * - M4
     - ``BUFx4``
     - 187
     - 176
     - 189
   * - M4
     - ``BUFx8``
     - 213
     - 202
     - 176
   * - M5
     - ``BUFx4``
     - 203
     - 191
     - 189
   * - M5
     - ``BUFx8``
     - 229
     - 218
     - 176
   * - M6
     - ``BUFx4``
     - 232
     - 216
     - 193
   * - M6
     - ``BUFx8``
     - 280
     - 265
     - 179
   * - M7
     - ``BUFx4``
     - 258
     - 242
     - 191
   * - M7
     - ``BUFx8``
     - 301
     - 286
     - 177

The table was generated by ``make repeater-pitch`` (scripts/repeater_pitch.tcl) on the files of 49f56c8,
with the kit built by scripts/kit_setup.sh, and runs/repeater_pitch.rst records that run. Only the
repeaters of the flow are timed (``BUFx4_ASAP7_75t_R`` and ``BUFx8_ASAP7_75t_R``), because the x1p and
xp cells are not used.

``make repeater-spice`` simulates the same chains with the kit's transistor models and extracted cell
netlists at SS, one deck for each layer and repeater at the length of the table, with the wire in 20
sections. Every far-end slew comes out at 228 to 241 ps (rising) and 201 to 218 ps (falling), 3 to 9%
under 250 ps, so none of the timer's lengths is optimistic.

``make repeater-pitch`` also compares the kit's values with the routed top of run 27 and its extracted
parasitics (scripts/wire_rc_check.py). It fits resistance and capacitance per um of each layer over the
3,335 nets of 60 um or more, and also takes capacitance from nets that run at least 80% on one layer.

.. list-table::
   :header-rows: 1

   * - Layer
     - Routed wire (mm)
     - Kit resistance (ohm/um)
     - Fitted resistance (ohm/um)
     - Kit capacitance (fF/um)
     - Capacitance, nets on one layer (fF/um)
   * - M2
     - 20.6
     - 46.2
     - 32.0
     - 0.185
     - 0.179 (48 nets)
   * - M4
     - 47.4
     - 20.3
     - 17.8
     - 0.189
     - 0.198 (38 nets)
   * - M5
     - 18.8
     - 19.3
     - 18.7
     - 0.172
     - 0.235 (fit only, no net runs mostly on M5)
   * - M6
     - 245.3
     - 11.9
     - 10.8
     - 0.176
     - 0.185 (532 nets)
   * - M7
     - 110.1
     - 12.5
     - 12.2
     - 0.147
     - 0.098 (174 nets)

The extracted resistance lies at or below the kit's, and the capacitance of M4 and M6 lies about 5% above
it. The 10% column therefore covers the extraction on the layers that carry the long wires. M5 rests on
a fit in which it shares the vertical direction with M7, and is covered by the same margin only if the
fit overstates it.

The rules that follow for the top are these:

- The router's repair keeps every wire at or below 175 um (``repair_design -max_wire_length 175``). This
  is the weakest case of M4 to M7, ``BUFx4_ASAP7_75t_R`` on M4 with 10% more capacitance (176 um).
- Repeater sites stand every 114.48 um along the spine, the edge strips and the west block, which is
  half the column pitch of 228.96 um (a partition's 218.16 um and a 10.8 um channel), so that there is
  one at every channel and one at the middle of every partition. A wire between neighbouring sites then
  has 60 um of room for its detour and pin access.
- A net that crosses a partition east to west in the M6 band runs from channel to channel, up to
  228.96 um, and must be driven by ``BUFx8_ASAP7_75t_R`` or larger at both ends (M6 allows 265 um with the
  margin, and ``BUFx4_ASAP7_75t_R`` only 216 um).
- A net that crosses a partition north to south on M7 runs from an edge strip to the spine, about 158 um,
  which ``BUFx4_ASAP7_75t_R`` drives (242 um).
- M2 and M3 carry local wires only (133 and 163 um).

Note that the crossings in the M6 band are longer than the repair limit. The flow must split those nets
at the channel sites itself and keep repair from adding buffers on them, because a buffer that repair
puts over a partition has no site and is legalized far away.

As built (run 48, ``runs/top_lanes.rst``, and unchanged to run 70), the layout has no fixed repeater sites and splits no net
itself. What it has is a repeater lane of four rows (1.08 um) along both partition edges in the spine,
outside the spine clusters' fences: the repairs legalize a cell that they add at once and keep it out
of every fence, and with the spine fenced from one partition row to the other a buffer on a spine-edge
pin had been legalized to the partition's far edge, 150 um away. A buffer that stands in a spine fence,
or over a partition next to one, goes to the lane. Each cluster is sized at 58% of the rows between its
lanes. Sign-off finds no slew, capacitance or fanout violation on run 70 without the fixed sites.

``make measure-wires`` (``flow/measure_wires.tcl``, one of ``make signoff``'s own checks) reads the
routed length of every signal net of the top, clock nets aside, and fails if one is over 175 um. A net's
routed length is the sum of its segments, so no stretch of it between driver and sink is longer. On run
70's layout the longest is 145.8 um (``net1347``, three sinks; the farthest sink of any net stands
115.6 um from its driver), so the bound that the sites serve holds without them. The partition's nets
are given as figures with no limit, since the bound was derived for the top: 29 of them are over
175 um, at most 214.9 um: 18 read-data nets of the delay buffer's register file, 6 address nets of the
capture memories and 5 nets of logic and repair buffers (two in the syndrome unit). Sign-off finds no
slew violation in the partition (run 69).

Crossings
~~~~~~~~~

The sites were derived for nets that cross a partition: east to west in its M6 band (up to 228.96 um)
or north to south on M7 (about 158 um). Such a net is longer than the repair limit, and a buffer that
the repair put over the partition would have no place to stand. ``make measure-wires`` also reads the
routed shapes of every signal net over each block (a partition at the top, a memory in the partition)
and fails if the wire of one net over one block reaches two of the block's opposite edges, that is,
crosses it. On run 70's layout (run 77, the check of 076f285):

- no top net crosses a partition;
- 8,135 pairs of a net and a partition have some wire over the partition;
- the most wire that one net has over one partition is 110.5 um (``net627`` over ``u_dir_a1``, 105.2 um
  east to west and 2.4 um north to south), and no net reaches more than 25.7 um into a partition.

Every stretch of top wire over a partition therefore starts and ends at a cell or pin at the
partition's edge, and every top cell stands in the spine, a channel, a strip or the west block, the only
places where the floorplan lets a cell stand; these are the repeater sites of the architecture's rule
("a net that crosses over a partition is split so that every segment ends at a repeater site"), which
the layout meets with no crossing to split. The fixed sites every 114.48 um, and the flow's own split of
crossing nets at the channels, which this plan derived for crossings, are not built: on this layout
they would split no net. Should a change of the floorplan or the router bring a crossing, the check
fails and names the net, and the split at the channel sites is then the fix. In the partition, 684 nets
cross a memory from edge to edge (figures only; a memory's outline is not a repeater boundary for the
partition's own rules), with at most 44.2 um of one net's wire over one memory.

``make measure-wires-case`` shows the check failing on a copy of run 70's layout in which ``net627``
is given an M7 wire across ``u_dir_a1`` from its south edge to its north edge, with a length limit
that the longer net still meets, so that the crossing alone fails it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Domain
   * - ``core_clk``
     - 800 MHz (1.25 ns)
     - 100 MHz
     - all partitions and most of the top
   * - ``reg_clk``
     - 100 MHz, asynchronous to ``core_clk``
     - 100 MHz
     - the register port's ``reg_clk`` side

``core_clk`` enters on the north edge, in the channel between the columns of links 1 and 2. Its trunk of
``BUFx16f_ASAP7_75t_R`` runs down that channel to the spine, along the spine to the centre of an H-tree,
and from there in two arms of 228.96 um to the points midway between links 0 and 1 and between links 2
and 3. From each of these a branch of 114.48 um leads to each of two column taps, at the x of the
partition clock pins. Every tap is 343.44 um from the centre through the same cells. The partition's
clock pin lies 149.28 um from its west edge, not at its middle, so the centre stands 40.13 um east of the
channel, midway between the clock pins of links 1 and 2.

Each tap drives a buffer for each of its two partition pins and the root of the column's register tree.
The west block has its own tap at the branch point between links 0 and 1, and a repeater halfway along
the 283.21 um to the block's middle. That run is 168.73 um longer than the first tap's (128.5 um if the
pins stood at the partition's middle). A single tap cell across it made the block's root late by more at
FF than at SS, which no buffer stage can correct, whereas the tap and one repeater leave cell and wire
delay in about the columns' proportion.

The tree below each root is built with a clock of its own on the root, so that the tree builder balances
the levels of clock gates beneath it as it does below a port, and builds every gated net. A partition's
flops are clocked at its pin's arrival plus the mean insertion delay that its timing view of the same
corner gives. Each group of top registers (a column's spine cluster or the west block) is then brought to
the partitions' mean at SS and FF by a run of trunk buffers ahead of its root. No delay cell is used.
Wire delay is the same at every corner, because the kit has one set of extraction rules, while a
buffer's delay at SS is about 1.8 times that at FF, and the partitions' insertion lies between the two
(397.5 ps at SS and 227.4 ps at FF, 1.75 times). A run whose stages stand up to 60 um apart therefore
follows the partitions across corners better than buffers stacked on one spot, which in the first pass
left the west block about 100 ps early at FF. The stage count and spacing are chosen from the measured
delay of one stage of each spacing, so that both corners are met, and the choice is measured again.

The partition feeds are balanced once more on the extracted, detail-routed layout, with stage delays
measured on the placement's estimate. In a crowded part of the spine the detailed router can take a
stage's nets down to M2 to M5, where the stage then gives far more than its estimate. The ECO stage
therefore reads the final extraction, and a feed that ends more than 10 ps after the latest feed without
stages has its stages moved beside its root, which keeps their cell delay and drops their wire.

That trim brings the partitions' flops earlier, and the route stage can only delay a group of top
registers, so the top's registers can then stand more than 15 ps after the partitions' flops. While they
do at SS, the ECO stage moves the farthest balance stage of the latest group beside its root, at most
three times. The port budgets count from the top's mean, so this takes setup from the scan outputs,
whose hold buffers were laid for the earlier budget. Every scan output left under 15 ps of setup slack at
SS with over 35 ps of hold slack at FF loses the last hold buffer ahead of its port buffer.

.. list-table:: Clock targets at SS, TT and FF
   :header-rows: 1

   * - Figure
     - Target
     - Why
   * - partition clock pins
     - within 25 ps of each other
     - the partitions exchange the readout and configuration chains across the spine
   * - top registers' mean against the partitions' flops' mean
     - within 15 ps
     - each spine-edge port has half the period on either side
   * - top registers on port paths against the top registers' mean
     - within 30 ps
     - sign-off counts the port budgets and the port-register skew (5% of the period) from that mean
   * - each group's spread, before hold repair
     - measured and reported
     - the spread inside a group costs setup and hold on its own paths

The flow prints the table of these figures after the tree, after the balance and on the extracted,
detail-routed layout, and ``make measure-top`` checks them on the final layout at each corner.

Sign-off counts the port budgets from the mean arrival at the top's own registers at each corner, one
corner in each session. The flow times SS and FF together, so its reference is the register whose
arrival is nearest the mean at both corners, and the flow's port slack differs from sign-off's by that
register's distance from each corner's mean. The flat timing run loads one corner at a time and takes its
reference among the top's registers alone, since the partitions' flops, which it also reads, would
otherwise join the mean.

Hold is repaired after the tree with a setup margin: a hold buffer may not take a path's setup slack at
SS below 30 ps. The last hold repair works on the extracted, detail-routed layout. Every signal port meets
a buffer first (``BUFx4_ASAP7_75t_R``, placed beside its pin and kept from the repairs), and the flow
stops on a port that does not. Cells that a repair adds join the fence that they stand in, or the
nearest one if they stand over a partition, before they are legalized, so that no repair moves logic or
repeaters out of the fences or far along the spine.

``reg_clk`` drives only the register port's flops in the west block. The only crossings between the two
clocks are the register port's synchronizers and the reset synchronizers, each behind a wrapper.

Resets
------

Both resets assert asynchronously at the top's pins and are released through ``reset_sync``. What a reset
of one domain alone does, and how an open register transfer ends, is given in doc/interface.rst,
"Resets". In short, ``core_rst_n`` returns all partitions and the top's core logic to reset values with
all links disarmed, while ``reg_rst_n`` resets only the ``reg_clk`` side of the register port. Either
aborts an open transfer, and a ``reg_req`` still high when both domains are out of reset is a new
request.

The ``reset_sync`` flops clear as soon as their pin falls, so their outputs change at any time. The
register port therefore takes each of its two resets through a ``sync_2ff`` of its own before any
``reg_clk`` flop uses it, and no ``reg_clk`` flop sees a reset's assertion change inside its setup and
hold window. The port's copy of the core reset returns to ``core_clk`` through one more ``sync_2ff``,
and the core side takes no request after a core reset until that copy has been seen low, because the
``reg_clk`` side drops any request that it raised before it saw the reset.

The synchronized core reset reaches all eight partitions through the same number of register stages, so
every partition and the top leave reset in the same cycle and their cycle counters start at 0 together.
All other flops take the reset synchronously, because no ASAP7 scan flop has an asynchronous one.

A synchronous reset acts only on a flop that receives clock edges, and a flop behind a closed clock gate
receives none. Each clock gate is therefore held open while the synchronized reset is asserted (S3), so
that at power-up each flop is reset whatever its gate's enable. The four-state simulation starts from
unknown values and runs through reset, arming and the first verdict, and no control output may be unknown
after reset. Both clocks must run while their resets are asserted.

Clock gating and idle
---------------------

Clock gates stand at unit level. Their enables come from the arm state and from each unit's activity (a
codeword in the decoder, rows in the delay buffer, a frame in the parser, a capture running, a readout
under way), and synthesis adds enable gates below them. Each gate takes ``scan_en`` as its test enable
and is forced open during reset. At least 92% of the flops must be behind a clock gate.

Idle means that all partitions are disarmed and not decoding while line data still arrives. The input
registers are then gated too, and only the time bases, the configuration registers and the reset logic
stay clocked. Standard-cell power at idle must be at most 15% of its value at full load, both taken from
simulated activity on the final netlists. Leakage is most of the idle power, so RVT is the default and
LVT is used only where a path needs it.

The bound applies to the block as delivered, the eight partitions and the top's own cells together,
because idle is a state of the whole analyzer and its power is what the chip budgets. Each partition
alone meets it too. The top's own cells are reported but not bounded: their trunk, time bases and
trigger registers run whatever the partitions do, so their ratio is high, but they draw about 3% of
the block's standard-cell power. ``make power-ratio`` on the layouts of runs 69 and 70 gives 3.30% for
the partition in its own testbench (1.259 of 38.118 mW), 3.27% for the eight partitions in the top's
testbench, 45.90% for the top's own cells (5.013 of 10.923 mW) and 4.74% for the block (15.004 of
316.356 mW), on the routed netlists and their parasitics at TT.

Power grid
----------

The static drop of 2% per rail is split between the levels, because their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.7 V (TT)
     - Fed from
   * - partition
     - 0.6%
     - 4.2 mV
     - its M6 supply pins
   * - top
     - 1.4%
     - 9.8 mV
     - the bump array on M9

The drop is computed with 3 mW for each 256x64 and 4 mW for each two-port 128x64 macro, which is 27 mW a
partition and 216 mW for the eight. The top's share covers the path from the bumps through M9, M8 and M7
to the partitions' M6 pins.

Sign-off's analysis draws each partition's current at the middle of each of its 27 M6 straps of a rail,
that is on one line down the middle of the partition, and each strap is 0.288 um wide (1.3 ohm a um). A
grid with straps evenly spread reads over 10% there, because the current runs along the M6 strap to the
nearest M7 strap and then sideways on M8 to a far M9 strap. The top's grid is therefore built about the
partitions' middle lines (``flow/top_pdn.tcl`` finds them from the placed partitions):

* M7: on each middle line a VSS and a VDD strap, 0.544 um wide and 0.072 um apart, so that each rail's
  via array stands 0.308 um from the line; between them pairs every 10.8 um, at the offset that keeps
  them clearest of the middle pairs. V6 cuts are 80 nm apart both ways, 21 where an M7 strap crosses an
  M6 strap.
* M8: 2 um straps every 6 um for each rail, with 1 um between them.
* M9: 2 um straps, 38 to each 228.96 um column of partitions, with a VDD strap on each middle line and
  VSS and VDD alternating 3.013 um apart.
* Bumps (``scripts/bumps.tcl``): a flip-chip array on M9 in columns 45.792 um apart (a fifth of a column
  of partitions), one on each middle line, and rows 50 um apart, VDD and VSS on alternate rows. Each
  rail's bumps are thus 45.8 by 50 um apart, 126 a rail. Each bump lands on a 16 um pad, which joins every
  M9 strap of its rail under it; sign-off is given each pad as points 4 um apart on those straps.

The deck bounds the straps: M7 at most 0.64 um wide and in odd multiples of 32 nm, M8 and M9 at most
2 um wide by the rule's text. Wider M7, M8 and M9 straps, which read lower by estimate, were therefore
left out. ``scripts/ir_estimate.tcl`` (the analysis alone, partitions at 84.72 mW each, top cells left
out) reads 0.69% on VDD and 0.80% on VSS for this grid, where it read 10.99% and 9.77% for the evenly
spread grid of run 48; ``runs/top_signoff.rst`` gives the variants between them.

Scan
----

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock
     - Balance
     - Ports
   * - partition
     - 16
     - ``core_clk``
     - within one flop
     - ``scan_in[15:0]``, ``scan_out[15:0]``, straight to the top's ``scan_a0_`` to ``scan_b3_`` ports
   * - top
     - 7 (chains 0 to 6)
     - ``core_clk``
     - within one flop
     - ``scan_top_in[6:0]``, ``scan_top_out[6:0]``
   * - top
     - 1 (chain 7)
     - ``reg_clk``
     - its flops alone
     - ``scan_top_in[7]``, ``scan_top_out[7]``

No chain mixes ``core_clk`` and ``reg_clk`` flops, and none ends on the first stage of a synchronizer.
The ``reg_clk`` domain holds about 90 flops against 1,500 or more on ``core_clk`` at the top, so its
flops get a short chain of their own rather than a share of eight balanced ones (R12). Both clocks shift
at 100 MHz with ``scan_en`` high, which also opens all clock gates. Chains are stitched in the layout by
location, and the RTL drives ``scan_out`` low. A chain may invert its data, because the scan flop has
only an inverted output. The scan-shift simulation flushes each chain and checks its length and polarity.

Timing
------

Both levels are timed with extracted parasitics in the ``func`` and ``shift`` modes, for setup and hold
at SS (0.63 V, 100 C) and for hold also at FF. Setup uncertainty is 30 ps and hold uncertainty 8 ps on
every clock, with 5% early and late derates on cells and nets. The SRAM cells get 10% instead, because
their views are typical only. Each port is driven by ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF.

.. list-table:: Top port budgets (delay outside the top)
   :header-rows: 1

   * - Ports
     - func
     - shift
   * - ``pcs_*`` inputs
     - 500 ps
     - 4 ns
   * - ``axis_*``
     - 625 ps each way
     - 4 ns
   * - ``trig_*``
     - 560 ps each way
     - 4 ns
   * - ``reg_*`` on ``reg_clk``
     - 4 ns each way
     - 4 ns
   * - ``scan_*``
     - 625 ps
     - 4 ns

The partition's own budgets are set in its SDC. Of the 1,250 ps of a PCS path, 500 ps lie outside the
chip, and the top's port buffer and the short wire down to the partition's pin take 100 ps, so the
partition sees 600 ps of input delay and keeps 650 ps inside. Each spine-edge port gets half the period
on each side, which leaves 625 ps to the partition and 625 ps to the top register beside it.

.. list-table:: Partition port budgets (delay outside the partition)
   :header-rows: 1

   * - Ports
     - func
     - shift
   * - ``pcs_*`` inputs
     - 600 ps
     - 4 ns
   * - spine-edge inputs (``core_rst_n``, ``cfg_``, ``cap_freeze``, ``cap_rd_``, ``ack_in_``)
     - 625 ps
     - 4 ns
   * - spine-edge outputs (``cfg_r``, ``cap_``, ``trig_event``, ``ack_out_``, ``evt_``)
     - 625 ps
     - 4 ns
   * - ``scan_in``, ``scan_out``
     - 625 ps
     - 4 ns

``scan_en`` is held by case analysis in each mode (0 in ``func``, 1 in ``shift``). Sign-off times the top
with the partition's timing model and does not judge whether the two levels' budgets match. The flat
timing script therefore times both levels together and checks the spine-edge paths and the clock balance.

Technology set-up
-----------------

The project's set-up script, scripts/kit_setup.sh, builds the kit under build/kit from the installed
ASAP7 platform, and all steps read it from there. It copies the technology LEF, the extraction rules, the
RVT and LVT cell views (LEF, GDS and Liberty at SS, TT and FF) and the two memory macros. It leaves out
all SLVT libraries and views, and fails if one reaches the kit. Synthesis bars SLVT cells as well. No
netlist, SPEF or library of either level may hold an SLVT instance.

Targets and checks
------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
     - Checked by
   * - core clock
     - 800 MHz at SS with OCV, hold at FF
     - sign-off timing of each level, flat timing script
   * - codeword acceptance
     - one codeword every 34 cycles
     - sustained workload of each level's testbench
   * - decode latency
     - at most 80 cycles (72 planned), equal in all partitions
     - each level's testbench, every verdict
   * - utilization
     - 48% partition, 58% top fences
     - CI floorplan check
   * - spine and channels
     - at most 12 um
     - CI floorplan check
   * - static IR drop
     - 0.6% partition, 1.4% top
     - sign-off of each level
   * - SLVT instances
     - none at any level
     - set-up script, hand-off check
   * - gated flops
     - at least 92%
     - project script on the final netlists
   * - idle standard-cell power
     - at most 15% of full load
     - project script, idle and workload runs
   * - scan
     - 16 chains a partition, 7 + 1 at the top, balanced within one flop
     - CI scan check, scan-shift simulation
   * - size
     - 28,000 a partition and 14,000 at the top, recorded against synthesis
     - sign-off size check, run record
