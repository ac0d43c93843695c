Retry tracker
=============

The retry tracker (``retry_tracker``) checks the link-level retry protocol of one link direction. It
sees the frames that this partition's parser ends, and the ACKs and NAKs that the opposite partition
parsed from the other direction. For each of the eight virtual lanes it checks that new frames come in
order and inside the lane's window, that acknowledgments move forward and name frames that were sent,
and that every replayed frame restarts where the receiver asked for it and repeats the original's
signature and length. Each replayed frame is reported on ``evt_replay_`` with both arrival times, and
every finding increments one of the partition counters 0x18 to 0x1E.

The tracker sits at a tap, not at an end point. Frames can be lost or damaged before the tap, at the tap
alone or after it, a NAK reaches the sender some time after it passed the tap, and the tracker can be
armed while a lane is in the middle of anything. The rules below are written for that position, and
two Murphi models (``make model``) check them before anything else.


The protocol at the tap
-----------------------

A lane carries data frames numbered 0 to 4095, which wrap. The receiver answers with cumulative
replies.

.. list-table::
   :header-rows: 1

   * - Reply
     - Meaning
   * - ACK(v, s)
     - The receiver holds every frame of lane v up to s.
   * - NAK(v, s)
     - The receiver holds every frame up to s and asks for a replay from s + 1.

The tracker assumes go-back-N at both ends. A sender keeps at most one share of frames (see
`Shadow and shares`_) unacknowledged. On a NAK it resends every frame from s + 1 up to its last sent
frame and then goes on with new ones. It replays only in response to a NAK, and it may restart again
for a repeated NAK. A receiver's replies never go backwards. It sends a NAK when it sees a gap or a
damaged frame, and it repeats its last number as a NAK when it times out. Because the tap lies between
the two ends, a frame passes it before the receiver takes it, and a reply passes it before the sender
acts on it.


Interface
---------

The tracker's inputs come from the frame parser, from the ``ack_in_`` ports and from the configuration
registers. Its outputs go to the ``evt_`` ports, the counters and the trigger event.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - core clock and the partition's synchronous reset
   * - ``scan_en``
     - in
     - 1
     - test enable of the tracker's clock gate
   * - ``armed``
     - in
     - 1
     - arm state that the partition has applied
   * - ``lane_share``
     - in
     - 104
     - ``LANE_SHARE`` of lane v at [13v + 12 : 13v], in the register's layout
   * - ``frm_valid``
     - in
     - 1
     - a frame ended in this cycle
   * - ``frm_intact``
     - in
     - 1
     - the frame is intact
   * - ``frm_retry``
     - in
     - 1
     - its EtherType is ``RETRY_ETHERTYPE``
   * - ``frm_kind``, ``frm_lane``, ``frm_seq``
     - in
     - 2, 3, 12
     - retry fields
   * - ``frm_signature``, ``frm_length``, ``frm_time``
     - in
     - 32, 14, 18
     - received FCS, length in bytes and arrival time
   * - ``damage_seen``
     - in
     - 1
     - frame data was lost (an abandoned codeword, or damage that ends no frame)
   * - ``frm_progress_time``
     - in
     - 18
     - arrival time up to which every frame has been given on ``frm_``
   * - ``ack_in_valid``, ``ack_in_nak``, ``ack_in_lane``, ``ack_in_seq``
     - in
     - 1, 1, 3, 12
     - the partition's ``ack_in_`` ports after their input register
   * - ``evt_replay_valid`` .. ``evt_replay_time``
     - out
     - see doc/interface.rst
     - one replayed frame
   * - ``evt_progress_time``
     - out
     - 18
     - ``frm_progress_time``, delayed as long as the replay reports
   * - ``order_error``, ``ack_error``, ``replay_matched``, ``replay_altered``, ``replay_unverified``,
       ``replay_order_error``
     - out
     - 1 each
     - increment of counters 0x18, 0x19, 0x1A, 0x1B, 0x1C and 0x1E
   * - ``unverifiable``
     - out
     - 2
     - increment of counter 0x1D, 0 to 2
   * - ``retry_error``
     - out
     - 1
     - ``trig_event[2]``

