Top repeater lanes beside the partitions' pins
==============================================

Runs 39 to 51 take the top from the layout of run 37 (setup -84.1 ps at SS, hold -0.7 ps at FF) to run
48, which meets setup and hold at SS and FF in the flow and in flat timing, with 41,670 cells against
49,634. Every run starts from the same floorplan inputs and the partition of run 22; the figures are the
flow's own (``final:`` lines of ``build/lrc_top/logs/6_final.log``, functional constraints, one SPEF a
corner) unless a row says otherwise.

Cause
-----

Run 39 is run 37's files laid again on a new machine; every figure came out the same. Its worst path
(-84.1 ps at SS) runs from ``u_dir_b3/evt_progress_time[11]`` to ``g_link[3].u_link_pair.b_progress[11]``.
The pin and the register stand 44 um apart in the spine, and at placement the net joined them
directly. The setup repair on the global routes put a buffer (``rebuffer20913``) on the pin, and that
buffer came to rest at (883.5, 5.7), under the partition's far edge, 150 um away. The later repairs then
built a chain of 14 buffers that crosses the partition twice; the partition's pin drove 19.9 fF with a
324 ps edge and the chain took 980 ps. All 18 bits of ``evt_progress_time`` of ``u_dir_b3`` went the same
way, and so did 4 to 34 outputs of every other partition.

The repairs legalize each cell that they add at once, and they keep a cell of no group out of every
fence, the inclusive ones too; ``fence_new_cells`` then saw no new cell in a fence or over a partition.
The spine fences ran from one partition row to the other, so the nearest free rows for a buffer on a
spine-edge pin were the port strip on the partition's far side.

Fix
---

- ``flow/top_floorplan.tcl``: each spine fence leaves a repeater lane of four rows (1.08 um) free along
  both partition edges, and a cluster is held to 58% of the rows between the lanes.
- ``flow/top_fences.tcl``: a buffer that stands in a spine fence, or over a partition next to one, stays
  out of the fence and is legalized into the lane; logic still joins its fence.
- ``flow/top_route.tcl``: the constraints are read again after each balance of the register trees, so
  that the port budgets count from the register nearest the mean arrival on the balanced tree, as in
  sign-off; before that the last repair worked against the reference chosen before the balance, and the
  final timing was up to 27 ps worse than the route stage's last figure (runs 43 and 47).
- ``flow/top_cts.tcl`` and ``flow/top_route.tcl``: the port buffers are legalized before the repairs,
  and the layout once more before the global route.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Cells
     - Result
   * - 39
     - run 37's files again
     - -84.1
     - +20.9 / -0.7
     - 49,634
     - same as run 37
   * - 40
     - fences taken off for every repair
     - -148.4 at global route
     -
     -
     - repairs moved logic out of the fences; placement fell from +91.2 to -247.7; stopped
   * - 41
     - fences off for the tree's and the route's repairs, no cell moves
     - -304.3 at global route
     -
     -
     - 11,019 repair cells landed in the fences and were legalized up to 206 um away; stopped
   * - 42
     - lanes from the floorplan, clusters sized on the whole spine
     - -102.0 at global route
     -
     -
     - spine cluster 1 at 59% of its fence; stopped
   * - 43
     - lanes opened at the route stage
     - -46.5
     - +0.6 / -15.4
     - 46,363
     - scan outputs late; route stage had -19.6
   * - 44
     - lanes opened at the clock tree stage
     - -1.0
     - +29.0 / +1.9
     - 47,347
     - spine cluster 1 at 79.6% of its fence (68% allowed)
   * - 45
     - run 43 and the constraints read again after each balance
     - +20.9
     - +16.8 / -2.0
     - 45,205
     - spine cluster 1 at 78.9%
   * - 46
     - run 44 and the constraints read again
     - -3.6
     - +31.3 / +8.0
     - 50,499
     - 15,055 hold buffers
   * - 47
     - lanes from the floorplan, clusters at 58% of the rows between the lanes, constraints read again
     - -44.5
     - -1.0 / -13.3
     - 45,927
     - spine cluster 1 at 80.7%; the register groups spread 120 and 143 ps at SS
   * - 48
     - run 47, buffers in a spine fence left to the lanes
     - +58.9
     - +16.8 / +7.8
     - 41,670
     - spine cluster 1 at 72.7% (68% allowed); everything else met
   * - 49
     - run 48, repair buffers taken out of the spine fences after every repair
     - -918.4 at global route
     -
     -
     - 4,837 buffers pushed out of the fences, up to 199 um; stopped
   * - 50
     - run 48, clusters held to 53% at the floorplan
     - -11.7
     - -0.6 / -16.0
     - 41,576
     - spine cluster 1 at 68.3%
   * - 51
     - run 48 without the legalization before the repairs
     - -27.8
     - +0.5 / -24.2
     - 44,184
     - see below

