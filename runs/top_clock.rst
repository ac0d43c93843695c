Top clock on the revised structure
==================================

Runs 32 to 37 replace the top's clock trunk. ``core_clk`` now enters on the north edge between the
columns of links 1 and 2 and feeds an H-tree along the spine with four equal paths of 343.44 um to the
column taps, and the west block has its own tap at the branch point between links 0 and 1
(doc/plan.rst, "Clocks"). Run 37 is the layout that sign-off run 38 judged. Each figure below comes
from the flow's own tables of that run (``cts_clock_tree.txt``, ``cts_clock_balanced.txt``,
``global_clock.txt``, ``route_clock.txt`` and ``final_clock.txt`` in the top's reports), unless it names
another run.

After the tree
--------------

Straight after the tree, before any balance or hold repair, on the placement's estimate of the wires.
Arrivals are late ones, in ps. An offset is a group's mean against the partitions' flops, which are
the mean partition pin plus the insertion that the partition's view of the corner gives (397.5 ps at
SS, 227.4 ps at FF).

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - partition clock pins
     - 448.9 to 454.2 (5.3 apart)
     - 268.1 to 271.8 (3.7 apart)
   * - west block, 2,252 registers
     - -54.7, spread 17.7
     - -29.2, spread 11.6
   * - spine cluster 0, 1,435 registers
     - -47.5, spread 31.9
     - -38.7, spread 22.8
   * - spine cluster 1, 2,052 registers
     - -55.2, spread 57.1
     - -37.3, spread 32.1
   * - spine cluster 2, 1,479 registers
     - -109.5, spread 73.0
     - -71.9, spread 43.8
   * - spine cluster 3, 1,092 registers
     - +18.2, spread 129.8
     - +7.3, spread 81.0
   * - top registers' mean against the partitions' flops
     - -53.7
     - -35.6

The H-tree holds the partition pins within 5.3 ps on the estimate. Each group's tree is shorter than
the partition's own, by about 50 ps at SS except in the third column. Two runs of trunk buffers per
group brought the means to within 17 ps at both corners (``cts_clock_balanced.txt``): the top's mean
+4.0 ps at SS and -2.0 ps at FF, the west block +1.6 and +3.4 ps. Every cell of the trunk and its
runs is a ``BUFx16f_ASAP7_75t_R``, and none is a delay cell.

The spread inside a group is mostly a few leaf nets. In the fourth column, the six readout return
registers of its partitions stand 80 ps before the group's mean, behind a clock gate of the readout
packer with a shallow tree. No leaf was trimmed: sizing the leaf drivers by their offset (three rounds,
260 cells) widened the spreads in a trial, because a larger gate loads the net above it.

Hold repair after the tree
--------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - SS setup
     - SS hold
     - FF hold
     - Cells added
   * - after setup repair
     - +51.0
     - -93.2
     - -71.3
     -
   * - after hold repair, 30 ps setup margin
     - +51.0
     - +13.6
     - +8.1
     - 2,840 hold buffers
   * - legalized
     - +4.9
     - +13.6
     - +7.9
     -

Hold repair left setup where it was. The loss in legalization comes from the repairs' buffers, which the
legalizer keeps out of the fences unless they are members. Before that was found, legalization moved
them up to 735 um and took setup from +37.8 ps to -860.8 ps (runs 32 and 33 in trial). New cells now
join the fence that they stand in, and the loss is 46 ps.

On the routes
-------------

The estimate did not hold. On the global routes the spine clusters came out 65 to 84 ps after the
partitions' flops at SS, and the west block 17 ps after (``global_clock.txt``). On the extracted
detailed route, before the last balance, the west block and the fourth column were 41 and 60 ps
early, the others within 5 ps, and the partition pins spread over 43.5 ps (``route_clock.txt``). The
four paths of the H-tree are equal in length, but their routes through the spine are not.

The flow therefore balances three times: after the tree, on the global routes (before repair there, so
that repair sees the clock that it will get), and on the extracted detailed route, where each early
partition pin and each early group gets a run. Repair on the global routes against the unbalanced clock
ended at -252.6 ps (run 33), against -30.1 ps once balanced (run 37).