The parser gives a frame on ``frm_`` in the cycle in which it ends, and frames are at least two cycles
apart. A damaged frame is given with ``frm_intact`` low, and the tracker takes it as damage and ignores
its fields. ``damage_seen`` in the same cycle as a frame describes data that came before that frame.
Only intact retry frames of kind 0 are checked. Local ACKs and NAKs (kinds 1 and 2) leave on ``ack_out_``
and the tracker ignores them, as it ignores kind 3 and frames of other EtherTypes.

Every output is registered. A frame at ``frm_`` in cycle t is reported in cycle t + ACK_ROUTE_CYCLES + 4
(t + 5). A reply at the tracker's ``ack_in_`` inputs in cycle u gives its counter increments in cycle
u + 2.

Line order
~~~~~~~~~~

A reply leaves the other partition's parser on ``ack_out_`` from the same register as that parser's
``frm_``. It then passes ``ACK_ROUTE_CYCLES`` registers in ``link_pair`` and this partition's input
register on ``ack_in_``. The tracker delays its own frames by the same ACK_ROUTE_CYCLES + 1 cycles, so
that a frame and a reply of the same line cycle reach it together. The count holds only while
``ack_out_`` and ``frm_`` leave the parser in the same cycle and ``ack_in_`` passes exactly one register
before the tracker. Within one line cycle the tracker applies the reply first, then the damage, then
the frame. It has no other stall or bypass.

Between replies, ``ack_in_end_time`` carries the arrival time of the opposite partition's latest
accepted beat, four cycles after that beat. Two cycles after the parser sees a disarm at the pins, it
compares that time with the start beat of the arming before, and so learns whether the opposite line
carried a beat in the armed period. The break of the next arming brings the answer to the tracker,
which moves its copy of the lanes to that period only if the line did. A reply in the sampling cycle
delays the sample, which can only count the period as one with a beat.


Lane state
----------

Every lane holds the fields below. Arming clears ``based``, ``skip_any``, ``reply_seen``, ``pending``
and ``hole_valid``, and sets ``unsure``.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``based``
     - 1
     - the lane has taken its base since arming
   * - ``next_new`` (N)
     - 12
     - one past the highest number seen as new
   * - ``low`` (L)
     - 12
     - lowest number still held in the shadow, at most one share below N
   * - ``expected`` (E)
     - 12
     - one past the last frame of any kind
   * - ``unsure``, ``sync``
     - 1, 12
     - frames may have been lost or sent unseen, so N may trail the sender, until N reaches ``sync``
   * - ``skip_any``
     - 1
     - damage since the lane's last frame, so its next frame may skip
   * - ``reply_seen``, ``acked`` (A)
     - 1, 12
     - number of the last reply that was no error
   * - ``pending``, ``restart`` (P)
     - 1, 12
     - restart point s + 1 of the last NAK
   * - ``hole_valid``, ``hole_all``, ``hole_first``, ``hole_last``
     - 1, 1, 12, 12
     - numbers skipped without a frame, so their slots hold no original

Numbers are compared modulo 4096 by the sign of their difference: x is at or after y when (x − y) mod
4096 is below 2048, and before y otherwise. A share holds at most 512 numbers, which leaves a wide
margin on both sides.


Rules
-----

Frames
~~~~~~

A lane's first frame after arming is its base. It sets L to its number f, N and E to f + 1, writes
its shadow entry and starts the lane's sync point. The base is reported as a replay, unverified, when a
NAK before it asked for its number (P = f). Every later intact data frame f is classed against N and
handled as follows. In the table, a restart is permitted when no reply has been seen since arming or
when f is at or before A + 1.

