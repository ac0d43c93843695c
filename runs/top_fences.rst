Top fences from a trial placement
=================================

The first top placements put the top logic into its fences by rules on the netlist, and missed the
clock by up to 1.9 ns. The fences are now filled from a trial placement without fences, and the placed
top misses by 53 ps, inside the 62 ps allowed to a placement at this stage. The top is timed with the views of the placed
partition, so its timing is an estimate.

Cause
-----

Three faults stacked up.

- The scan swap rebuilt every flop as a new instance after the fences were made, so the flops left
  their groups and the placer spread them over the die. The swap now puts each scan flop into the group
  of the flop that it replaces.
- With exclusive fences, repair buffers could not stand beside the logic that they drive and were
  legalized into the channels. The fences now bind their members only.
- Rules on the netlist (cells on a partition's nets join its spine cluster, named units join the west
  block, the rest by distance in cells) split the readout and configuration chains between the west
  block and the spine. Paths such as ``u_cfg_fabric.arm_applied`` to ``u_capture_readout.issue_row``
  then crossed the die twice.

Fix
---

``flow/top_floorplan.tcl`` runs a wirelength-driven global placement with no fences, gives each cell to
the fence beside which it landed (west of the first column, or the spine cluster of the nearest column),
drops the places, and then makes the fences. The logic between a west-edge data port and its first
registers joins the west block whatever the trial says. A cluster above 58% hands its westmost cells to
the next fence west. The west block is 19.9 um wide (the plan's 20 um) and as tall as its share needs,
centred on the spine, with the west-edge ports over the middle 30% of the edge.

The trial placement leaves little in the west block: the readout FIFO and the configuration fabric
settle beside the first two columns, where the 192-bit capture rows and the configuration chain meet
them. The west block holds the port logic of the readout, the triggers and the register port.

.. list-table::
   :header-rows: 1

   * - Run
     - Fences
     - West block (um)
     - Placed WNS (ps)
     - TNS (ps)
   * - 1
     - netlist rules, exclusive, flops outside their groups, setup repair at placement
     - 8.2 x 302
     - -1051
     - -45,351
   * - 2
     - as 1, flops kept in their groups
     - 8.2 x 302
     - -1919
     - -244,090
   * - 3
     - as 2, inclusive fences, compact west block
     - 19.9 x 125
     - -1391
     - -187,589
   * - 4
     - trial placement, no bound on the clusters
     - 19.9 x 2
     - +58
     - 0
   * - 5
     - trial placement, clusters held to 58%
     - 19.9 x 15
     - -53
     - -79
   * - 6
     - as 5, full RTL
     - 19.9 x 4
     - -269
     - -25,203
   * - 7
     - as 6, west-edge port logic in the west block, ports over 30% of the edge
     - 19.9 x 11
     - -53
     - -206

Runs 1 to 5 had a stand-in retry tracker in the partition; runs 6 and 7 the full RTL. Run 4 met the
clock with spine clusters 0 and 1 at 59% and 64%, over the 58% target. In run 6 the readout's
``axis_tready`` enable logic stood in the first spine cluster, and ``axis_tready`` to
``u_capture_readout.axis_tdata`` missed by 269 ps. Before run 1 the top's chains were vertical strips,
and ``scan_top_out[6]`` ended 1.1 ns late at the west edge. The top's chains now run in horizontal bands
out from the west edge and back.

Remaining paths
---------------

::

    u_trigger_combiner.trig_out[3]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)    1188.44 1241.23  -52.79 (VIOLATED)
    u_trigger_combiner.trig_out[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)    1190.71 1235.69  -44.98 (VIOLATED)
    g_link[3].u_link_pair.late_count[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1185.05 1215.77  -30.72 (VIOLATED)

The trigger-output path starts at ``u_trigger_combiner.trigger``, passes four AO gates of the output
select, both in the second spine cluster (x = 375 um), and then about 20 buffers of wire to the
``trig_out`` register beside its west-edge pin (x = 12 um). The retry-window path starts at
``g_link[3].u_link_pair.window[1]`` and passes 16 gates of the window compare in the last spine cluster
(x = 718 to 850 um), then 12 buffers to ``late_count``, which the trial placement drew to the second
cluster (x = 471 um), next to the configuration fabric's counters that read it. Both are RTL paths with
a long wire in series with their logic. A register between the output select and ``trig_out``, and one
between the window compare and the counter, would remove them.

After repair at placement the top holds 2,184 LVT cells of 38,297 (5.7%), which the leakage recovery
of a later step should take back where slack allows. Hold, the clock tree and routing were not run, and
the top's views of the partition come from its placement, not its routing.