.. list-table:: Run 37, extracted after the last route
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Target
   * - partition clock pins
     - 605.8 to 654.5 (48.6 apart)
     - 366.0 to 395.6 (29.7 apart)
     - 25
   * - west block
     - -9.6, spread 20.1
     - -7.0, spread 13.1
     -
   * - spine clusters 0 to 3
     - +13.1, -2.8, -6.6, +5.3
     - +2.5, -3.9, -10.2, -3.5
     -
   * - top registers' mean against the partitions' flops
     - -1.5
     - -4.7
     - 15
   * - top registers about their own mean
     - -54.5 to +79.2
     - -43.3 to +37.0
     -

The means meet their targets at both corners on the flow's figures. The partition pins do not: the
runs that the last balance put ahead of the early pins were measured on the placement's estimate and
routed again, and the pins came out 48.6 ps apart. ``make measure-top`` on the same layout, which takes
the midpoint of early and late and the partition's flops from its own extracted netlist, is in
"Measurements".

Cells and slack by stage
------------------------

.. list-table:: Run 37
   :header-rows: 1

   * - Stage
     - Logic
     - Clock
     - Hold
     - Repeaters
     - Port buffers
     - SS setup
     - SS hold
     - FF hold
   * - tree, before hold repair
     - 21,415
     - 2,448
     - 30
     - 4,632
     - 1,796
     - +51.0
     - -93.2
     - -71.3
   * - tree, repaired and legalized
     - 21,415
     - 2,448
     - 2,870
     - 4,632
     - 1,796
     - +4.9
     - +13.6
     - +7.9
   * - global route, repaired
     - 21,500
     - 2,456
     - 7,853
     - 12,526
     - 1,796
     - -30.1
     - -17.5
     - -9.6
   * - detailed route, before the last balance
     - 21,500
     - 2,456
     - 7,853
     - 12,526
     - 1,796
     - -3.3
     - +29.9
     - -6.1
   * - final
     - 21,500
     - 2,470
     - 10,129
     - 13,739
     - 1,796
     - -84.1
     - +20.9
     - -0.7

The top adds 28,134 cells to its 21,500 of logic, against about 31,000 in run 27. Hold buffers are now
the largest share after the repeaters, most of them on the PCS inputs at FF.

The last round cost setup (from -3.3 to -84.1 ps): its runs moved the west block and the fourth
column later, and paths launched there lost what those captured there gained. The flow's worst setup
paths in run 37 end in the fourth link's retry timers, ``g_link[3].u_link_pair.b_progress`` and
``b_replay_time`` (-84.1 to -30 ps), and one at a partition scan output, ``scan_b2_out[2]`` (-27.9 ps)
(``final_ends.txt``).

Measurements
------------

``make measure-top`` on run 37, each corner in a session of its own, arrivals midway between early and
late, on the extracted layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Target
   * - partition clock pins
     - 45.6 apart
     - 34.0 apart
     - 27.5 apart
     - 25, missed
   * - top registers on port paths about the top's mean
     - -10.7 to +5.9
     - -5.7 to +7.2
     - -4.0 to +6.1
     - 30, met
   * - top registers about the top's mean, not bounded
     - -48.9 to +75.6
     - -44.0 to +50.2
     - -40.2 to +35.0
     -
   * - fences: members outside, logic outside every fence
     - 0 and 0
     -
     -
     - 0, met

The port-register check was seen to refuse run 27 at FF, where the readout's registers in the west block
stood -90.6 ps from the top's mean.

The measurement estimates the partitions' flops from the pins and the partition's insertion when timed
alone (393.2 ps at SS by ``make measure-dir``). That put the top's mean 25.8 ps early at SS, while the
flat timing of both levels, which has the partitions' flops themselves, puts it 2.8 ps early. The flat
run is therefore the one that checks the balance of the two means, and the measurement only reports its
estimate. The flat check was seen to fail on a copy of run 37's parasitics with the register roots'
nets at 40 times their capacitance (+203.1 ps).

Flat timing
-----------

``make flat-timing`` on the final netlists and parasitics of runs 22 and 37, each mode and corner in a
session of its own, with the port reference among the top's own registers:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Top flops' mean against the partitions' flops
   * - func, SS
     - -81.4 (TNS -632.1)
     - +22.1
     - -2.8
   * - func, TT
     - +176.5
     - +3.8
     - -4.0
   * - func, FF
     - +294.9
     - -1.3 (TNS -2.7)
     - -4.9
   * - shift, SS
     - +5,328.6
     - +22.1
     -
   * - shift, TT
     - +5,523.0
     - +3.8
     -
   * - shift, FF
     - +5,631.5
     - -1.3
     -

Run 27 had -355.6 ps of setup and -54.5 ps of hold at SS in func mode. With its reference among the
top's registers the same layout gives -358.8 and -57.7 ps.