.. list-table::
   :header-rows: 1

   * - Case
     - Condition
     - Action
     - Error
   * - new, in order
     - f = N
     - write the entry, N := f + 1
     - replay order error when E ≠ N, no ``skip_any``, and A + 1 ≠ f after a reply
   * - new, with a gap
     - f after N
     - write the entry, record N to f − 1 as skipped, N := f + 1
     - order error unless ``unsure``
   * - new, outside the window
     - f new and (f − 1 − A) mod 4096 between the share size and 2047, after a reply
     - as above
     - order error
   * - repeated, before L
     - f before N and before L
     - report unverifiable
     - none
   * - repeated, known
     - f before N, at or after L
     - report matched, altered or unverified
     - replay order error unless f = E, the restart is permitted, or ``skip_any``

Every frame then sets E := f + 1 and clears the lane's ``skip_any``. A new frame moves L to f + 1 minus
the share size when that is after L. An order error counts once a frame, also when the frame both skips
and leaves the window.

Replies
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Condition
     - Result
   * - unsent
     - lane based, s at or after N, not ``unsure``
     - ACK error
   * - backwards
     - s before A, after a reply
     - ACK error
   * - verified
     - lane based, s before N, at or after L
     - none
   * - unverifiable
     - any other reply: lane not based, s at or after N while ``unsure``, or s before L
     - unverifiable

A reply that is no error sets A := s and ``reply_seen``. Every NAK, an erroneous one too, sets
P := s + 1 and ``pending``, because the sender may act on it.

Restarts and NAKs during a replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A replay may restart at any number at or before A + 1, and it must then run on in order. A NAK also
acknowledges s, so after NAK(s) the restart at s + 1 is permitted. A NAK that arrives during a replay
ends nothing: frames of the old replay that continue at E are accepted, and the new replay is checked
from its restart on (finding R3). Several NAKs can pass the tap before the sender has acted on the
first. The sender restarts for each in turn, and a correct receiver's later reply never permits less
than an earlier one, so the rule covers all of them with one register. A restart earlier than the
receiver needs only repeats frames that it already holds and is not counted. A replay that skips
forward past A + 1 would lose frames and is counted.

When a NAK asks for the next new number (P = N) and that frame then comes, it is reported as a replay
with result unverified. Its original never passed the tap intact, and the retry timer of that NAK
needs the report. ``pending`` clears when a new frame moves L past P.

Damage
~~~~~~

The fields of a damaged frame are not used, and an abandoned codeword cannot be placed at all. Damage
therefore sets ``unsure`` and ``skip_any`` on every lane.

* While ``unsure`` is set, a new frame may skip numbers and a reply beyond N is unverifiable.
* While ``skip_any`` is set, the lane's next frame may also leave a replay, restart anywhere or jump to
  N at the end of a replay.

The lane's first frame after damage sets ``sync`` to N plus the share size less one, counting N after
that frame. ``unsure`` clears when N reaches ``sync``. Every frame that passed the tap and was lost there
is numbered below that point. Either the first frame after the damage was new, or it was a replay whose
restart the sender chose after it had sent the lost frames, inside its window. Finding R4 is one case:
original 101 is damaged before the tap, 102 skips it, and the replay of 101 is reported unverified.

Skipped numbers are kept as one range a lane instead of clearing many entries at once. A new gap joins
the range while the range still reaches L, and the range is dropped once it lies wholly before L.
``hole_all`` is set when a range covers a share or more of numbers. The range then stands for everything
from L to ``hole_last``, so that the comparison stays within half the number space. A joined range may
cover frames that did arrive intact. Their replays are then reported unverified, which gives up a
check but never reports a false error.

Arming and base learning
~~~~~~~~~~~~~~~~~~~~~~~~

When the tracker is armed in mid-traffic, its first frame of a lane may be a replay, and frames, NAKs
and replies from before arming are still in flight (finding R2). The base frame therefore starts the
same sync point as damage does. Until N reaches it, replies beyond N are unverifiable and gaps are no
order errors. Until the lane's first reply after arming, any restart is permitted. Replies before L
are unverifiable, and so are replays before L, which the shadow no longer holds or never held. A core
reset alone disarms the tracker, and its lanes learn again in the same way.

