Tests for the surviving mutants
===============================

Sign-off's whole runs of the partition (run 23, repeated as run 31 with the same mutants) and of the
top (run 30) left eight survivors, listed in ``build/signoff/dir_full/mutants/mutants.csv`` and
``build/signoff/top_full/mutants/mutants.csv``:

.. code-block:: text

   7,all,survived,,"rtl/pcs_transcode.v:103: the value after 'if (emit) begin' inverted, in the logic of u_transcode.w_last"
   25,all,survived,,rtl/rs_chien_forney.v:403: u_decoder.u_chien_forney.slot_valid stuck at 1
   13,all,survived,,"rtl/dir_input.v:96: 'armed | cfg_arm' stuck at 1 in 'pcs_valid & (armed | cfg_arm)', in the logic of u_dir_b2.u_input.u_data_gate.enable"
   25,all,survived,,"rtl/clock_gate.v:15: ...rst_n inverted in '~rst_n', in the logic of u_dir_b0.u_decoder.u_chien_forney.u_poly_gate.gate_enable"
   97,control,survived,,"rtl/rs_chien_forney.v:129: u_dir_a3.u_decoder.u_chien_forney.load stuck at 1 in 'load | scan_active', ..."
   99,control,survived,,"rtl/rs_delay_buffer.v:77: u_dir_a2.u_decoder.u_delay_buffer.issue_beat[0] stuck at 0 in 'end else if (issue_valid) begin', ..."
   103,control,survived,,"rtl/frame_parser.v:350: the value after 'if (!first_found) begin' stuck at 1 in 'if (p1_term[q]) begin', in the logic of u_dir_b3.u_parser.second_found"
   107,control,survived,,"rtl/frame_parser.v:153: 'break_write & ({29'd0, break_slot} == i)' stuck at 1 as the condition of ..., in the logic of u_dir_a1.u_parser.break_low"

Each mutation was applied by hand to one line of ``rtl/`` in a copy of the tree under ``build/verif/``,
and both benches were run on the copy in the simulator through the make variables:

.. code-block:: sh

   git archive HEAD | tar -x -C build/verif/COPY      # then change one line of rtl/ in the copy
   make -C build/verif/COPY -s bench-dir-sim
   make -C build/verif/COPY -s bench-top-sim

A copy changes every instance of the module, so at the top all eight partitions carry the mutation,
where sign-off's draw changes one. The unchanged copy passes every run of both benches.

Causes and tests
----------------

Three of the mutants hold a clock gate open. The registers behind such a gate take values that nothing
reads, so no port changes and only the idle power rises. The benches could not see this, and sign-off
does not let a bench reach inside the design. The project's clock gate model now counts the rising
edges of each gated clock, and both benches check that every gated clock of the partition and the top
stands still while the idle runs' line data arrives with every partition disarmed. The partition bench
also checks, at the drain after every segment, that the input register, the decoder and the transcode
decoder stand still for 200 cycles once the decoder is empty. Sign-off simulates the kit's clock gate
model, which counts nothing, so in its runs these checks report themselves as left out and the three
mutants still count as survivors there.

The inverted last-block flag of the transcode decoder moves the progress time at every 257b block but
the last. The errors case now ends with a frame that opens in one codeword and closes in the last block
of the next, after which the progress time must be that codeword's arrival time.

With ``slot_valid`` stuck at 1 the error list of the last codeword is written again in every cycle
after the Chien search ends, which keeps the error values of the roots found in the last scan cycle
from replacing their Omega terms. The last beat of a codeword that is followed by a quiet stretch is
then corrected wrongly, which the top's readouts showed. The capture case now gives the codeword before
such a stretch two errors in its last beat, and the list's gated clock also fails the quiet-decoder
check.

In Yosys's reading the break queue's mutant holds the condition of the slot-0 write at 1 only where it
ranks the shift below that write, so slot 0 keeps its old low flag when the queue shifts. A disarm and
re-arm folded into a break behind another then reach the head as a plain arm, and the tracker's lanes
are not cleared. The top's breaks run now has an early start 98 cycles before the folded break, and lane
2 restarts five frames back after it. A cleared lane takes the first of them as its base, while an
uncleared one reports five matched replays. A copy that reads the source as a write in every cycle
(``break_low[i] <= ~armed``) fails the partition's retry and shares runs, and an earlier version of the
top case, but not this one.