Port timing by group
--------------------

The flow's final report (``final_ports.txt``) beside sign-off's timing, per port group, is written by
``scripts/port_slack.py``. Run 38 ended before its timing, so the comparison was made on run 48
(``top_lanes.rst``), with ``signoff run signoff/lrc_top.toml --only slack,electrical,clocks --out
build/signoff/top_timing`` on the same layout and the flow's ``final_ports.txt``. Slacks in ps, the
worst of each group; ``diff`` is the flow's less sign-off's::

    group      way  check          flow  sign-off    diff
    pcs        from SS setup       99.8      90.3    +9.5
    pcs        from SS hold        70.2      73.4    -3.2
    pcs        from FF setup      391.1     384.0    +7.1
    pcs        from FF hold        24.4      28.3    -3.9
    scan_dir   from SS setup      123.3     114.7    +8.6
    scan_dir   from SS hold        98.2     103.5    -5.3
    scan_dir   from FF setup      362.8     356.9    +5.9
    scan_dir   from FF hold        29.6      30.8    -1.2
    scan_dir   to   SS setup      112.9     218.4  -105.5
    scan_dir   to   SS hold        69.7     140.5   -70.8
    scan_dir   to   FF setup      360.1     423.2   -63.1
    scan_dir   to   FF hold        25.9      65.8   -39.9
    scan_top   from SS setup      145.0     144.6    +0.4
    scan_top   from SS hold        75.9      75.6    +0.3
    scan_top   from FF setup      371.6     371.7    -0.1
    scan_top   from FF hold        31.1      30.4    +0.7
    scan_top   to   SS setup      296.8     346.6   -49.8
    scan_top   to   SS hold       110.9     151.3   -40.4
    scan_top   to   FF setup      452.3     476.5   -24.2
    scan_top   to   FF hold        50.6      72.9   -22.3
    axis       from SS setup       64.0      60.6    +3.4
    axis       from SS hold        77.3      78.4    -1.1
    axis       from FF setup      308.0     307.5    +0.5
    axis       from FF hold        26.4      24.5    +1.9
    axis       to   SS setup      194.1     279.3   -85.2
    axis       to   SS hold        79.0     149.6   -70.6
    axis       to   FF setup      404.3     447.9   -43.6
    axis       to   FF hold        30.4      72.0   -41.6
    trig       from SS setup      225.4     224.2    +1.2
    trig       from SS hold       101.0      95.7    +5.3
    trig       from FF setup      442.0     443.0    -1.0
    trig       from FF hold        28.6      23.5    +5.1
    trig       to   SS setup      264.0     353.4   -89.4
    trig       to   SS hold       136.9     205.6   -68.7
    trig       to   FF setup      468.2     514.4   -46.2
    trig       to   FF hold        57.4      98.4   -41.0
    reg        from SS setup     5669.1    5674.2    -5.1
    reg        from SS hold        29.2      28.8    +0.4
    reg        from FF setup     5822.8    5824.5    -1.7
    reg        from FF hold         9.1       9.3    -0.2
    reg        to   SS setup     5687.5    5717.4   -29.9
    reg        to   SS hold       145.8     162.1   -16.3
    reg        to   FF setup     5841.1    5855.4   -14.3
    reg        to   FF hold        65.6      73.7    -8.1

Paths from the input ports agree within 10 ps: the flow reads up to 9.5 ps more setup slack than
sign-off (the PCS inputs at SS) and up to 5.3 ps less or more hold slack. Paths to the output ports do not agree: sign-off
reads 40 to 105 ps more slack than the flow, on setup and on hold alike (``axis_tdata[87]``: 194.1 ps in
the flow, 279.3 ps in sign-off, at SS). Since the difference is of the same sign on both checks, it is
no shift of the reference register; the flow's path takes ``g_link[0].u_link_pair.a_replay_lane[0]`` as
the reference, 762.3 ps after the edge at SS late, with 44.5 ps of clock reconvergence pessimism given
back. Why sign-off's output checks read wider was not found: the project does not read sign-off's
scripts. The flow is the stricter on every output group and every group passes in both, so no closure
step rests on the difference, but the flow's figures do not agree with sign-off's within a few ps on
the outputs.

