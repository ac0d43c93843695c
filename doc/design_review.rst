Design review
=============

Before design work, the plan was checked by working concrete cases through it: area and pin counts
against the floorplan, budgets across the boundaries and corners, the clock and power plans, and the
design's own hazards. Each finding below is given with its failing case, its severity, the fix made in
the plan or the reason for none, and the test or run that covers it. Bench runs are named by testbench
and test: ``lrc_dir_tb`` tests one partition, and ``lrc_top_tb`` the whole block.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With P = 14 a codeword takes 39 scan cycles. At 34 cycles a codeword, verdict k comes 77 + 5k
       cycles after its last beat, the solver's result is overwritten from the 8th codeword and the
       delay buffer overruns.
     - high
     - P is limited to 16 to 20 and set to 16. The planned size is corrected from the first synthesis
       instead.
     - ``lrc_dir_tb +test=workload`` (over 100 back-to-back codewords, every verdict at
       ``DECODE_LATENCY``), the decoder bench at each P from 16 to 20 (``make test-positions``)
   * - R2
     - Lane 2 is at number 1,000 with 40 frames unacknowledged when ``u_dir_a0`` is armed. Frame 1,001
       is flagged out of order, ACK(2, 961) as naming an unsent frame, and a NAK's replay is compared
       with stale shadow entries. With only one direction armed, no ACK arrives and every frame after
       the 64th is outside the window.
     - high
     - Arming is per link. Each lane takes its base from its first new frame after reset or arming, and
       references to earlier frames are counted as unverifiable.
     - ``lrc_dir_tb +test=retry`` (arming at arbitrary numbers), ``lrc_dir_tb +test=resets`` (core
       reset in mid-traffic), ``lrc_top_tb +test=arm`` (both directions of a link)
   * - R3
     - NAK(3, 99), then the replay of 100 to 103, then NAK(3, 100) while 104 to 107 of the first replay
       are still on the wire. A single expected number flags 104 as a wrong restart, and 104 stops the
       new timer.
     - high
     - The old replay's run in order is accepted until the frame after the new NAK's number appears. A
       timer stops only on frame s + 1 of the NAK that started it.
     - message model (``make model``), ``lrc_dir_tb +test=retry``, with one case for each
       counterexample
   * - R4
     - Frame 101 is damaged before the tap. Either the shadow keeps the damaged copy and the intact
       replay mismatches, or 100 then 102 is an order error and the replay of 101 reads the entry of
       frame 37.
     - high
     - Only intact frames write the shadow. Damage marks the lanes unsure, so the gap is not an order
       error, and the skipped numbers form a range whose replays are counted as unverified. This range
       and the lane's low edge replace the plan's valid flops (doc/retry.rst).
     - ``lrc_dir_tb +test=retry`` (an original damaged, NAKed and replayed)
   * - R5
     - Three 256x64 macros stacked need 130 um with halos, but at 28,000 instances, 48% and 1.5:1 the
       core is 137 x 91 um.
     - high
     - Each macro group is split into as many columns as the core height needs, with 6 um pin channels,
       R0 or MY only. The outline is set from the first synthesis.
     - floorplan of the first synthesis, CI floorplan check (utilization, halos, macro orientation)
   * - R6
     - At P = 18 to 20 the last scan cycle has lanes past x^0. A word that looks like 14 errors in range
       and one at x^1022 is uncorrectable, with a locator of degree 15 and 14 roots in range. The extra
       lane finds the root at x^1022 and 15 corrections are reported.
     - medium
     - Lanes past x^0 are masked in the last scan cycle.
     - model tests (model/tests/test_rs.py), ``lrc_dir_tb +test=errors``, the decoder bench at each P
       from 16 to 20
   * - R7
     - At P = 16 beat j would leave the corrector at about cycle 38 + j, before the verdict at 72, so the
       frames of a falsely corrected or uncorrectable codeword are parsed unmarked.
     - medium
     - The corrector keeps an error list of up to 15 entries and releases beats only after the verdict,
       uncorrected and marked when the codeword is uncorrectable. The delay buffer then peaks at about
       106 of 128 rows.
     - ``lrc_dir_tb +test=errors`` (frames of an uncorrectable codeword reported as damaged, tracker
       state unchanged), ``lrc_dir_tb +test=workload`` (back to back, every corrected beat checked)
   * - R8
     - An alignment-marker codeword carries only 15 transcoded blocks. Cut into 20, it inserts false
       blocks into the frame in progress about every 210 us.
     - medium
     - The transcode decoder recognizes the marker group and decodes the 15 blocks after it.
     - ``lrc_dir_tb +test=workload`` (marker codewords in mid-frame, every FCS good)
   * - R9
     - With a fixed 64 entries a lane, one busy lane with 100 frames outstanding overwrites entries that
       a NAK later needs, while 448 entries stand empty.
     - medium
     - The 512 entries are divided among the lanes by ``LANE_SHARE``, 64 a lane after reset, and a
       lane's window is its share.
     - ``lrc_dir_tb +test=retry`` (one lane, 500 frames outstanding, NAK to the oldest)
   * - R10
     - A read of ``u_dir_a3`` takes about 12 cycles there and back, so about 8 rows are in flight when
       ``axis_tready`` falls, more than a skid buffer holds.
     - medium
     - Reads are issued against credits into a flop FIFO sized to the round trip, counted in the top's
       size.
     - ``lrc_top_tb +test=readout`` (random ``axis_tready``, every word and the rate checked)
   * - R11
     - The locked ``cells = 56000`` with the size check's allowance of 1.5 passes 84,000 instances,
       three times the requirement.
     - medium
     - None. Synthesis settings alone move the count by half, so the lock only bounds runaway growth.
       28,000 and 14,000 stay the targets, and the measured counts are recorded against them.
     - run record of the first synthesis, with the cell count by unit
   * - R12
     - The top has about 90 ``reg_clk`` flops and 1,500 or more on ``core_clk``, so eight chains
       balanced within one flop would have to mix the domains.
     - medium
     - Seven ``core_clk`` chains are balanced, and chain 7 holds the ``reg_clk`` flops alone.
     - scan-shift simulation, CI scan check