``issue_beat[0]`` stuck at 0 changes the delay buffer's beat index only while no read is issued, and
the index is then always 0 or 34, both even. An induction proof (yosys ``sat -tempinduct`` from a zero
start, the RAM wrappers as black boxes) shows that ``issue_valid``, ``issue_beat`` and the read flags of
the original and the mutant agree in every cycle (``Induction step proven: SUCCESS!`` at length 2), so
no test can catch it.

``second_found`` stuck at 1 after a block's first terminate reports a second frame in every set that
ends one. Its block, begin and count are left at zero, so its length in the set is 0, below the 4 bytes
that a CRC check needs, and by a reading of the source no output changes. This has not been proved, and
the mutant has no test.

A first proof was tried on the parser alone. The original and the mutated ``frame_parser.v`` (with a
latch-and-AND model of the clock gate cell) were joined in a miter by yosys, ``clk2fflogic``, and ``sat
-tempinduct -set-init-zero`` on the miter's outputs. The base case held at every length, but the
induction step still found a start state that tells the two apart at length 10, and the run was
stopped at length 11 after 25 minutes. The project's equivalence checker, given the original RTL and
the mutated parser synthesized alone, gave no answer after 27 minutes (``tools/README.rst`` holds its
messages).

``make proof-mutants`` runs the proof again with open tools (``tests/proof``). It makes the mutated
copy in ``build/proof``, joins it with the original in a Yosys miter of every output, starts both
copies from zero with unknown constants read as 0, and gives the miter to ABC's ``pdr`` under
SymbiYosys with multiple clocks, stopped after 35 minutes. Its clock gate cell model takes the enable at
the falling edge, which matches the cell's latch because the parser's inputs change only after rising
edges. The script passes only when the line-350 mutant is proved and a control mutant, whose phantom
frame takes the first frame's byte count, is shown to differ. The control is searched on the same
miter by ABC's ``bmc3``, which fails it at step 12 in about 2 minutes. ``pdr`` found that difference
too in one run of 3 minutes, but on a loaded machine its restarts let it run past a 10-minute limit,
which is why the control has a search of its own. On the line-350 mutant ``pdr`` reached frame 13 and
stopped at its time limit with no answer, so the target fails.

Two further attempts were made by hand and were not decided either. ABC's ``dprove`` on the same
miter passed 11 frames of bounded search and found the control's difference at frame 12, but gave no
answer on the mutant within 15 minutes. A k-induction by SymbiYosys with Yices, on a miter that also
compares every flop but the ``second`` flags of stages 2 to 5 and leaves the clock gate open, passed its
base case to depth 10 and gave no induction result within 30 minutes. The mutant therefore stays
neither caught nor proved equivalent.

Proof on a shadow model
^^^^^^^^^^^^^^^^^^^^^^^

The attempts above gave the solvers two whole copies of the parser, whose CRC networks they must
show equal again at every step. The mutant changes only ``second_found``, and a reading of
``frame_parser.v`` shows that ``second_found`` reaches nothing but ``p2_second`` to ``p5_second``,
``second_bad_crc`` and the outputs ``crc_event`` and ``crc_errors``; ``crc_event`` also opens the
parser's clock gate. ``make proof-mutants`` now builds one parser (``tests/proof/shadow.py``) that keeps
the original and adds a copy of that chain alone, with names ending in ``_m``, driven by the mutated
line. The script refuses to build the model if any other line of ``frame_parser.v`` names the chain,
or if lines 350, 354 or 843 are not the ones it expects. Assertions in the model say that the copy's
``crc_event`` and ``crc_errors`` equal the original's, that a stage-2 phantom frame has its block,
begin and byte count at zero, and that at stages 3 to 5 a phantom frame is never checked. Since the
copy's outputs are asserted equal to the original's in every earlier step, the clock gate sees the
same enable in both. SymbiYosys proves the model by k-induction with Yices (``mode prove``, depth 8,
multiple clocks, every register starting at zero, the same clock gate cell model as before).