The window check applies only once the lane has seen a reply since arming. A lone armed direction,
whose other direction carries no replies, therefore never counts a window error. The check uses every
reply that is no error, verified or not, because the sender's acknowledged point can never be ahead of
the last reply that passed the tap.

Shadow and shares
~~~~~~~~~~~~~~~~~

The shadow holds 512 entries of 64 bits in two ``ram_1p_256x64`` macros, entries 0 to 255 in
``u_shadow_low`` and 256 to 511 in ``u_shadow_high``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:32
     - signature (received FCS)
   * - 31:18
     - length in bytes
   * - 17:0
     - arrival time

At arming the tracker copies each lane's ``LANE_SHARE``, a base b and a log2 size z (values above 9 are
taken as 9). Frame s of lane v uses entry (b + (s mod 2^z)) mod 512, and 2^z is the lane's window. The
tracker does not check that shares do not overlap. Only intact new frames write, one access a frame:
a write for a new frame, a read for a repeated number, whose data the next stage compares.

A repeated number is compared with its entry only when it lies at or after L and outside the skipped
range. Every such number was written by its own original since arming, because L never trails N by
more than one share and every skipped number is in the range. The plan's valid flop beside each entry
is therefore redundant, and the tracker has none. The message model checks this. It keeps the number
that wrote each entry as a ghost field, and it fails when a replay is compared with any other frame's
entry.

.. list-table::
   :header-rows: 1

   * - ``evt_replay_result``
     - Condition
     - ``evt_replay_orig_time``
   * - 0 matched
     - entry held, signature and length equal
     - from the entry
   * - 1 altered
     - entry held, signature or length differ
     - from the entry
   * - 2 unverified
     - number in the skipped range, or a base or next new number that a NAK asked for
     - 0
   * - 3 unverifiable
     - number before L
     - 0

Counters and trigger
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Counter
     - Incremented by
   * - 0x18 ``ORDER_ERRORS``
     - a new frame that skips numbers while the lane is not ``unsure``, or lies outside the window
   * - 0x19 ``ACK_ERRORS``
     - an unsent or backwards reply
   * - 0x1A ``REPLAYS_MATCHED``
     - a report with result 0
   * - 0x1B ``REPLAYS_ALTERED``
     - a report with result 1
   * - 0x1C ``REPLAYS_UNVERIFIED``
     - a report with result 2
   * - 0x1D ``UNVERIFIABLE``
     - a report with result 3, and an unverifiable reply (both in one cycle add 2)
   * - 0x1E ``REPLAY_ORDER_ERRORS``
     - a repeated number that is neither the run's next nor a permitted restart, or a new frame that
       leaves a replay early

``trig_event[2]`` pulses for an order, ACK, replay order or altered result.


Pipeline
--------

The tracker's state lives in flops and is read and written within each stage as below, so that every
read sees exactly the writes that line order puts before it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Frames
     - Replies
   * - delay
     - ACK_ROUTE_CYCLES registers, then the S1 register, which adds the share's slot and the numbers
       f − 1, f + 1 and f + 1 − size
     - ``link_pair`` and the partition's ``ack_in_`` register
   * - S1
     - read N, L, E, ``sync`` and the skipped range, compare
     - read A
   * - S2
     - read ``skip_any`` and ``unsure`` with this cycle's damage, write the lane and the flags, one
       shadow access
     - read N, L and ``unsure`` before this cycle's frame, write A and the NAK's P
   * - S3
     - shadow data, read A and P as left by the reply of the same line cycle, expire P
     - counter increments
   * - out
     - ``evt_replay_``, counter increments, trigger
     -