Second review
-------------

The plan was reviewed again once the tracker, the register port and the retry timers had been
specified. It found the six cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An uncorrectable codeword loses whole frames of a lane. Their shadow slots keep older entries, and
       a later replay compared with them is reported as a false error.
     - high
     - No field of a damaged frame is used. Each lane's next intact frame may skip numbers, and the slots
       of the skipped numbers become invalid (doc/retry.rst).
     - ``lrc_dir_tb +test=retry`` (frames lost in uncorrectable codewords, then replays)
   * - S2
     - The timer judged replays against the current time less a fixed latency, but the parse latency
       depends on the frame. A long replay that arrived in time is reported after the deadline and
       counted as late.
     - high
     - Each partition reports ``evt_progress_time``, and a timer fires only when that time passes the
       deadline.
     - ``lrc_top_tb +test=retry`` and the link-pair unit bench (replays just inside and just outside
       the window, short and
       long frames)
   * - S3
     - At power-up a flop behind a closed clock gate gets no clock edge, so its synchronous reset never
       acts and it stays unknown.
     - high
     - Clock gates are forced open while the synchronized reset is asserted.
     - ``make xcheck`` (both levels through reset, arming and the first verdicts, from an unknown and
       three random starts; ``make xcheck-case`` shows that shut gates are caught), sign-off's
       gate-level runs
       from random and all-ones starts
   * - S4
     - With every syndrome zero except S15, the locator's degree and root count both read 0, and the
       codeword is reported as error-free although it is uncorrectable.
     - high
     - The Berlekamp-Massey length L is carried to the verdict. A codeword is correctable only if
       L is at most 15 and both the degree and the root count equal L.
     - model tests (model/tests/test_rs.py), ``lrc_dir_tb +test=errors``
   * - S5
     - A core reset during a register access drops the request on the core side while the host waits
       for an acknowledge, and the four-phase port hangs.
     - medium
     - A reset of either side aborts the open transfer on both. A ``reg_req`` still high after both
       resets is a new request and is acknowledged, so an aborted write may execute twice.
     - ``lrc_top_tb +test=resets`` and the register-port unit bench (each reset alone during an
       access, and an access in the first
       cycle after each reset)
   * - S6
     - Arming a link discards and restarts its stopped captures. Armed during a readout, the capture
       being read is overwritten.
     - medium
     - The arm request is held until the readout has fetched its last row, and ``ARM_STATUS`` shows it.
     - ``lrc_top_tb +test=arm`` (an arm held by a stalled readout)