Cause of the difference on the outputs (run 62)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On run 62's layout, with ``constraints/lrc_top.func.sdc`` and the final parasitics at SS, the same
output path was reported in both timers: the flow's and OpenSTA's ``sta``, which sign-off runs. The
data path agrees (arrival 1195.1 and 1195.0 ps at ``axis_tdata[87]``); the budget's reference does not.
Each SDC's ``at_mean_arrival`` names a register near the mean clock arrival, and both timers take the
external capture at that register's clock pin:

.. list-table::
   :header-rows: 1

   * - Check
     - Flow's timer
     - OpenSTA
   * - setup: reference arrival
     - 782.3 ps (early, 0.95 derate) + 44.9 ps common-path credit
     - 904.4 ps (late, 1.05 derate), no credit
   * - setup slack
     - 227.0 ps
     - 304.3 ps
   * - hold: reference arrival
     - 905.1 ps (late) - 44.9 ps credit
     - 783.9 ps (early), no credit
   * - hold slack
     - 162.4 ps
     - 238.7 ps

OpenSTA treats the reference pin's clock path like a data path, on the side that favours the check,
while the flow's timer treats it as the capture clock, on the side that hurts it. That gives the 77 ps
at SS, and it scales with the clock's insertion, as the earlier table shows (about half at FF). Paths from the
inputs, which agreed within 10 ps on run 48, were not traced in both timers this way. The flow
is the stricter, so no closure rests on the difference; the two still do not agree within a few ps on
the outputs, and the item stays in ``signoff/pending`` with this cause.

Port timing on run 70, one file at a time (make port-compare)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The comparison above was made on run 48 and traced on run 62. On run 70's layout (the clean-checkout
``make signoff`` of 3eff134) the flow's final report (``final_ports.txt``) beside sign-off's timing of
the same run reads differently on the inputs too: the flow reads up to 25.1 ps more hold slack than
sign-off at SS (``trig_in`` 109.4 against 84.3 ps, ``axis_tready`` 64.3 against 43.4 ps) and up to
16.5 ps more at FF (``trig_in`` 36.4 against 19.9 ps), and 2 to 21 ps less setup slack. On input hold
the flow is the more optimistic, which is the side that matters: a port hold that the flow passes by
less than that could fail in sign-off. Sign-off passes every port on run 70 (worst port hold
+12.2 ps, ``axis_tready`` at FF).

``make port-compare`` (``flow/port_timing.tcl`` and ``scripts/port_slack.py``)
times the same layout in the router's timer with one corner loaded, as sign-off loads one, and swaps
the flow's files for sign-off's one at a time: the constraints (sign-off's effective SDC at the
corner, which names its reference register) and the parasitics (sign-off's extraction at the corner).
Worst slack of each group less sign-off's, in ps:

.. list-table::
   :header-rows: 1

   * - Timing in the flow
     - Inputs, setup
     - Inputs, hold
     - Outputs, setup and hold
   * - the flow's final report: both corners in one session, the flow's constraints and parasitics
     - -21.2 to -5.3 at SS, -18.7 to -2.1 at FF
     - +1.4 to +25.1 at SS, +0.3 to +16.5 at FF
     - -92.0 to -27.9 at SS, -55.7 to -14.1 at FF
   * - one corner a session, the flow's constraints and parasitics
     - -19.8 to -5.3 at SS, -10.7 to +0.7 at FF
     - +1.4 to +26.6 at SS, +0.3 to +11.5 at FF
     - -90.7 to -27.9 at SS, -51.6 to -14.1 at FF
   * - one corner a session, sign-off's parasitics
     - -1.6 to -0.2 at SS, +0.1 to +1.6 at FF
     - +0.3 to +8.7 at SS, -1.1 to -0.1 at FF
     - -93.9 to -26.4 at SS, -56.6 to -13.2 at FF
   * - one corner a session, sign-off's constraints and parasitics
     - within 0.1
     - within 0.1
     - -102.5 to -26.5 at SS, -55.6 to -9.0 at FF
   * - one corner a session, the parasitics read before the constraints (``SPEF_FIRST=1``), the
       flow's constraints and parasitics
     - -7.7 to +6.5 at SS, -4.7 to +6.7 at FF
     - +0.7 to +9.7 at SS, -2.9 to +6.7 at FF
     - -102.4 to -23.4 at SS, -56.4 to -11.8 at FF
   * - as above, with sign-off's parasitics
     - 0.0 to +1.0 at SS, -1.8 to 0.0 at FF
     - 0.0 to +1.0 at SS, -1.8 to 0.0 at FF
     - -101.6 to -26.5 at SS, -57.3 to -9.0 at FF

So the differences have four causes:

- The session. The flow's final report loads SS and FF together, and the constraints then name one
  reference register for both corners; one corner a session, each corner gets its own. That moves the
  FF figures by up to 8 ps (input setup at FF from -18.7 to -10.7 ps at worst).
- The parasitics. The flow's extraction gives the top's nets 126.0 pF in all, sign-off's 116.5 pF at
  both SS and FF (8.2% more in the flow). The clock paths to the port registers and to the reference
  register are slowed by different amounts, which moves the input checks by up to 18 ps at SS and 12 ps
  at FF.
- The reference register. With the same parasitics, the constraints' ``at_mean_arrival`` picks
  ``u_cfg_fabric.return_data[1][23]`` in the flow's session and
  ``g_link[0].u_link_pair.g_direction[1].expected_seq[2][8]`` in sign-off's at SS (784.6 and 774.9 ps
  early), which gives the input hold up to 8.7 ps. At FF the two differ by about 1 ps. The flow reads
  its constraints before its parasitics, in its own stages as in this comparison, so the register is
  picked on arrivals without extracted wires. Read after the parasitics (the last two rows), it gives
  sign-off's input figures within 1.8 ps with sign-off's parasitics, and within -7.7 to +9.7 ps with
  the flow's own: most of the input difference was this pick.
