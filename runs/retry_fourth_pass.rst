Retry checking, fourth pass: progress after a disarm, stale timers over many changes, paused replies
====================================================================================================

Three faults of the retry checking remained on the RTL of ``runs/timer_history.rst``. The tests that
show them, and the model's rules, are in ``runs/retry_fault_tests.rst``. This record gives the causes,
the mends, the layouts of both levels that followed, and their sign-off.

Causes and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
   * - a late result by progress waits for the next arming when the disarming start beat follows a
       codeword's last beat in the next cycle
     - the tracker's progress delay line ran on its gated clock, which closed one cycle after the
       applied disarm, so the last codeword's progress stopped inside the line
     - the gate stays open for the delay line's length after the disarm (a shift register of the armed
       state behind the same gate), deb5fbf
   * - a stale timer is dropped at the fourth change after its clear time, and a NAK from before four
       kept changes starts no timer
     - ``link_pair.v`` shifted the oldest of its four kept changes out at every new change
     - a new change drops the oldest of the three older changes that no running stale timer is judged
       against and that is no line's anchor, the first change after that line's latest beat; a NAK from
       before every kept change takes the oldest (75c3309, 9a39392)
   * - a reply paused across two armings of the opposite partition is dropped
     - the tracker's copy of the lanes moved to the closed period at every arming
     - each partition sends the arrival time of its latest accepted beat on ``ack_out_end_time``
       between replies; the parser samples the opposite line's mark two cycles after a disarm and
       passes with the next arming's break whether that line carried a beat in the closed period; the
       copy moves only then. A folded disarm and arming keep the disarm's start beat as the period's
       end (deb5fbf, eab2965)

The mark costs the link pair nothing: its two end-time route registers now load every cycle. The
partition's fixed outline rose from 49.7% to 50.1% full with the fold's end time carried through the
parser's five pipeline stages, over the floorplan's 50% bound. Since breaks are applied at least 33
cycles apart, one register beside the pipeline now holds the break's time, end and beat flag, and the
rows start 49.9% full.

Link pair size
--------------

Each version of ``link_pair.v`` was synthesized alone (``gatesyn tools/synth.tcl link_pair`` with a
1,250 ps clock) before the top runs:

.. list-table::
   :header-rows: 1

   * - Version
     - Cells
     - Area (um2)
   * - c8ced59 (four changes shifted out in turn)
     - 3,965
     - 660.0
   * - mark route only (eab2965)
     - 3,967
     - 658.5
   * - oldest change kept while a timer needs it (75c3309)
     - 3,989
     - 662.8
   * - every change that a running timer or an unreported NAK may need, by progress (not taken)
     - 4,372
     - 708.6

The anchor version of 9a39392 was not synthesized alone; the top's synthesis grew from 26,494 cells
(75c3309) to 27,117.

Top layouts
-----------

The first top run on the mended partition (run 119, the 708.6 um2 link pair) stopped at global route,
setup -192.6 ps at SS after repair. Its tree table showed group 0 spread over 353.7 ps at SS after
the clock tree (31 ps in run 101). The outliers were capture-readout flops behind clock gates of
synthesis with five or six flops at both ends of the spine: one gate fed two flops at x 27 um and three
at x 357 um, whose branch arrived 223 ps late.

.. code-block:: text

   EARLY 719.883 u_capture_readout.return_data[2][37]     (group 0 mean 850.6 ps at SS)
   LATE 1073.084 u_capture_readout.request_partition[0][1]

``flow/top_cts.tcl`` now gives each group of a synthesized gate's flops that lies more than 50 um
from the next along the spine a copy of the gate beside it (c6fb562, 20 copies in run 120). The groups
then spread 16 to 131 ps at SS on the global routes, and the remaining misses were paths through the larger link pair
(run 120, -137.1 ps at SS at global route, 27,622 logic cells against 26,044 in run 101). The link
pair was cut back to the versions above.

