Arm changes in line order, second pass: retry timers and the tracker's replies
==============================================================================

The repairs of ``runs/rtl_repairs.rst`` left two faults of the same cause. A NAK from before a disarm
could still give a retry result after the link was armed again, and the tracker could take a disarm
ahead of replies of the other direction that precede it on the line, when its break was folded into an
earlier one or when the other direction's codeword paused. Both were mended in one change set, tested
in the top bench and laid out at both levels again.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
   * - a timer of a NAK from before a disarm counts late or timely after the link is armed again
     - ``link_pair.v`` kept one change time, that of the link's last arm change, and judged every stale
       timer and replay against it. An arming brings one change per partition, up to a codeword apart,
       so progress and replays after the first partition's arming counted as being from before the
       second one's change.
     - the link pair keeps its last two changes. A stale timer is judged against the change that
       cleared it and dropped without a result at the next one, and a NAK that arrived before both
       kept changes starts no timer (527b45d); the model follows
   * - a disarm is taken ahead of replies of the other direction that end before it on the line
     - ``frame_parser.v`` applied a break at a fixed delay after its start beat and folded a break that
       came 33 cycles or fewer after the last one into it, and the tracker took replies in the order in
       which they reached it. A folded disarm moved up to 32 cycles early, and a reply from a paused
       codeword came after the disarm.
     - every reply carries the arrival time of the beat that holds its end (``ack_out_end_time``,
       ``ack_in_end_time``). The delay buffer stores each beat's time in spare bits of its third macro,
       and the transcoder and parser pass it on. The break queue keeps each arm change's own start-beat
       time, folded or not. The tracker takes a reply of the current armed period and, while disarmed,
       one that ended before the disarm's start beat, against the lane state that the disarm left
       (e110851, 1270ff8); the model follows

Tests and their results
-----------------------

.. list-table::
   :header-rows: 1

   * - Test
     - On the RTL before the mends (ca3cb7f)
     - On the mended RTL (1270ff8)
   * - ``arm_timers`` run of the top bench: NAK(v, f) on b_k, a disarm about 400 cycles later that
       all partitions take at one start beat, and an arming 1,000 to 3,000 cycles after it with a_k
       d cycles ahead of b_k (d = 1, 2, 4, 7, 9, 12, 17, 20, 24, 25, 28, 31, 32, 33; RETRY_WINDOW 300);
       b_k first by 17 and by 1 cycle as controls; RETRY_WINDOW 20,000 with frames f, f + 3, f + 1 in
       a_k's first armed codeword
     - 310 checks, 41 errors: RETRY_LATE 1 on every link armed a side first, TRIG_STATUS 0x1E1 or 0xE1,
       one timer pulse per such link, RETRY_TIMELY 1 in the last segment; both controls count nothing
     - passes
   * - ``arm_replies`` run: no lane of a_k based, so every ACK of b_k that reaches a_k's tracker counts
       in UNVERIFIABLE. Case A: a start beat every p cycles (p = 10, 13, 20, 32 and 11, 16, 25, 29),
       each abandoning the last codeword, and a disarm folded into a break 16 to 33 cycles before it.
       Case B: b_k's codeword with four ACKs pauses for 250 to 500 cycles, and a_k disarms about 100
       cycles after that codeword's start
     - 138 checks, 12 errors: 61 to 64 of 67 ACKs counted per link in case A, 0 of 4 in case B
     - passes
   * - the rest of both benches, the unit benches (decoder, partition, retry tracker, top) and the
       model's tests
     - pass
     - pass

Lines from the runs on the RTL before the mends:

.. code-block:: text

   ERROR at 8995000 ps: arm timers: a side first by 1 to 32 cycles, window 300 segment 0: register 0x8010 reads 0x00000001, expected 0x00000000
   ERROR at 2625000 ps: arm replies: disarm folded into an earlier break, p 10 to 32 segment 0: register 0x001d reads 0x0000003d, expected 0x00000043
   ERROR at 16845000 ps: arm replies: disarm during a pause of the other direction's codeword segment 2: register 0x301d reads 0x00000000, expected 0x00000004

On the first mended RTL (e110851) ``arm_replies`` still lost one ACK on link 0 at p = 10 (``register
0x001d reads 0x00000042, expected 0x00000043``): a reply that reached the tracker in the cycle in which
the folded disarm took effect met the new arm level with the old bounds. 1270ff8 applies the new bounds
in that cycle.

The retry tracker's unit bench now takes a reply on the cycle it reaches the tracker, since the
tracker no longer drops a reply whose arm level falls one cycle later. Every case file regenerated
unchanged, and ``top_order`` segment 1, whose ACK ends after the disarm's start beat, now agrees with
its rule in the model as well.

What stays open
---------------

- A stale timer ends without a result at the next arm change of its link, and a NAK reported after
  two arm changes since its arrival starts no timer, even where progress from before the first change
  could still have made it late.
- A reply that reaches the tracker only after its partition has been disarmed and armed again is
  dropped, since the arming cleared the lanes of its armed period. That needs the reply's codeword to
  pause for longer than the partition stays disarmed, or a disarm and an arming that the parser folds
  into one break. An arming and a disarm in one break leave the tracker no armed period for the
  replies between them.
- A stale timer of a direction that stays disarmed still ends only at the 2^17-cycle age.
- Segment 3 of ``arm_replies`` (a disarm folded in the cycle in which an older break is applied) came
  after the signed-off runs; it passes on 1270ff8's RTL and fails on the parser's surviving mutant
  (``runs/mutant_tests.rst``).
- The bench was built at P = 16 only. The report's random traffic with disarms and re-armings has no
  run of its own; the existing random runs pass.

Layouts
-------