Run 48 was made again from the committed files (the scripts of run 51 with the two legalization steps
back) and came out the same to the last figure. It is the layout in ``build/lrc_top`` from here on.

Run 48
------

- Flow, functional mode: setup +58.9 ps at SS and +308.0 ps at FF, hold +16.8 ps at SS and +7.8 ps at FF,
  no slew, capacitance or fanout violation in the flow's report; 41,670 cells (logic 21,396, clock 2,204,
  hold 7,781, repeaters 8,493, port buffers 1,796), 6,716.9 um² of cells; 0 markers from the router's
  checker; global route overflow 211 tracks, 0 edges short at the end of the first global route.
- ``make measure-top``: partition clock pins within 24.9, 15.6 and 11.6 ps of each other at SS, TT and
  FF (target 25); port registers within -18.6 to +7.1, -10.2 to +8.5 and -5.2 to +7.0 ps of the top's
  mean (target 30); no member outside its fence and no logic outside the fences; spine cluster 1 at 72.7%
  of its fence against the 68% that the utilization check allows (the other fences 43.9 to 53.2%).
- ``make flat-timing`` (both levels flat, each mode and corner alone): functional setup +58.9 ps at SS,
  hold +16.2 ps; the top's flops 5.1 ps from the partitions' mean at FF.

The clock tree stage of run 48
------------------------------

Arrivals (late, ps) on the placement's estimate after the tree and after the balance, from
``build/lrc_top/logs/4_cts.log``; each group's offset is its mean less the partitions' mean flop
arrival:

.. list-table::
   :header-rows: 1

   * - Corner
     - Partition pins (spread)
     - West block (spread)
     - Columns 0 to 3 (spread)
     - Top's mean
   * - SS, after the tree
     - 449.1 to 453.9 (4.8)
     - -37.5 (15.3)
     - -78.4, -93.6, -62.4, -22.0 (41.0, 170.6, 61.4, 142.1)
     - -60.8
   * - SS, balanced
     - 449.1 to 458.5 (9.4)
     - +10.3 (15.3)
     - +0.4, +8.2, +4.6, +1.0 (same)
     - +5.8
   * - FF, after the tree
     - 268.3 to 271.6 (3.3)
     - -18.3 (8.1)
     - -55.0, -62.5, -46.5, -15.1 (22.2, 84.7, 45.3, 91.2)
     - -40.2
   * - FF, balanced
     - 268.3 to 273.7 (5.4)
     - +8.1 (8.1)
     - -6.8, -2.4, -6.9, -2.2 (same)
     - -1.1

The hold repair that follows, with the 30 ps setup margin, added 2,940 hold buffers (22 to 2,962): worst
hold went from -154.6 to +12.9 ps at SS and from -87.4 to +8.0 ps at FF, and worst setup from +50.4 to
+47.0 ps at SS. The columns' own spreads (up to 170.6 ps in column 1) are those of the gated leaves
under each column, which the balance does not trim; the extracted figures after routing are those of
``make measure-top`` above.

Weaknesses
----------

- The result moves far on small changes: run 51 differs from run 48 only by two legalization calls, and
  its setup is 87 ps worse. Each run is repeatable at a fixed thread count, but a figure of one layout
  says little about the next change's.
- Spine cluster 1 grows from 58% of its fence at the floorplan to 72.7%: the repairs add their hold and
  setup buffers to the group of the cell that they drive (1,153 hold buffers, 672 slew buffers and 521
  rebuffers, 308 um² in all). Runs 49 and 50 tried to keep them out or to leave room for them; run 49
  broke timing and run 50 ended at 68.3% with hold missed by 16 ps. The miss stands in
  ``signoff/pending``.
- The lanes hold about 235 um² a side at each column; in column 1 they are nearly full, and what does not
  fit goes to the channels.

Runs 58 to 62: room for the repairs in the spine clusters and the west block
----------------------------------------------------------------------------

Run 55 (``runs/top_signoff.rst``: the new supply grid and the ECO stage) left spine cluster 1 at 74.4% of
its fence, from 58% at the floorplan, and the west block 38.8% full at placement. In the final database
the cluster's group holds 1,544 hold buffers (128.8 um²), 657 slew buffers (54.0 um²), 521 rebuffers
(45.1 um²) and 565 clock tree buffers (102.3 um²) beside its logic: the repairs and the tree builder
put their cells in the group of the cells that they serve, and legalize them inside its fence. Runs 49
and 50 had tried to keep repair buffers out of the fences (setup -918 ps at global route) and to hold
the clusters to 53% (68.3%, hold -16 ps, without the ECO stage). Each run below changes only the
floorplan's fill targets of run 55 and goes through every stage with the ECO stage; the figures are the
flow's final timing, ``make measure-top`` and ``make check-floorplan-top``.