.. list-table::
   :header-rows: 1

   * - Run
     - Link pair
     - Global route, SS setup after repair
     - Final setup at SS
     - Final hold at SS / FF
     - Cells (logic)
   * - 119
     - 708.6 um2, no gate copies
     - -192.6 ps, stopped
     -
     -
     -
   * - 120
     - 708.6 um2, gate copies
     - -137.1 ps, stopped
     -
     -
     - 27,622 at global route
   * - 121
     - mark route only
     - -86.6 ps
     - +0.2 ps
     - +32.8 / +11.3 ps
     - 52,072 (26,167)
   * - 122
     - 75c3309
     - -74.2 ps
     - +3.0 ps
     - +34.0 / +14.3 ps
     - 50,329 (26,051)
   * - 123
     - 9a39392
     - -74.4 ps
     - +20.4 ps
     - +39.6 / +13.5 ps
     - 53,704 (27,129)
   * - 125
     - as run 123, end-time route registers loaded only while their partition is armed
     - -94.7 ps
     - +4.2 ps
     - +38.4 / +10.5 ps
     - 52,889 (26,883)

Runs 121 to 125 differ only in the link pair, and their setup slack moves by 20 ps between them, far
more than the logic added: the top's placement follows small changes of its netlist. ``make
check-gating`` failed on run 123: with the mark's route registers loading every cycle, 7,698 of the
top's 8,406 flops (91.6%) stood behind a clock gate, under the 92% that the specification asks for.
A partition's mark moves only with its accepted beats, so those registers now load only while their
partition is armed, in the cycle after, or with a reply, and run 125 has 7,842 (93.3%). Run 125 is the
layout kept.

Partition
---------

Run 118 is the partition's flow on deb5fbf's RTL: the rows start 49.9% full, and the final timing is
+115.4 ps setup and +36.5 ps hold at SS, +11.4 ps hold at FF. Its GDS is now streamed without dates
(889e747), so that the top's sign-off finds the same file after the partition is built again. Before,
building the top after a link pair change also rebuilt the partition through ``rtl/*.v``; the
partition now depends on its own files only.

Partition sign-off, run 124: ``SIGNOFF PASS lrc_dir`` (28 checks).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 124
   * - setup at SS / TT / FF
     - +132.5 / +261.1 / +333.7 ps
   * - hold at SS / TT / FF
     - +36.2 / +22.0 / +10.9 ps
   * - static IR drop
     - 0.473%
   * - mutants, all / control
     - 90.0% (27 of 30) / 90.0% (18 of 20)
   * - coverage, lines / branches
     - 99.25% / 97.75%
   * - cells at synthesis / placed
     - 81,627 / 97,163

Top sign-off
------------

Run 126 is the whole sign-off of run 125 with run 124's partition GDS: ``SIGNOFF PASS lrc_top`` (29
checks). An earlier whole run of run 123 was stopped once ``make check-gating`` had failed on that
layout; its checks up to then had passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 126
   * - setup at SS / TT / FF
     - +18.2 / +230.1 / +321.9 ps (flow +4.2 ps at SS)
   * - hold at SS / TT / FF, both modes
     - +38.3 / +20.3 / +10.5 ps
   * - port-register skew
     - 15.6 ps
   * - static IR drop
     - 0.748% (5.23 mV)
   * - DRC, LVS, routing
     - 0 markers, LVS passes, 0 router violations
   * - mutants, all / control
     - 93.3% (28 of 30) / 80.0% (16 of 20)
   * - coverage, lines / branches
     - 99.79% / 99.74%
   * - cells at synthesis / placed
     - 27,181 / 52,889

The project's own checks on runs 118 and 125 (``make signoff-checks``) pass but ``make measure-top``,
whose spine cluster of link 1 ends 68.7% full against the plan's 68% (``signoff/pending``,
``top_spine_fill``). Flat timing across both levels: func setup +4.2 ps and hold +36.5 ps at SS, hold
+10.5 ps at FF. The top's mutant survivors are in ``runs/mutant_tests.rst``.

Not run: ``make port-compare`` on run 125 (the pending row keeps run 91's figures), the release runs,
and a run that reaches the two survivors in ``u_dir_b3``.