Each stream reads its own fields one stage ahead of its write. This holds because frames, and
replies, are at least two cycles apart. The reply of a line cycle writes A and P in S2, and the frame
of the same line cycle reads them one cycle later in S3. This is how the merge rule is built, with no
bypass. A NAK of the next line cycle writes P in the same cycle in which a frame's S3 expires it, and
the NAK wins. Frames in the pipeline are dropped when the tracker is disarmed. A reply is taken or
dropped once, in S1, by the line time of its end against the start beats of the arm changes
(doc/interface.rst, Retry timers), so a reply from before a disarm is still applied after it. The
state is cleared at arming. The clock is gated while the tracker is disarmed and takes no reply, and
it runs on after a disarm for as many cycles as the progress delay holds, so that the progress time of
the last armed codewords reaches ``evt_progress_time``.

No path chains more than one 12-bit subtraction and comparison within a cycle. The span of a new gap
is compared in S1 and joined to the range in S2, because the lane's next frame reads the range no
earlier than two cycles later.

Size
~~~~

A lane holds 103 bits of state, 824 flops for eight lanes. The copied shares take 104 flops, the
progress delay 90, and the delay line and stages about 600, most of them the 64 bits of shadow data
that travel with each frame until S3. A synthesis of the tracker alone at 1.25 ns gave 1,626 registers
and 5,183 cells, with the share's slot and sync sum before S1 the latest path. This is an estimate
against the typical-only SRAM model, and it is above the plan's first figure of 2,000 to 4,000
instances, mostly because of the lane state.


Protocol models
---------------

``make model`` runs ``model/murphi/run.sh``, which generates both verifiers with rumur, compiles them
with ``cc -O2 -mcx16`` and checks each on four threads within five minutes. It fails on any error,
deadlock, uncovered cover statement or time-out.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time (4 threads)
   * - ``retry_messages.m``
     - 33,147,472
     - about 110 s
   * - ``tracker_pipeline.m``
     - 2,780,756
     - about 25 s

The message model holds one lane between a sender and a receiver, with the wires on both sides of the
tap. Frames can be damaged before the tap, at the tap alone or after it. Replies can be lost before or
after the tap. The sender can alter one replay on purpose, and the tracker is armed once at any point.
Any reply that the sender does not expect is an error, and so is every order, ACK or replay order error
that the tracker counts for these correct end points. It checks that a replay is compared only with its
own original's entry, and that neither end point passes the sender's numbers. Deadlock detection is on.
Cover statements confirm that the model reaches a restart while an older replay runs (R3), a replay
of a skipped number (R4), a restart after a NAK from before arming, lost restart and replay frames, and
a detected altered replay.

The pipeline model runs the tracker cycle by cycle with its delay line, both streams, the lane tables,
the skip flags, the replies, the restart points and the shadow entries. Each table entry holds the tag
of the event that wrote it last, and a reference applies every line cycle atomically (reply, damage,
frame). Every read of the pipelined tracker must see the reference's tag, and with the pipeline empty
both tables must be equal.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Model
     - Left out
   * - messages
     - Other lanes appear only as damage pulses. Window and share are 2, numbers run modulo 16, each wire
       holds 2, and a run has at most two faults and one altered replay. The receiver times out only
       when every wire is empty. A reply lost at the tap alone is not modelled (see `Limitations`_), and
       neither are the top's timers. A replay skip in the middle of a run needs a window of three and
       is covered by the bench.
   * - pipeline
     - Values: it checks which write each read sees, while the rules' arithmetic is checked by the
       message model and the bench's reference. Two lanes with one entry each, at most two frames, two
       replies and one damage pulse an arming, which covers every pair and triple of events within the
       pipeline's reach. Replies that are errors do the same reads and skip one write, so they are left
       out. Arming is taken with no reply on its way from the other partition, and the bench found the
       one hazard there (B1).

Both models fail on a deliberately wrong rule: a frame reading A and P before the reply of its own
cycle (``frame S3 read the wrong reply``), a frame delay one cycle short (``ACK S2 read the wrong skip
flags``), restarts only at the last NAK's point (``replay order: repeated number the receiver did not
ask for``), and damage tolerance ending at the lane's next frame (``ACK: names a frame not yet sent``).