- The timer's treatment of the reference pin on outputs, as traced on run 62: with sign-off's
  constraints and parasitics the inputs agree to 0.1 ps, while the outputs stay 26 to 103 ps stricter
  in the flow at SS and 9 to 56 ps at FF.

An extraction of the same layout with other settings (``make extract-variant``, ``flow/extract_variant.tcl``,
then ``make port-compare`` with its SPEF) shows that the total is not what moves the inputs: with
``RCX_OPTIONS=-context_depth 1`` the top's nets come to 116.6 pF, within 0.2% of sign-off's, yet the
flow's constraints then give input hold up to 27.4 ps more slack than sign-off at SS and 13.5 ps at FF,
no closer than before. The clock nets differ most: the leaf net ``clknet_leaf_16_column_west_out``
(double spacing) has 0.864 fF in the flow's extraction, 0.724 fF with a context depth of 1 and 0.601 fF
in sign-off's, with resistance within 3% in all three. How sign-off's extraction is set up was not read,
since the project does not read sign-off's scripts. OpenROAD's own extraction (OpenRCX) of the same
layout from its DEF, with the kit's rules and no other setting, gives every net exactly sign-off's
capacitance (116.468 pF in all) but about 40% less resistance (12.7 against 21.3 MOhm summed over the
nets, ``make extract-open``), so sign-off's resistance comes from a setting that was not found here.

The flow's figures therefore do not agree with sign-off's within a few ps, and the difference on input
hold runs against the flow. What follows for the next layout: the flow's stages read their
parasitics before their constraints, so that the reference register is picked as sign-off picks it;
the final report times one corner a session; the input ports' hold repair keeps a margin of the
remaining 10 ps until the extraction agrees; and the final report is read beside ``make
port-compare``. None of these is in run 70's layout, since each changes the flow's repair and so the
layout, which sign-off would have to judge again.

Leaf spread on run 70: the clock gates' clock pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R13's trim of each leaf's spread is not built (``signoff/pending``, ``top_leaf_spread``). Its cause was
read on run 70's final layout and extracted parasitics at SS with ``make measure-gates``
(``flow/measure_gates.tcl``, a report with no target), which lists each clock gate of ``core_clk``, its
clock pin's late arrival and the sinks below it through clock buffers (late arrivals, where
``measure-top`` gives the midpoint of early and late). Almost every top flop stands
behind a clock gate: 1,056 gates with 8,435 sinks below them (flops, and a few gates nested below
others). 1,011 gates have one buffer below them and 15 none; their sinks arrive 68.4 ps after the
gate's clock pin on average, with at most a few tenths of a ps between the sinks of one gate. The sink
means behind the gates run from 806.6 to 939.9 ps, and follow the gates' own clock pins, which arrive
from 572.9 to 901.8 ps (correlation 0.61; the earliest pins belong to the deep trees below the readout
and configuration gates, whose sinks the tree builder balanced). The 31 gates whose sinks arrive before
860 ps (524 sinks) have their clock pins at 772.2 ps on average, against 820.7 ps for the other
one-buffer gates, with the same 67.5 ps below them; 24 of them are the link pair gates of link 3. So
the leaf spread comes from where each gate stands on the leaf trees above it, not from the trees below
the gates: the group balance of the route stage moves each group's mean, and nothing moves a single
gate.