The first layouts of the mended RTL failed, each for a cause that the next change set removed:

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Result
     - Cause and change
   * - 84
     - partition, e110851
     - closed (setup +136.6 ps at SS), 220.32 um wide
     - the floorplan sized the core for 48% of the rows, and the new registers add 169 um2
   * - 85
     - top, link pair with five changes and a clear time per timer
     - global route failed (GRT-0232: 2,213 nets over 2,162 tracks at the spine's west mouth)
     - the link pair grew 64%, and the full spine clusters handed 1,000 um2 to the west block;
       8cc10cd cut it to three changes and a one-bit index
   * - 86
     - partition sign-off of run 84
     - ``SIGNOFF FAIL``: ``die_area_um2`` 32,836 against 32,515, IR 0.654% against 0.6%
     - 6faa27c holds the outline fixed at RTL freeze (rows 48.6% full at the start)
   * - 87
     - top on the fixed outline, three changes
     - global route at -134.4 ps at SS on the readout chain
     - 527b45d keeps two changes (top 24,333 cells at synthesis, 23,939 before the mends)
   * - 88
     - partition sign-off of the fixed outline, pins spread anew
     - ``SIGNOFF PASS lrc_dir`` (28 checks)
     - not kept: the next layout keeps the earlier pins in place
   * - 89
     - top, two changes, pins spread anew
     - final setup -38.2 ps at SS, partition clock pins 75.2 ps apart, 17,183 hold buffers
     - ``core_clk`` had moved from 149.28 to 137.86 um; 337129f keeps every earlier pin in place
   * - 90, 91
     - partition and top of 337129f
     - see below
     - the layouts that are signed off

The floorplan's stop at more than 50% of the fixed outline's rows was seen to fail once, on a copy of
the script with the bound at 40%: ``floorplan: the fixed outline's rows start 48.6% full``, then
``Error: ... floorplan: the cells need more than 50% of the fixed outline's rows``.
Its count of the ports that have a side, which now adds the reply end-time pins, was seen to fail on a
copy that places only ``ack_out_end_time``: ``floorplan: 18 reply end time pins between the retry event
pins``, then ``Error: ... floorplan: 18 ports have no side``. The proof's shadow model stopped in CI on
the moved lines of ``frame_parser.v`` (``shadow: the lines that name the chain moved``) until its line
numbers followed the RTL (bde1e46).

The signed-off layouts
----------------------

The flow built both levels from the files of 337129f (partition run 90, top run 91), and one
``make signoff`` on the files of 7cc24e7 signed them off whole (runs 90 and 92). Sign-off's top bench
then held the nine earlier runs, not ``arm_order``, ``arm_timers`` or ``arm_replies``; 76da91e adds them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (runs 80 and 83)
     - Now (runs 90 and 92)
   * - partition setup at SS / TT / FF
     - +75.0 / +233.1 / +313.1 ps
     - +89.8 / +243.3 / +322.6 ps
   * - partition hold at SS / TT / FF
     - +40.6 / +24.1 / +12.5 ps
     - +30.5 / +20.4 / +10.7 ps
   * - partition cells at synthesis, placed
     - 78,529, 94,274
     - 80,075, 95,228
   * - partition IR drop
     - 0.474%
     - 0.474%
   * - top setup at SS / TT / FF
     - +53.7 / +226.7 / +318.5 ps
     - +36.8 / +237.9 / +327.7 ps
   * - top hold at SS / TT / FF
     - +43.2 / +23.9 / +13.3 ps
     - +40.8 / +22.5 / +7.1 ps
   * - top cells at synthesis, routed
     - 23,939, 47,439
     - 24,365, 50,421 (hold buffers 11,742 against 10,469)
   * - port-register skew (sign-off)
     - 15.4 ps
     - 34.5 ps
   * - top IR drop
     - 0.739%
     - 0.751%
   * - mutants, partition (all, control)
     - 96.7%, 100%
     - 96.7%, 95.0%
   * - mutants, top (all, control)
     - 93.3%, 85.0%
     - 93.3%, 80.0%
   * - coverage, partition and top (lines, branches)
     - 99.92 / 99.52%, 99.94 / 99.70%
     - 99.92 / 99.31%, 99.94 / 99.56%

Coverage misses the same points at both levels, all in the break queue of ``frame_parser.v``: line 135
(the full queue's fifth entry, which the spacing of breaks rules out) and the taken branches of lines
167 and 170, an arm change folded in the cycle in which the oldest break is applied. Sign-off's runs
did not play ``arm_replies``, whose segment 3 reaches that fold on one link.

From sign-off's summaries:

.. code-block:: text

   SIGNOFF PASS lrc_dir: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lrc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks (``make signoff-checks``) on runs 90 and 91: equivalence, SLVT, gated flops
(98.8% and 93.6%), both floorplans, the scan shift of both levels, ``measure-dir``, ``measure-wires``
(0 crossings, longest top net 174.3 um), flat timing (func setup +5.4 ps and hold +31.6 ps at SS, the
top's mean 8.9 ps before the partitions' flops) and the power ratio passed. ``measure-top`` failed at
SS:

.. code-block:: text

   clock: FAIL partition clock pins within 33.2 ps of each other (at most 25.0)
   clock: FAIL port registers from -34.0 to -0.2 ps of 822.7 ps (within 30.0)

The route stage's balance gave every partition feed one stage, since the top's registers were 15.2 ps
late at SS, and a2, a3, b2 and b3 one more. After detailed routing b3 stood 35.9 ps after a1 and b1, and
the ECO stage's trim, which moves an overshooting feed's stages beside its root against a feed without
stages, printed ``trim: every partition feed has stages, nothing to compare with``. Both misses stand in
``signoff/pending``; no ECO round was tried for them.
