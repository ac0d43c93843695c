Retry checking, fourth pass: tests of three faults on the present RTL
=====================================================================

Three faults of the retry checking were seen on the RTL of ``runs/timer_history.rst`` (84659ac's link
pair, ffc95af's tracker). This record gives the rules that the model now follows, the top-bench cases
written for them, and their results on that RTL and on the mended RTL of 9a39392
(``runs/retry_fourth_pass.rst``).

Faults and rules
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Rule (doc/interface.rst, Retry timers)
   * - a late result by progress is held back until the next arming when the disarming start beat
       follows a codeword's last beat in the next cycle
     - a stale timer fires late by progress from before its clear time, up to 11 cycles after that
       progress, also when the change follows the codeword at once
   * - a stale timer is dropped at the fourth change after its clear time, and a NAK from before four
       kept changes starts no timer
     - every arm change is kept for 2^17 cycles, a stale timer keeps its clear time however many
       changes follow, and a NAK reported after any number of changes since its arrival starts a stale
       timer against the first of them
   * - a reply whose codeword pauses across two armings of the opposite partition is dropped
     - at an arming the tracker's copy moves to the armed period that the arming closes only if the
       opposite partition accepted a beat in that period, so a reply is taken against the lane state
       of the period in which it ended however many armings follow

The model had the first rule already (``top_disarm_progress`` was generated from it). It now follows
the other two: ``link.RetryTimers`` keeps every change, and ``partition.Partition`` asks its opposite
partition (itself in the partition bench) for its accepted beats before it moves the copy (063e726).

Cases
-----

All three cases are generated from the model, and each generator checks the model's counts against
the rules before it writes the tables. ``arm_timers`` plays ``top_disarm_progress``,
``top_late_progress`` and ``top_stale_timers`` after its own two cases, and ``arm_replies`` plays
``top_paused_replies`` after its own two, so sign-off keeps its 12 runs. Each case also runs alone
(``late_progress``, ``stale_timers``, ``paused_replies``) in ``tests/run_bench.sh top``.

.. list-table::
   :header-rows: 1

   * - Case
     - Segments
   * - ``top_late_progress``
     - RETRY_WINDOW 6. a_k's codeword c comes 17 cycles after the NAK's codeword and drops valid before
       its last beat. Segment 0: a_k disarms in the cycle after c's last beat and b_k 1 to 33 cycles
       later. Segment 2: b_k disarms first, during c's pause. Both are checked while the link is
       disarmed (RETRY_LATE 1, TRIG_STATUS 0x1E1, one trig_out pulse a link, between c's last beat plus
       ``DECODE_LATENCY`` and that plus 136 cycles). Segments 1 and 3 arm again with the results cleared,
       and nothing more may count or pulse.
   * - ``top_stale_timers``
     - ARM written 0 and 1 in turn, 128 cycles apart, six changes on links 0 and 2 and eight on links 1
       and 3. Segment 0 (RETRY_WINDOW 20,000): b_k takes every change while a_k's replay codeword,
       which arrived 9 cycles after the NAK's, pauses; RETRY_TIMELY 1. Segment 1 (RETRY_WINDOW 6): the
       NAK's codeword pauses after the NAK while a_k takes the changes, its armed periods holding only
       abandoned codewords or one that ends long after the NAK's report; RETRY_LATE 1.
   * - ``top_paused_replies``
     - b_k's codeword ends four ACKs in beats 4, 9, 12 and 17 and pauses before beat 19 for 1,600 to
       2,400 cycles. a_k takes ARM 0, 1, 0, 1 (segments 0 and 2) or 0, 1, 0, 1, 0, 1 (segment 1) at start
       beats of its own, 584 to 708 cycles from its first disarm to its last arming. UNVERIFIABLE 4, and
       in segment 2, whose last ACK goes backwards, UNVERIFIABLE 3 and ACK_ERRORS 1.

The generators' count checks were seen to fail on bad models:

.. code-block:: text

   model of c8ced59 (four kept changes, one-period copy):
   AssertionError: top_stale_timers: segment 0 link 0 address 0x8014: the model gives 0, the rules 1
   AssertionError: top_paused_replies: segment 0 link 0: the model gives 0 at 0x1d, the rules 4
   present model, but a NAK from before four kept changes starts no timer:
   AssertionError: top_stale_timers: segment 1 link 0 address 0x8010: the model gives 0, the rules 1
   model of c8ced59, but a stale timer does not fire by progress:
   AssertionError: top_late_progress: segment 0 link 0 address 0x8010: the model gives 0, the rules 1

Results on the present RTL
--------------------------

The top bench was built on this branch's RTL (c8ced59's, unchanged) with the new testbench, and
``tests/run_bench.sh top`` was run with its default list: 11 runs passed, 5 failed and
``disarm_progress`` failed as listed. ``tests/listed_misses.txt`` is left as it is until the mended RTL
passes.