The trim that follows from this runs after the tree and before hold repair: each gate whose sinks arrive
more than 10 ps before its group's mean gets buffer stages on its output net (``insert_buffer`` on the
gate's clock net, about 15 to 20 ps a stage at SS), in the spine fence beside the gate, and the table is
read again after each stage.

Trials of the trim at the tree stage
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``flow/top_leaf_trim.tcl`` is the trim, sourced by ``flow/top_cts.tcl`` only where ``LEAF_TRIM`` is
set (``make cts-top LEAF_TRIM=1``); without it the tree stage writes the same ``4_cts.def`` byte for
byte as the signed-off layout's (checked on 2026-12-23). Each trial below ran the tree stage alone on
run 68's placement, on 8 threads, and is judged on the stage's own tables (late arrivals at SS on the
placement's wire estimate, after the group balance) and its hold repair. The stage without the trim
gives the baseline.

.. list-table::
   :header-rows: 1

   * - Stage run
     - Spread of groups west, 0, 1, 2, 3 at SS (ps)
     - Hold WNS / TNS at FF before hold repair
     - Hold buffers after it
     - Setup at SS after it
   * - baseline (no trim)
     - 17.5, 16.2, 53.8, 44.4, 103.7
     - -63.2 / -9,995.8 ps
     - 2,594
     - +41.8 ps
   * - trial 1: after the balance, every gate early by over 10 ps of the moving group mean
     - 106.0, 49.0, 53.2, 51.5, 89.6
     - -85.6 / -16,047.8 ps
     - 2,848
     - +34.4 ps
   * - trial 4: before the balance, gates with at most 9 sinks, against each group's mean after the
       tree, 2 rounds
     - 17.5, 16.2, 34.1, 30.7, 82.0
     - -55.9 / -2,504.0 ps
     - 2,289
     - +43.1 ps
   * - trial 5: as trial 4, up to 5 rounds (the fourth found nothing left)
     - 17.5, 16.2, 34.1, 30.7, 82.4
     - -56.1 / -2,311.4 ps
     - 2,273
     - +44.4 ps
   * - trial 6: ``LEAF_TRIM=leaf``, every leaf net (a clock net whose loads are all sinks) early by
       over 10 ps, buffered beside its driver, the cell sized to its sinks
     - 17.5, 16.2, 40.4, 41.4, 33.5
     - -55.4 / -2,017.0 ps
     - 2,276
     - +34.8 ps
   * - trial 7: as trial 6, early by over 18 ps (about one stage)
     - 17.5, 16.2, 39.1, 39.6, 40.4
     - -56.1 / -2,055.1 ps
     - 2,299
     - +44.2 ps

Trial 1 ran away: a buffer ahead of a gate that feeds a deep tree moved hundreds of flops by about 30 ps
at once, which raised the group's mean, so that the next round found more gates early; three rounds
buffered 529 gate outputs and the top's mean ended 41.5 ps after the partitions' flops. Trial 2 (a
fixed target) and trial 3 (before the balance, gates limited by the loads on their own output net) made
the same first round, since a gate that drives a few large clock buffers has few loads on its net;
trial 3's group spreads were 83.1, 46.7, 65.8, 60.9 and 82.0 ps. Trial 4 counts each gate's sinks
instead. Trials 4 and 5 shrink groups 1 and 2 by about 15 to 20 ps and cut the FF hold TNS before
repair by three quarters and the hold buffers of the stage by 12%, with setup no worse after hold
repair. They leave group 3's earliest sinks (789.0 ps against a mean of 859.4 ps) and so its spread of
82 ps: those stand behind gates with more than 9 sinks, whose trees a buffer at the gate would move
whole. Trials 6 and 7 trim one level down, at the leaf nets, so that a large gate's tree is trimmed
branch by branch. Trial 6 brings group 3 from 103.7 to 33.5 ps, but a stage of about 20 ps on a net
only 10 to 20 ps early overshoots, which widens groups 1 and 2 and costs 7 ps of setup. Trial 7 trims
only nets early by more than about one stage: every top register then stands within -22.7 to +21.3 ps
of the top's mean at SS (-77.2 to +26.5 ps without the trim) and -26.1 to +19.2 ps at FF, group 3
spreads over 40.4 ps at SS and 42.0 ps at FF (103.7 and 73.8 without), the FF hold TNS before repair
falls from -9,995.8 to -2,055.1 ps, the stage's hold buffers from 2,594 to 2,299, and setup after hold
repair is +44.2 ps against +41.8 ps. None of the trials reaches R13's 20 ps in groups 1 to 3 (39 to 40
ps in trial 7); a stage finer than a BUFx4 with its wire, or a second pass that takes back an
overshooting stage, would be the next step.