Counterexamples
~~~~~~~~~~~~~~~

Each counterexample below led to a decision. Those that concern the design are runs of the unit bench
(``tests/retry/run.sh``, about 30 s), and C7 and C10 were faults of the models themselves.

.. list-table::
   :header-rows: 1
   :widths: 5 45 30 20

   * - #
     - Case
     - Decision
     - Test
   * - C1
     - A repeated NAK makes the sender restart twice at the same number. The first restart used up the
       restart point and the second was counted.
     - A restart does not use up the NAK.
     - ``restarts``
   * - C2
     - Two NAKs pass the tap before the first replay starts. One register for the restart point loses
       the first.
     - A restart is permitted at or before A + 1.
     - ``restarts``
   * - C3
     - After damage the lane's next intact frame is a replay. It ended the tolerance although the lost
       new frame was not seen again, and the receiver's ACK of it was counted.
     - Separate ``unsure`` (N) from ``skip_any`` (next frame).
     - ``damage``, lane 3
   * - C4
     - A NAK passed before arming, and its replay repeats the base frame.
     - Any restart is permitted until the lane's first reply.
     - ``arm_mid_traffic``, lane 0
   * - C5
     - Damage before the base, the base is a replay, and the receiver ACKs a frame lost at the tap.
     - The base frame does not end the tolerance.
     - ``damage``, lane 4
   * - C6
     - The base is a replay, and the receiver ACKs a frame that passed before arming.
     - ``unsure`` until N reaches one share beyond the base.
     - ``arm_mid_traffic``, lane 1
   * - C7
     - Two frames lost at the tap and two on the wire leave N half the model's number space behind the
       sender.
     - Model only: numbers modulo 16 instead of 8. Hardware has 4096 against at most 512.
     - none
   * - C8
     - A NAK from before arming cuts the replay short, so the next frame skips.
     - No gap is an order error while ``unsure``.
     - ``arm_mid_traffic``, lane 2
   * - C9
     - Frames lost at the tap, a stale NAK restarts at the first of them, and the receiver ACKs the
       other one.
     - After damage ``unsure`` lasts until N reaches one share beyond the next frame.
     - ``damage``, lane 2
   * - C10
     - Pipeline model: the reference applied a frame that disarming dropped, and the shadow is not
       cleared at arming.
     - Model only: the reference takes the shadow's content at arming.
     - ``arm_edges``
   * - B1
     - Bench, random runs: a reply reaches S1 in the cycle of arming, compares with the last reply from
       before arming and is counted as going backwards.
     - In the cycle of arming a reply sees no earlier reply.
     - ``arm_edges``

The bench also has a run for each review finding: ``arm_mid_traffic``, ``reset_mid_traffic`` and
``lone_direction`` for R2, ``nak_during_replay`` for R3 (the finding's own numbers),
``damaged_original`` for R4, and ``full_share`` for R9 (one lane with all 512 entries, 500 frames
outstanding and a NAK to the oldest). ``merge`` puts replies, damage and frames into one cycle and
into neighbouring cycles, ``arm_edges`` disarms with events in flight and arms with a frame in the
first cycle, and ``errors`` makes each error once. Sixteen random runs compare every output, cycle by
cycle, with the reference in ``tests/retry/retry_reference.sv``, which follows this document.


Limitations
-----------

A reply that is damaged at the tap alone is lost to the tracker but reaches the sender. A lost ACK can
then make the next frames look outside the window, and a lost NAK makes its replay an unannounced
restart. Both are counted as errors, while the other partition counts the damaged frame at the same
time. A reply damaged before the tap is lost to the sender too and causes no false error.

After arming or damage, a lane checks gaps and replies beyond N again only when its sync point is
reached, which takes one share of new frames. A skipped range that joins several gaps can make intact
frames' replays unverified.