.. list-table::
   :header-rows: 1

   * - Run
     - Present RTL
     - Mended RTL
   * - ``late_progress``
     - 36 errors in 224 checks. Nothing counts or pulses while disarmed in segments 0 and 2. After the
       arming RETRY_LATE counts 1 and TRIG_STATUS reads 0x1E1 (segments 1 and 3), and trig_out pulses
       once a link
     - passes
   * - ``stale_timers``
     - 13 errors in 124 checks. Segment 0: RETRY_TIMELY 0 on every link. Segment 1: RETRY_LATE 0,
       TRIG_STATUS 0 and no pulse on every link
     - passes (on 75c3309, whose link pair kept no anchor, segment 1 failed with 5 errors)
   * - ``paused_replies``
     - 16 errors in 138 checks. a_k's UNVERIFIABLE 0 and ACK_ERRORS 0 in every segment
     - passes
   * - ``arm_timers``
     - 61 errors in 1,030 checks: those of ``disarm_progress`` (12), ``late_progress`` and
       ``stale_timers``. Its own cases and ``top_disarm`` pass
     - passes
   * - ``arm_replies``
     - 16 errors in 506 checks, those of ``paused_replies``
     - passes
   * - ``disarm_progress``
     - 12 errors in 124 checks, the listed miss
     - passes, and leaves ``tests/listed_misses.txt``

First lines of each run:

.. code-block:: text

   ERROR at 6605000 ps: late progress: a side disarms in the cycle after its codeword's last beat, window 6, disarmed segment 0: register 0x8010 reads 0x00000000, expected 0x00000001
   ERROR at 8875000 ps: stale timers: replay paused across six or eight changes of the b side, window 20000 segment 0: register 0x8014 reads 0x00000000, expected 0x00000001
   ERROR at 18285000 ps: stale timers: NAK paused across six or eight changes of the a side, window 6 segment 1: register 0x8010 reads 0x00000000, expected 0x00000001
   ERROR at 5105000 ps: paused replies: pause 1600 to 2400 across two armings of the a side segment 0: register 0x001d reads 0x00000000, expected 0x00000004
   ERROR at 96435000 ps: disarm progress: progress past the window before the disarms, window 7 segment 0: register 0x8010 reads 0x00000000, expected 0x00000001
   ERROR at 58465000 ps: paused replies: pause 1600 to 2400 across two armings of the a side segment 0: register 0x001d reads 0x00000000, expected 0x00000004

Every other check of the new cases passes on the present RTL, among them ``ARM_STATUS`` after each
segment and the partitions' counters, so the arm changes take place at the start beats that the model
gives.

What is not checked
-------------------

The bench sees only the top's ports, so the 11 cycles from progress to a late result are not checked
exactly. ``top_late_progress`` requires the pulse between the last beat of c plus ``DECODE_LATENCY`` and
that plus 136 cycles, the window that the bench already allows for a result by progress. The model
keeps every arm change, where the RTL keeps four with each line's anchor, so a case that needs more
than three older changes at once would tell them apart; none is written. No bench case drops a reply
by a beat of the opposite line in a later armed period (doc/interface.rst, Retry timers); only a model
unit test covers that rule. ``stale_timers`` segment 0 reports the NAK within -17 to +6 cycles of
b_k's first change in the model, so it rests on both orders giving the same count.

The pulse-window check that ``top_late_progress`` adds (check code 0x9130) was seen to fail on
c8ced59's RTL, in the run ``late_progress`` alone, built again on 7f853bd's bench:

.. code-block:: text

   ERROR at 7415000 ps: late progress: a side disarms in the cycle after its codeword's last beat, window 6, disarmed segment 0: no pulse on trig_out[0] from the progress of the codeword that ends at line 309, in cycles 1403 to 1539

On 9a39392 ``tests/run_bench.sh top`` passed all 17 runs, with no listed miss. The same six runs on
c8ced59's RTL with this bench, built again, all failed again.