More trials followed on 2026-12-23, on the files of b7d13fd with the trial modes of
``flow/top_leaf_trim.tcl`` that the next commits added (sizing, take-back and the late-end target),
each in a clone of its own on 8 threads:

- Trial 8 is trial 7 carried through the whole flow (``make final-top LEAF_TRIM=leaf
  LEAF_TRIM_MARGIN=18``, 5 min 22 s), to see whether the trim holds on the routed layout. The flow's
  final timing gives setup +53.9 ps and hold +37.0 ps at SS, hold +14.7 ps at FF (+49.7, +41.1 and
  +15.0 ps on run 68's layout, which run 70 rebuilt), with 46,822 cells, 695 hold buffers fewer
  (12,263 against 12,958). On the extracted layout, ``make measure-top`` finds the top's flops within
  79.3 ps at SS, 56.5 ps at TT and 48.8 ps at FF (104.4, 83.1 and 71.0 ps on run 70), port registers
  within 20.0 ps at SS and partition clock pins within 8.9 ps. The flow's final table of late arrivals
  gives the groups west, 0, 1, 2 and 3 spreads of 23.1, 32.4, 65.4, 48.5 and 35.8 ps at SS (21.5, 28.1,
  77.1, 60.3 and 91.3 ps on run 70): the routes widen again what the tree stage had trimmed, group 1
  most. ``make flat-timing`` passes in both modes at SS, TT and FF (func at SS: setup +48.4 ps, hold
  +36.0 ps; the top's mean +12.4 ps from the partitions' flops at SS, within the 15 ps bound but closer
  to it than run 70's +7.0 ps). Sign-off did not judge this layout.
- Trial 10 is trial 8 with the port reference read on the extracted arrivals in the ECO and final
  stages (``make final-top LEAF_TRIM=leaf LEAF_TRIM_MARGIN=18 SDC_AFTER_PARASITICS=1``; the committed
  scripts give the same ``6_final.def`` byte for byte, and without either setting they give run 70's).
  The flow's final timing: setup +53.0 ps and hold +37.0 ps at SS, hold +14.6 ps at FF, 46,845 cells
  (12,286 hold buffers). ``make measure-top``: the top's flops within 79.8, 56.9 and 48.7 ps at SS, TT
  and FF, port registers within 20.0 ps at SS, partition clock pins within 8.9 ps. ``make flat-timing``
  passes in both modes (func setup +48.2, +221.9 and +308.0 ps and hold +36.0, +21.6 and +11.3 ps at
  SS, TT and FF; the top's mean +12.3 ps from the partitions' flops at SS).
  ``signoff run signoff/lrc_top.toml --only timing`` (own ``--out``, 4 jobs, beside the whole run 74)
  passed its 8 checks on this layout, ``SIGNOFF PARTIAL`` since the rest was left out, with setup
  +58.5, +222.2 and +309.5 ps and hold +38.0, +21.7 and +12.7 ps at SS, TT and FF (run 70: +76.1,
  +243.7, +333.7 and +39.7, +19.1, +12.2 ps), clock skew 80.3 ps by sign-off's measure (101.9 ps on run
  70) and port-register skew 17.4 ps (18.5 ps). The setup margin at SS falls by 17.6 ps: the worst path
  is now the readout's ``return_valid[3]`` to ``return_data[2][19]`` (+58.5 ps, +79.2 ps on run 70),
  and ``axis_tready`` to ``axis_tlast`` follows at +61.7 ps
  (+76.1 ps). With the reference read on the extracted arrivals, the flow's final report comes within
  -5.8 to +8.4 ps of sign-off's on every input group at SS and -2.2 to +3.5 ps at FF
  (``scripts/port_slack.py`` on the two), against up to +25.1 ps on run 70; the outputs stay 12 to 95 ps stricter
  in the flow. The trial trades 17.6 ps of setup at SS for a narrower clock and closer port figures, and
  still misses R13; it is not adopted.
- Trial 13 reads the port reference on the extracted arrivals alone, without the leaf trim
  (``make gds-top SDC_AFTER_PARASITICS=1``, from run 70's tree stage). The flow's final timing: setup
  +36.1 ps and hold +40.4 ps at SS, hold +14.6 ps at FF, 47,571 cells (13,120 hold buffers, 162 more
  than run 70). ``signoff run signoff/lrc_top.toml --only timing`` (own ``--out``, 4 jobs) passed its 8
  checks with setup +48.8, +223.0 and +317.1 ps and hold +39.2, +21.6 and +13.0 ps at SS, TT and FF,
  clock skew 100.7 ps and port-register skew 17.6 ps. The flow's final report comes within -5.8 to
  +3.4 ps of sign-off's on input setup and +1.2 to +11.5 ps on input hold at SS (-4.7 to +6.8 ps at
  FF); the outputs stay 18 to 100 ps stricter. The price is on ``axis_tready``: the ECO stage now reads
  its hold at FF near sign-off's figure, below its 15 ps margin, and its hold buffers take the port's
  setup at SS from +76.1 to +48.8 ps, while its hold at FF rises from +12.2 to +34.4 ps in sign-off.
  The setting is therefore not adopted as it stands: the flow would first need a hold margin for that
  port that spends less of its setup.
- Trial 9 adds sizing after trial 7's buffers (``LEAF_TRIM=leaf+size LEAF_TRIM_MARGIN=18
  LEAF_SIZE_MARGIN=6``): each leaf driver more than 6 ps early or late against its group's mean is
  made one size smaller or larger, never smaller than its sinks' count allows, for four rounds (338,
  199, 78 and 64 cells). At the tree stage the groups spread 29.8, 31.0, 45.8, 48.3 and 41.7 ps after
  the balance, wider than trial 7's in every group, with setup after hold repair +37.7 ps; as in the
  earlier sizing trial, a driver made smaller or larger changes the load on the net above it and moves
  its siblings. The trial was stopped after the tree stage.

