Top clock trunk, routing and GDS
================================

The top now goes from its trial-placement fences through a hand-laid clock trunk, routing, fill and
extraction to a merged GDS with the partition's own layout in all eight places. The router leaves no
violation, hold is met at SS and FF, and setup at SS misses, so the top is routed but not closed.

Routing
-------

The first global route overflowed by some 300,000 tracks in the spine; ``partition_band.rst`` gives the
cause and the partition's M6 band that opened 600 horizontal tracks per row over the partitions. The
remaining overflow sat at the mouth of the spine beside the west block, where 1,900 nets crossed a cut
2 um east of it. Most were the readout packer's logic and clock gates, which the trial placement had
left in the first spine cluster while the packer's registers stood in the west block. The floorplan
now pulls into the west block each first-column cell that connects to it more than to any column (an
input counts only its driver, so that clock gates sharing one enable do not vote for each other), and
the west block is 30.24 um wide and as tall as the spine and the two bands (99.36 um).

A first complete route (run 25) left 5,120 V6 spacing faults, all in the south row's bands: the die
grid had drawn M6 straps over the band, which the mirrored partition's own straps clipped to 48 nm
slivers, each with a via array 8 nm from its neighbour. ``flow/top_pdn.tcl`` now blocks M6 over the
partitions while the grid is drawn; the vias onto the partition straps are then the same 320 arrays in
each row's bands.

Clock trunk
-----------

The trunk is an H-tree of BUFx16f from the west port along the spine to one tap per column, at the x of
the partition clock pins, with a feed buffer for each pin and a register root for each column. Three
faults were found by reading the trunk's placement and the clock paths:

- The tree builder moved every trunk buffer out of the spine fences into the channels, so the partition
  clock pins were 640 to 1,050 ps late instead of a balanced 640. Each trunk buffer now joins the fence
  it stands in.
- The trunk grouped its sinks with the first column where they lay within 5.4 um of it, which after the
  west block grew put the packer's clock gates on the first column's tree.
- The west block's root is fed from the trunk's root through a chain of 26 delay cells. Balanced at
  SS, its registers come out about 100 ps early at FF, and hold repair put up to 760 ps of buffers on
  paths from them to the readout ports (``axis_tdata[91]``: -280.5 ps at SS in run 27). Runs 28 and 29
  fed the root from the first column's tap by a run back along the spine instead. The tree then came
  out balanced at both corners (hold met after the tree, setup -173 ps), but the reroute after repair
  overflowed in the first channel, and with a seventh of each layer kept back the repairs at global
  route ended at -536.5 ps. The flow keeps run 27's delay chain, and this stays open.

The scan chains now take a stretch of the west block each and then a band of the spine, out to the east
and back; horizontal bands over the whole top had left two hops of 720 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global-route overflow
     - SS setup WNS (ps)
     - FF hold WNS (ps)
     - Router violations
   * - 24
     - first global route, partition blocking M1 to M6
     - 295,000 tracks
     - not reached
     - not reached
     - not reached
   * - 25
     - M6 band, west block pulled and widened, trunk kept in the fences
     - 199 tracks
     - -377.3 after the detailed route
     - -35.3
     - 5,120 (V6, supply)
   * - 26
     - die grid kept off the bands; clock gates go with their registers
     - not kept
     - -340.4
     - +7.9
     - 0
   * - 27
     - chains ordered by stretch and band
     - 262 tracks
     - -280.5
     - +4.1
     - 0

   * - 28
     - west root from the first column's tap
     - overflow after repair (GRT-0232)
     - not reached
     - not reached
     - not reached
   * - 29
     - as 28, a seventh of each layer kept back
     - 121 tracks
     - -536.5 at global route, stopped there
     - +3.0
     - not reached

Figures are the flow's own timing on the extracted wires, with the partition's SS and FF views. Run 27
is the top's layout of record; its sign-off run is in ``top_signoff.rst``.