A control model is built the same way, whose copy also drops the phantom frame's length check
(``p5_second_checked``) from ``second_bad_crc``. A bounded search of depth 40 must fail it on one of the
two output assertions, and it does at step 12. The same model given to the proof task, in place of the
mutant's, passed the base case and failed the induction step on the ``crc_errors`` assertion (status
UNKNOWN), so the script's own failure path was seen too.

On 2026-12-23, on the RTL of 0f8b4eb, ``make proof-mutants`` passed in 20 s of wall time: the mutant's
model proved by k-induction (15 s), the control failed at step 12 (19 s). The target now runs in CI as
the ``proof`` step. The mutant is therefore proved to change no output of ``frame_parser``; sign-off,
whose own proof gives up after about a minute, still counts it as a survivor.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change in the copy
     - Sign-off run 23 or 30
     - Runs that fail now
     - First error
   * - ``pcs_transcode.v`` 103
     - ``w_last <= ~(dec_beat == LAST_BLOCK_BEAT)``
     - survived
     - partition ``errors``
     - ``errors segment 4: evt_progress_time is 5615, expected 5649``
   * - ``rs_chien_forney.v`` 403
     - ``.write_enable (1'b1 & (slot_bank == b))``
     - survived
     - partition ``capture`` and, by the gated clocks, every partition run; top ``idle``, ``arm``,
       ``readout``
     - ``capture segment 3 capture: row 255 is ...bd12, expected ...cd12 (codeword 16 beat 33)``
   * - ``dir_input.v`` 96
     - ``.enable (pcs_valid & 1'b1)``
     - survived
     - partition ``idle``, top ``idle``
     - ``the gated clock of lrc_top_tb.dut.u_dir_a0.u_input.u_data_gate.u_cell rose 5100 times``
   * - ``clock_gate.v`` 15
     - ``u_poly_gate`` given ``(load | scan_active) | core_rst_n``, the enable that ``~rst_n`` inverted
       makes of it
     - survived
     - every partition run, top ``idle``
     - ``the gated clock of lrc_top_tb.dut.u_dir_a0.u_decoder.u_chien_forney.u_poly_gate.u_cell rose 5105
       times``
   * - ``rs_chien_forney.v`` 129
     - ``.enable (1'b1 | scan_active)``
     - survived
     - every partition run, top ``idle``
     - as above
   * - ``rs_delay_buffer.v`` 77
     - ``else issue_beat[0] <= 1'b0``
     - survived
     - none (proved equivalent)
     -
   * - ``frame_parser.v`` 350
     - ``second_found = 1'b1`` beside ``first_found = 1'b1``
     - survived
     - none (proved to change no output by ``make proof-mutants``)
     -
   * - ``frame_parser.v`` 153
     - ``if (i != 0)`` before the shift's write of ``break_low[i]``
     - survived
     - top ``breaks``, and with sign-off's own build of the mutant from the CI run of 35e1610
     - ``breaks segment 1: register 0x101a reads 0x00000005, expected 0x00000000``
   * - ``time_base.v`` 10, bit 5
     - ``time_now`` read as the count with bit 5 inverted
     - caught in run 30, survived in CI on 35e1610
     - top ``retry``
     - ``no pulse on trig_out[1] from the unanswered NAK's timer in cycles 9013 to 9220 or 139084 to
       139103``

Other checks seen to fail
-------------------------

The reference model took a disarm at once and dropped the tracker's reports of frames that end in the
last armed codeword, and the partition's resets case paused before each disarm. With the pauses gone and
the disarms moved behind codewords that end replayed frames, the tables of the old model fail the RTL
(``replay: lane 3 seq 3102 result 2 times 0/1546, expected lane 7 seq 3297 ...``), and those of the
fixed model, which takes arm changes in line order, pass. The model's own test of this fails on the old
model.

The top's re-arm case was checked with a copy whose ``frame_parser.v`` prints a line at the re-arm
branch (line 879): all eight partitions reach it in the breaks run. The case needs the arm write to land
within 32 cycles, and with the quiet stretch shortened by 4 lines, at the one phase of ``reg_clk`` where
it lands later, the run fails on ``CODEWORDS``.

The top's check of an unanswered NAK had been made to accept a flag anywhere after its window and up
to its age of 2^17 cycles, so that it no longer insists on the late flag of a quiet link. That let the
time-base mutant above survive the CI run of 35e1610. The check now takes a flag either within
``DECODE_LATENCY`` + 136 cycles after the window or exactly at the age, which a fixed design and the
present one both meet. The time-base copy fails it, and so does a copy whose ``link_pair.v`` lets the
age fire only at 3 x 2^16 (``register 0x8010 reads 0x00000001, expected 0x00000003``).

Both benches pass on the committed tree in Verilator (``make bench``): 10 of 10 partition runs in
1.5 s and 9 of 9 top runs in 13.3 s, the top's idle run with 197 gated clocks still. In the simulator
(``make bench-sim``) they pass too.

Sign-off's checks
-----------------

Sign-off's mutant and coverage checks were not run here, because the CI runs of both levels with
mutants were going from 22:24 on. The CI run of 35e1610 holds every change above except the last
versions of the top's breaks and retry runs (f9e8a89 and 6a43d65). It caught both of the partition's
former survivors with sign-off's kit models:

.. code-block:: text

   7,all,caught,test=errors,"rtl/pcs_transcode.v:103: the value after 'if (emit) begin' inverted, in the logic of u_transcode.w_last"
   25,all,caught,test=capture,rtl/rs_chien_forney.v:403: u_decoder.u_chien_forney.slot_valid stuck at 1

which gives the partition 100% of both draws against 93.3% and 100% in run 23. The top's run gave
90.0% (27 of 30) and 80% (16 of 20), with the six survivors of run 30 and the time-base mutant, before
the two commits that catch the time-base and low-flag mutants.

The partition bench was built with Verilator's line coverage on the tree before these changes and
after them, and both reach 1,195 of the 1,255 line points of the RTL with no point lost. Sign-off's
coverage in the CI run of 35e1610 then gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines, runs 23 and 30
     - Branches, runs 23 and 30
     - Lines, CI of 35e1610
     - Branches, CI of 35e1610
   * - partition
     - 100%
     - 100%
     - 100%
     - 100%
   * - top
     - 99.88%
     - 99.85%
     - 100%
     - 100%

The top's ``coverage/uncovered.txt`` is empty, so the top bench now reaches ``frame_parser.v`` line 879.

The break queue's folded arm change
----------------------------------

The mended break queue (00282ae) brought one new survivor at the partition, in CI's sign-off run of
6536286 (``mutants_percent`` 96.7, control 100) and again in the whole sign-off of the same commit:

.. code-block:: text

   1,all,survived,,"rtl/frame_parser.v:157: 'break_merge & ({29'd0, newest_slot} == i)' stuck at 0 in 'break_merge & ({29'd0, newest_slot} == i) & arm_change', in the logic of u_parser.break_drop"

Line 157 acts only in a cycle in which the oldest break is applied and a new arm change is folded into
the newest entry. The mutation then leaves that entry's drop flag low, so the open frame is not dropped
when the entry is applied. No input at the partition's pins makes that visible, for these reasons
(DECODE_LATENCY 72, so breaks are applied 107 cycles after the parser sees them):

- Entries are written at least 34 cycles apart, so applied breaks are too, and an entry takes folded
  breaks only while it is 0 to 32 cycles old. Each entry therefore meets at most one cycle in which an
  older break is applied. A full queue would need five entries within 107 cycles, which the spacing
  rules out, so the forced fold never happens.
- ``dir_input.v`` raises ``abort`` only at a start beat that meets an open codeword, changes the arm
  level only at a start beat, and opens no codeword while disarmed. A disarm is therefore always
  followed by an arming before the next break of any kind.
- A lost arming needs an entry whose drop is low at the arming. That is the entry that took the disarm,
  which was then itself folded at an applied break, and that entry cannot meet a second one.
- A lost disarm needs an entry written by an abandoning start beat S. The disarm comes at most 33
  cycles after S, before S's codeword can be complete, so every codeword from S to the disarm is
  abandoned and gives no block. The next arming sets the drop again, in the same entry outside an
  applied break or in a new entry that is applied before its own codeword's first block. No block is
  parsed between the two, so the frame that stays open in between is dropped before it can change an
  output.

The argument was checked by a constrained random simulation outside the tree, not kept in the
repository: ``dir_input`` under random start beats, arm changes and gaps, aimed at the cycles in which
breaks are applied, driving the real and the mutated parser side by side. Six seeds of 20 million
cycles each gave about 2,100 folds at an applied break and 366 lost drops, with no block parsed while a
dropped frame stayed open in the mutant. No proof was written, so sign-off and the README still count the
mutant as a survivor, and no test can catch it.

Not checked
-----------

Sign-off's mutant check has not run on the commits that catch the time-base and low-flag mutants at the
top, so the README's top score is still that of the CI run of 35e1610. Sign-off's runs, and so CI, use
the kit's clock gate model, which does not count edges, so the gated-clock checks run only in
``make bench`` and ``make bench-sim``, and sign-off still counts the three clock-gate mutants as
survivors.

After the second pass of the line-order repairs
-----------------------------------------------

Sign-off's whole runs 90 and 92 (``runs/line_order.rst``) left two survivors at the partition and six at
the top. Sign-off's top bench then held the nine earlier runs only. Each survivor below was applied by
hand to a copy of the tree, and the named runs of ``tests/run_bench.sh`` were run on it:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Run on the mutated copy
   * - ``frame_parser.v`` line 165, the drop flag of an arm change folded in the cycle in which the
       oldest break is applied (the former line 157)
     - ``arm_replies`` fails in segment 3: ``register 0x201d reads 0x0000003e, expected 0x00000043``. The
       entry now also carries the arm change's own time, and without the drop flag the tracker never
       applies it, so the argument of the section above no longer holds. Segments 0 to 2 pass on it, and
       the segment was added for it.
   * - ``clock_gate.v`` line 17 at ``u_history_gate`` of the link pair, gate enable inverted (top)
     - ``arm_order`` fails: ``retry timers across an arm change segment 2: 1 pulses on trig_out[0],
       expected 0``
   * - ``retry_tracker.v`` line 561, ``line_change_level`` inverted in the reply bounds (top control)
     - ``arm_replies`` fails in segments 0 and 1 (61 to 63 of 67 ACKs counted)
   * - ``retry_tracker.v`` line 82, the tracker's clock enable held on (partition control)
     - the partition bench's ``idle`` run fails: ``the gated clock of lrc_dir_tb.dut.u_tracker.u_clock_gate.u_cell
       rose 6125 times``
   * - ``dir_input.v`` line 96, ``rs_chien_forney.v`` line 129
     - the idle runs, as before
   * - ``rs_delay_buffer.v`` line 81, ``frame_parser.v`` line 365 (the former lines 77 and 350)
     - proved to change no output, as before; ``make proof-mutants`` now names line 365, and its
       shadow model stopped on the moved lines until its line numbers followed the RTL

76da91e adds ``arm_order``, ``arm_timers`` and ``arm_replies`` to sign-off's top bench, so its next run
meets the first three. No sign-off run has been made with that bench.

After the third pass
--------------------

Sign-off's partition run 94 (``runs/timer_history.rst``) caught 28 of 30 mutants and 19 of 20 in
control. Its three survivors were applied by hand to copies of the tree at 7837f5c, and the top bench's
``arm_replies`` run, which plays ``top_rearm`` after its own case, was built and run on each:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Run on the mutated copy
   * - ``retry_tracker.v`` line 721, ``a1_from_prior[11]`` stuck at 0 (the backward check against the
       copy of the lanes)
     - fails in segment 3 of ``top_rearm``, added for it: ``register 0x0019 reads 0x00000000, expected
       0x00000001`` and ``register 0x001d reads 0x00000004, expected 0x00000003``
   * - ``retry_tracker.v`` line 618, ``prior_until_recent`` stuck at 0 (control)
     - fails in segments 0 and 1: ``register 0x001d reads 0x00000000, expected 0x00000004``
   * - ``frame_parser.v`` line 165
     - fails segment 3 of ``top_replies``, as in the section above

The partition bench never takes a reply after a re-arming, so sign-off's partition run still counts
the first two. The top's sign-off run 115 measured no mutants, since a bench run failed.

CI's sign-off step on e13354c, with the top bench of 12 runs, caught 29 of 30 top mutants and 16 of 20
in control. Its survivors are the two clock-gate enables (``dir_input.v`` line 96, ``rs_chien_forney.v``
line 129), the two proved ones (``rs_delay_buffer.v`` line 81, ``frame_parser.v`` line 365) and
``retry_tracker.v`` line 562 with ``line_change_level`` inverted in ``u_dir_b3`` alone. The line-order
runs check the trackers of the a side, which take the b side's replies, so no run reaches b3's reply
bounds; the same change in every copy fails ``arm_replies`` (the section above, at line 561 then). No
run that gives a b-side tracker replies across an arm change has been written.

After the fourth pass
---------------------

Sign-off's partition run 124 (``runs/retry_fourth_pass.rst``) caught 27 of 30 mutants and 18 of 20 in
control, with five survivors. Each was applied by hand to a copy of the tree at 9a39392, and the top
bench's runs ``arm_replies``, ``paused_replies``, ``arm_timers``, ``arm_order`` and ``retry`` were built
and run on it. Every one fails a run:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Runs that fail on the mutated copy, first error
   * - ``retry_tracker.v`` line 750, ``a1_from_prior[11]`` stuck at 0 (the backward check against the
       copy)
     - ``arm_replies``, ``paused_replies``: ``rearm replies: the last ACK of the paused codeword goes
       backwards segment 3: register 0x0019 reads 0x00000000, expected 0x00000001``
   * - ``frame_parser.v`` line 217, the fold's term of ``break_drop`` stuck at 0
     - ``arm_replies``: ``arm replies: disarm folded in the cycle in which an older break is applied
       segment 3: register 0x201d reads 0x0000003e, expected 0x00000043``
   * - ``lrc_dir.v`` line 231, ``ack_out_valid`` stuck at 0 in the mark's multiplexer (every reply
       carries the line mark as its end time)
     - ``arm_replies``, ``arm_timers``: ``arm replies: disarm folded into an earlier break, p 10 to 32
       segment 0: register 0x001d reads 0x0000003d, expected 0x00000043``
   * - ``retry_tracker.v`` line 646, ``prior_until_recent`` stuck at 0 (control)
     - ``arm_replies``, ``paused_replies``: ``rearm replies: pause 700 to 1200, disarmed 200 to 260
       cycles segment 0: register 0x001d reads 0x00000000, expected 0x00000004``
   * - ``retry_tracker.v`` line 721, the copy's ``prior_seen`` inverted at ``copy_start`` (control)
     - ``arm_replies``, ``paused_replies``: ``rearm replies: pause 700 to 1200, disarmed 200 to 260
       cycles segment 0: register 0x0019 reads 0x00000003, expected 0x00000000``

The partition bench loops a partition's replies back to itself and never takes a reply after a
re-arming or a fold, so sign-off's partition run still counts them as survivors.

The top's sign-off run 126 caught 28 of 30 mutants and 16 of 20 in control. Its survivors are the two
clock-gate enables (``dir_input.v`` line 96, ``rs_chien_forney.v`` line 129), the two proved ones
(``rs_delay_buffer.v`` line 81, ``frame_parser.v`` line 437, the former line 365, whose proof
``make proof-mutants`` now follows), ``retry_tracker.v`` line 568 (the former line 562) in
``u_dir_b3`` alone, and bit 7 of ``u_dir_b3``'s line mark stuck at 0 (``lrc_dir.v`` line 231). b3's
mark is read by a3's parser two cycles after each disarm of a3 and by link 3's change history at each
arm change, and no run's counts turn on that bit at those moments. No run has been written for either
of the two in ``u_dir_b3``.