- Trial 11 trims leaf nets early by over 10 ps, as trial 6 did, and then takes back each trim buffer
  whose sinks ended later after the group's mean than they had stood before it
  (``LEAF_TRIM_TAKEBACK=1``, 33 of 116 taken back). Groups 1 to 3 spread 39.6, 39.1 and 38.6 ps after
  the balance, no better than trial 7.
- Trial 12 aims at 10 ps before each group's late end (its 99th percentile) instead of its mean
  (``LEAF_TRIM_TARGET=10``), with the take-back. 222 trim buffers went in over three rounds and 117 came
  out again; groups 1 to 3 spread 38.8, 44.4 and 32.5 ps. Its first round shows why: a trim stage
  moved its leaf by 25 to 35 ps at SS, so that group 1's latest sinks went from 826.5 to 838.4 ps and
  group 2's from 779.4 to 800.7 ps. With one stage worth more than the whole band of 20 ps, inserted
  buffers cannot bring a group within R13's bound, and sizing (trial 9) moves the neighbours. A finer
  step, such as added load on an early leaf net, was not tried.

The trim stays out of the signed-off layout: even trial 7 leaves R13 unmet, and a layout with it needs
the rest of the flow and a new whole ``make signoff`` of about four hours, which did not fit in the
time after the release runs. Trial 7 is the one to carry on with (``make cts-top LEAF_TRIM=leaf
LEAF_TRIM_MARGIN=18``).

Attempts that did not hold
--------------------------

- Runs 32 to 36 were trials of the route stage. Run 32 routed with a balance on the global routes that
  delayed the partitions by the earliest group. Its last repair on the extracted wires had no balance
  and ended at -246.2 ps, with the fourth column 55 ps early.
- Run 33 left out the balance on the global routes and stopped there at -252.6 ps.
- Run 34 delayed the partitions by the top's mean on the global routes, and stopped at -198.0 ps.
- Run 35 set every repeater between its pins before legalizing. That helped after the tree (+62.2 ps),
  but on the global routes it moved 9,800 repeaters that repair had placed, and the stage stopped at
  -306.5 ps.
- Run 36 combined the mean policy with run 35's placement and stopped at -507.3 ps: repair against
  slews with a 20% margin added 13,000 buffers and took the PCS inputs to -496.8 ps.

Run 37 is run 32's recipe with the balance on the extracted wires and a setup repair in the last round.

Port buffers
------------

Every signal port meets a buffer first, and the finish stage stops on one that does not. The check was
seen to refuse run 27's layout, where 167 ports met logic first (``scan_top_in[6]`` among them).