.. list-table::
   :header-rows: 1

   * - Run
     - Clusters at the floorplan
     - West fence
     - Setup at SS
     - Hold at SS, FF
     - Cells
     - End fill: west, spine 0 to 3
     - Partition clock pins at SS
   * - 55
     - 58%
     - 30.24 um wide, below 45% at placement (38.8% on run 48)
     - +18.5
     - +29.5, +9.4 (after the ECO)
     - 45,559
     - 45.9, 47.4, **74.4**, 55.4, 47.5
     - 18.7
   * - 58
     - 50%
     - as run 55
     - +59.0
     - +37.8, +9.8
     - 45,489
     - 46.7, 60.0, **68.9**, 55.2, 42.9
     - 13.2
   * - 59
     - 46%
     - as run 55
     - **-3.5**
     - +28.5, +8.0
     - 43,570
     - 46.0, 61.9, 62.7, 54.2, 44.1
     - 18.7
   * - 60
     - 48%
     - as run 55
     - +0.8
     - +29.0, +8.1 (after the ECO)
     - 44,124
     - 47.1, 58.3, 61.0, 54.4, 42.0
     - 20.4
   * - 61
     - 48%
     - 22.25 um, sized for 52%; 52.7% at placement
     - +20.9
     - +18.9, +9.7
     - 45,928
     - 62.1, 63.0, 67.4, 53.8, 45.4
     - **28.1**
   * - 62
     - 48%
     - 25.06 um, sized for 46%; 46.9% at placement
     - +49.0
     - +36.5, +5.1
     - 46,110
     - 56.6, 60.5, 66.7, 56.2, 43.1
     - **28.1**

The fullest cluster grows by 13 to 19 points in every run, so a cluster held to 48% ends below 68% with
room left. The west block's fence keeps the west edge and the height that its wires need, and is as wide
as its share needs at 46%; the rest of the planned 30.24 um stays free. Run 62's settings went into
``flow/top_floorplan.tcl``: every fence then meets its bounds at placement and at the end.

In runs 61 and 62 the partition clock pins of column 2 come out 25 ps later than the others at SS (28.1
ps spread against 25; 22.4 ps at TT, 20.9 ps at FF). The route stage's balance on the extracted layout
gave ``partition_a2`` and ``partition_b2`` one stage each for a need of +28.8 ps, measured on the
placement's estimate of a 40 um stage; on the routes that stage gave about 55 ps. The miss stands in
``signoff/pending``.

Run 77: nets over the partitions
--------------------------------

The design plan derived fixed repeater sites every 114.48 um and a split of every net that crosses a
partition at them (``doc/plan.rst``, Repeater pitch). Neither is built. Run 77 asks whether the layout
needs them: ``make measure-wires`` now reads each signal net's routed shapes over each block and fails
on a net whose wire over one block reaches two opposite edges of it. It ran on run 70's layout (which
run 74 rebuilt byte for byte) with the check of 076f285; ``build/measure/lrc_top/wires.txt``
and the check's log give these figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top (limit 175 um)
     - Partition (figures only)
   * - blocks
     - 8 partitions
     - 8 memories
   * - nets that cross a block from edge to edge
     - **0**
     - 684
   * - pairs of a net and a block with wire over the block
     - 8,135
     - 2,094
   * - most wire of one net over one block
     - 110.5 um (``net627`` over ``u_dir_a1``: 105.2 um east to west, 2.4 um north to south)
     - 44.2 um (over ``u_tracker.u_shadow_low.u_macro``)
   * - deepest reach into a block, north to south
     - 25.7 um
     - 41.4 um
   * - longest routed signal net
     - 145.8 um (``net1347``)
     - 214.9 um

The top's nets over the partitions stay near the partitions' edges: none reaches more than 25.7 um into
a partition north to south, and none spans one east to west. No net crosses a partition, so the sites would split none, and every stretch over a
partition ends at a cell in the spine, a channel, a strip or the west block. The sites stay unbuilt;
the check stands in their place and fails, naming the net, if a later floorplan or route brings a
crossing. A copy of run 70's layout with ``net627`` given an M7 wire from the south edge of
``u_dir_a1`` to its north edge fails it (``make measure-wires-case``, with a length limit of 1000 um so
that the crossing alone fails). The partition's nets over its memories are given as figures: a memory
is not a boundary for repeaters in the partition's own flow, and sign-off finds no slew violation
there (run 69).