Review of the top's closure
---------------------------

After the first full pass, in which the top missed timing, the revised clock structure and repair plan
were reviewed by working cases through them. The four findings below concern the top's clock tree. The
run record ``runs/top_clock.rst`` gives the tables that cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - The top's registers sit behind zero, one or two clock gates. A tree builder given hand-built
       tap nets does not balance gated against ungated branches below them, and about 84 ps of skew
       has been seen on ASAP7 with some 70 gates, which alone breaks the 62.5 ps port-register bar.
     - high
     - Each leaf root gets a clock of its own while its tree is built, so that the builder balances
       the gate levels below it, and every gated net is built by it. Each leaf's spread is measured
       straight after the tree, before any hold repair.
     - the table of each group after the tree at SS and FF (``cts_clock_tree.txt``, ``runs/top_clock.rst``)
   * - R14
     - With port registers at +35 ps and most top registers at -35 ps of the partitions' mean, the
       top's mean is -28 ps and the port registers stand 63 ps from it, although each lies within a
       40 ps band about the partitions' mean. At FF the PCS and partition scan inputs can then miss
       hold by some 60 ps.
     - medium
     - Every top register on a port path stands within 30 ps of the top's own mean, the top's mean
       within 15 ps of the partitions' mean, and the port budgets count from the top's own mean at
       each corner, in the flow and in the flat timing run alike.
     - ``make measure-top`` at SS, TT and FF, and the flow's port timing against sign-off's timing
       run, per port group and corner (``runs/top_clock.rst``)
   * - R15
     - The column taps lie 114.48 um and 343.44 um from the north entry. A line of taps leaves the
       outer columns 30 to 34 ps late, and the west block's root, 128.5 um beyond the outer tap,
       comes 34 to 47 ps late at SS and 18 to 24 ps at FF with an extra stage.
     - medium
     - An H-tree with four equal paths of 343.44 um from its centre, and a west-block tap of its own at
       the branch point between links 0 and 1. Each group is then brought to the partitions' mean at
       SS and FF by a run of trunk buffers ahead of its root.
     - partition pin and group arrivals at SS and FF after the trunk and after the tree
       (``runs/top_clock.rst``)
   * - R16
     - A trunk routed before the other nets is moved by the later detailed route, so the skew measured
       after the trunk route, and the hold repair based on it, are not what sign-off sees.
     - low
     - The trunk is routed with double width and spacing together with the other nets, first among
       them. Skew and the last hold repair are taken from the extracted, detail-routed layout.
     - the group table on the extracted layout after the detailed route (``route_clock.txt``) beside
       the one after the tree (``runs/top_clock.rst``)

Status of the covering runs
---------------------------

Every run named above exists. The Murphi models (``make model``) and the layout runs of the top run
outside CI. On run 91 (``runs/line_order.rst``) two rows of R13 to R16 miss their targets at SS: the
partition clock pins stand 33.2 ps apart (25.0 and 20.9 ps at TT and FF, against 25) and the port
registers up to 34.0 ps from the top's mean (against 30), because the ECO stage's trim found no feed
without a balance stage to measure the others against. The top's mean stands within 8.9 ps of the
partitions' flops in flat timing. Both misses stand in ``signoff/pending``; sign-off's port skew (34.5
ps against 62.5) passes. On run 82 every row was met (13.0 ps for the pins at SS). R13's trim of each
leaf's spread above 20 ps is not built: the top's own flops spread over 108.4 ps at SS on run 91, and
only the port registers and the means are bounded. ``make measure-gates`` traced that spread to the
clock gates' own clock pins on run 70 (572.9 to 901.8 ps at SS), which the sinks behind them follow, and
was not run again. The trials of a trim (``runs/top_clock.rst``, trials 1 to 12) brought groups 1 to 3 to
about 39 ps at the tree stage at best, since one trim stage moves a leaf by 25 to 35 ps at SS; carried
through the whole flow, the best left the top's flops within 79.3 ps at SS. None is in the signed-off
layout. R14's comparison of the flow's port timing with sign-off's was repeated on run 91 against
sign-off run 92 (``make port-compare``): the inputs differ by up to 23.2 ps on hold at SS, mostly
because the flow picks the budgets' reference register before it reads its parasitics, and the outputs
by up to 88.1 ps from the timers' treatment of that register.
