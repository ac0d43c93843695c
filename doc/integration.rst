Integration notes
=================

``lrc_top`` is a hardened block of 943.92 x 322.92 um on ASAP7, built without SLVT cells, that decodes
and checks four 100G scale-up links in both directions. It holds eight hardened ``lrc_dir`` partitions
of 218.16 x 149.04 um in two rows of four about a central spine, with a west block for the register
port, readout, triggers and resets. The PCS ports are on its north and south edges and the other ports
on its west edge, except the core clock, which enters on the north edge ("Outline and pins"). It has one
supply pair, VDD and VSS, fed from a flip-chip bump array on M9. The ports and registers are specified
in doc/interface.rst, which is part of the hand-off.

Both levels are signed off by the sign-off command. The flow laid both out from the files of 337129f
(runs 90 and 91, ``runs/line_order.rst``), and one ``make signoff`` gave ``SIGNOFF PASS lrc_dir`` (run
90) and ``SIGNOFF PASS lrc_top`` (run 92). The hand-off is built from those layouts. On the top, sign-off
run 92 reads setup slacks of +36.8 ps at SS, +237.9 ps at TT and +327.7 ps at FF, hold slacks of +40.8,
+22.5 and +7.1 ps in both modes, 34.5 ps of skew among the port registers and a static IR drop of 0.751%
(5.25 mV) on the worse rail. LVS passes, and DRC judges no marker in the 627 of the die's 3,135 windows
that sign-off samples. Two of the project's own clock checks fail at SS on that top, the partition clock
pins 33.2 ps apart against 25 ps and the port registers up to 34.0 ps from the top's mean against 30 ps,
though sign-off's port skew passes. The flow's port timing does not agree with sign-off's (outputs up to
88.1 ps stricter in the flow at SS, input hold up to 23.2 ps more optimistic), and the top's own flops
spread from 768.6 to 877.0 ps at SS because the planned trim of the clock leaves is not built ("Open
items"). The fixed repeater sites of the design plan are not built either; no top net crosses a
partition, so they would split none ("Routing"). Figures below that name runs 80, 82 and 83 were
measured on the layouts before ``runs/line_order.rst`` and were not measured again.

Hand-off folder
---------------

``make handoff`` builds the folder from the closed layouts of both levels and checks it. Every view of
a level comes from one routed database. The folder of runs 90 and 91 holds 29 files of 857.1 MB and the
manifest.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``lrc_dir/lrc_dir.gds``
     - partition layout
   * - ``lrc_dir/lrc_dir.lef``
     - partition abstract, with the M6 band described in "Routing"
   * - ``lrc_dir/lrc_dir_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - partition timing models, each written in a session with only its own corner loaded
   * - ``lrc_dir/lrc_dir.v``
     - final partition netlist, after scan stitching and every repair
   * - ``lrc_dir/lrc_dir.synth.v``
     - synthesized partition netlist, before scan, the reference of the equivalence check
   * - ``lrc_dir/lrc_dir.spef``
     - partition parasitics
   * - ``lrc_dir/lrc_dir.func.sdc``, ``lrc_dir.shift.sdc``
     - partition constraints of the functional and scan-shift modes
   * - ``lrc_dir/lrc_dir.chains.json``, ``lrc_dir.chains.txt``
     - scan chains traced in the final netlist, flop by flop, and their summary
   * - ``lrc_top/lrc_top.gds``
     - top layout with the partition's layout in all eight places
   * - ``lrc_top/lrc_top.lef``, ``lrc_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - top abstract and timing models
   * - ``lrc_top/lrc_top.v``, ``lrc_top.synth.v``, ``lrc_top.spef``
     - final and synthesized top netlists and the top's parasitics, with ``lrc_dir`` as a block
   * - ``lrc_top/lrc_top.func.sdc``, ``lrc_top.shift.sdc``
     - top constraints of both modes
   * - ``lrc_top/lrc_top.chains.json``, ``lrc_top.chains.txt``
     - the top's scan chains, including the passage through each partition
   * - ``lrc_top/lrc_top.bumps.csv``
     - the points at which sign-off feeds VDD and VSS, several for each bump (net, layer, x and y in um
       from the top's origin), described in "Power and bumps"
   * - ``kit/kit_setup.sh``
     - the script that builds the SLVT-free kit from an installed ASAP7 platform
   * - ``kit/kit_removed.csv``
     - every library and view of the platform that the script leaves out, with the reason
   * - ``doc/integration.rst``, ``doc/interface.rst``
     - these notes, and the ports and registers
   * - ``MANIFEST``
     - size, SHA-256 checksum and path of every other file

The kit has one set of extraction rules for all corners, so each level has one SPEF, and it serves SS,
TT and FF alike. To verify a copy of the folder, run
``awk '!/^#/ {print $2 "  " $3}' MANIFEST | sha256sum -c`` inside it.

The memories (five ``fakeram_256x64`` and three ``fakeregfile_128x64`` in each partition) are the
platform's abstract macros. They have LEF and typical Liberty views only and stand in the GDS as empty
cells, so your own memory layouts must replace them before the chip's DRC and LVS.

Technology set-up
-----------------

Every view was built with, and must be read with, the kit that ``kit/kit_setup.sh`` writes. Run
``bash kit_setup.sh DIR`` with ``FLOW_HOME`` pointing at an OpenROAD flow installation that holds the
ASAP7 platform. The script copies the technology LEF, the extraction rules, the layer set-up for
KLayout, the RVT and LVT cell views (LEF, GDS and Liberty at SS, TT and FF) and the two memory macros.
It fails if an SLVT view reaches the kit. Of the platform's 174 library, view and model files, 39 are
kept and 135 are left out, 29 of them for being SLVT. ``kit/kit_removed.csv`` lists every one, and the
hand-off check builds that list again from the kit and fails where it differs.

No netlist, LEF, Liberty file or GDS of the hand-off holds an SLVT cell, and neither GDS has a shape on
the SLVT implant layer (97/0). The netlists use cells of the RVT and LVT libraries only.

Reading the views
-----------------

Read the kit's technology LEF, both cell LEFs and the two memory LEFs before ``lrc_dir.lef``, and the
kit's Liberty of the corner (RVT and LVT, five files each) with the two memory views before a level's
own model. The final netlists use RVT and LVT cells, the two memories and, in the top, ``lrc_dir``. To
time the block flat, link ``lrc_top.v`` with ``lrc_dir.v``, read ``lrc_top.spef`` for the top and
``lrc_dir.spef`` once for each of the eight instances (``read_spef -path u_dir_a0 lrc_dir.spef`` and so
on), and propagate the clocks.

For a gate-level simulation you need cell and memory models. The platform's Verilog models of the
cells are RVT only, and an LVT cell behaves exactly as the RVT cell of the same name. The platform's
models of ``fakeram_256x64`` and ``fakeregfile_128x64`` stand in its verilog folder, which
``kit/kit_removed.csv`` lists because the kit does not copy them.

Every SDC sources the sign-off command's SDC helper (/opt/signoff/sdc.tcl) for its ``at_mean_arrival``
procedure, described in "Port timing". The SDC calls it with ``core_clk`` or ``reg_clk``. Without the
helper, define it before you read the SDC so that it returns ``-clock`` and the clock it is given
(``proc at_mean_arrival {clock} {return [list -clock $clock]}``). Then add the reference arrival of the
port's clock at that corner ("Port timing") to every input delay and subtract it from every output
delay, so that the budgets keep their reference.

Corners
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Voltage
     - Temperature
     - Use
   * - SS
     - 0.63 V
     - 100 C
     - setup and hold sign-off
   * - TT
     - 0.70 V
     - 25 C
     - typical, and the only corner of the memories' views
   * - FF
     - 0.77 V
     - 0 C
     - hold sign-off

Outline and pins
----------------

The top's origin is its south-west corner. The partitions stand at a pitch of 228.96 um (218.16 um and
a 10.8 um channel), the north row in R0 and the south row mirrored about the x axis (MX), so that every
partition's PCS edge faces the die's outer edge and its spine edge faces the 11.88 um spine.

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin (um)
     - Orientation
     - Clock pin (um)
   * - ``u_dir_a0``, ``u_dir_a1``, ``u_dir_a2``, ``u_dir_a3``
     - x = 36.72, 265.68, 494.64, 723.60; y = 167.40
     - R0
     - x = 186.00, 414.96, 643.92, 872.88; y = 167.40
   * - ``u_dir_b0``, ``u_dir_b1``, ``u_dir_b2``, ``u_dir_b3``
     - the same x; y = 6.48
     - MX
     - the same x; y = 155.52

.. list-table:: Pin sides of the top
   :header-rows: 1

   * - Edge
     - Ports
   * - north
     - ``pcs_a0_`` to ``pcs_a3_``, ``scan_a0_`` to ``scan_a3_``, each above its partition's pins, and
       ``core_clk`` in the channel between the columns of links 1 and 2
   * - south
     - ``pcs_b0_`` to ``pcs_b3_``, ``scan_b0_`` to ``scan_b3_``, each below its partition's pins
   * - west
     - ``core_rst_n``, ``reg_``, ``axis_``, ``trig_in``, ``trig_out``, ``scan_top_in``,
       ``scan_top_out``, ``scan_en``

``core_clk`` stands on the north edge at x = 489.324 um on M5, in the channel between the columns of
links 1 and 2 (x from 483.84 to 494.64 um), at the middle of the four columns. ``core_rst_n`` stays on
the west edge beside the core reset synchronizer. All top pins are on M4 (west edge) or M5 (north and
south edges).

.. list-table:: Pin sides of the partition (R0)
   :header-rows: 1

   * - Edge
     - Ports
   * - outer long edge (north in R0), M5
     - ``pcs_valid``, ``pcs_start``, ``pcs_data``, ``scan_in``, ``scan_out``
   * - spine edge (south in R0), M5
     - ``core_clk`` at x = 149.28 um, ``core_rst_n``, ``scan_en``, ``cfg_``, ``cap_``, ``trig_event``,
       ``ack_in_``, ``ack_out_``, ``evt_``

How the top uses lrc_dir
------------------------

The top instantiates ``lrc_dir`` eight times with no parameter override, so ``CHIEN_POSITIONS`` and
``DECODE_LATENCY`` (72 cycles) are the same in all of them. Partition index n is 0 to 3 for
``u_dir_a0`` to ``u_dir_a3`` and 4 to 7 for ``u_dir_b0`` to ``u_dir_b3``, and link k is carried by
partitions k and k + 4.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Connected to
   * - ``core_clk``
     - a leaf of the top's clock tree, at the pin on the spine edge
   * - ``core_rst_n``
     - ``reset_sync``, through the same number of register stages for every partition
   * - ``pcs_valid``, ``pcs_start``, ``pcs_data``
     - the top's ``pcs_aK_`` or ``pcs_bK_`` pins, through one buffer in the edge strip
   * - ``cfg_arm``, ``cfg_``
     - the configuration chain stage of the partition's column
   * - ``cap_freeze``
     - ``trigger_combiner``, which freezes all partitions in the same cycle
   * - ``cap_rd_``, ``cap_stopped``, ``cap_rows``
     - the readout chain stage of the partition's column
   * - ``ack_out_``, ``ack_in_``
     - the link's ``link_pair``, one register to the opposite partition
   * - ``evt_replay_``, ``evt_progress_time``
     - the retry timers of the link's ``link_pair``
   * - ``trig_event``, ``evt_verdict_``
     - ``trigger_combiner``
   * - ``evt_armed``, ``evt_busy``
     - the top registers (``ARM_STATUS``) and the arm and readout control
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - the top's ``scan_aK_`` or ``scan_bK_`` pins directly, and its ``scan_en`` pin

The top registers every partition output next to the partition.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Requirement
   * - ``core_clk``
     - 800 MHz in functional operation, 100 MHz during scan shift
   * - ``reg_clk``
     - 100 MHz, with no phase or frequency relation to ``core_clk``

The trunk runs from the north entry down the channel to the spine and forms an H-tree along it, with
four equal paths to the column taps at the x of the partition clock pins and a tap buffer of its own
for the west block at the branch point between links 0 and 1. The flow balances the partition clock
pins on the routed wires and trims any feed that comes out late. The top's registers are balanced
against the partitions' own mean flop arrival, and a port register that stands more than 20 ps before
the top's mean at SS is given a buffer ahead of its clock pin. No delay cell stands in a clock path.

.. list-table:: Clock insertion, mean arrival from the clock pin (runs 80 and 82)
   :header-rows: 1

   * - Point
     - SS
     - TT
     - FF
   * - partition flops, from the partition's ``core_clk`` pin
     - 384.4 ps mean (374.4 to 432.0 ps)
     - 274.5 ps mean (266.1 to 300.3 ps)
     - 212.2 ps mean (203.3 to 226.2 ps)
   * - partition clock pins, from the top's ``core_clk``
     - 432.4 to 445.4 ps (skew 13.0 ps)
     - 323.6 to 332.6 ps (skew 9.0 ps)
     - 258.5 to 267.4 ps (skew 9.0 ps)
   * - partition flops, from the top's ``core_clk``, flat
     - 807.7 ps mean (790.8 to 861.3 ps)
     - 592.4 ps mean (579.4 to 622.7 ps)
     - 468.6 ps mean (454.7 to 486.7 ps)
   * - top's own flops, from the top's ``core_clk``
     - 820.3 ps mean (794.8 to 904.2 ps)
     - 604.3 ps mean (579.5 to 660.3 ps)
     - 478.8 ps mean (455.2 to 518.6 ps)
   * - top's port registers, from the top's ``core_clk``
     - 808.9 to 835.3 ps
     - 595.2 to 620.7 ps
     - 470.5 to 493.3 ps
   * - ``reg_clk`` flops, from ``reg_clk``
     - 184.3 ps (skew 6.1 ps)
     - 127.6 ps (skew 3.6 ps)
     - 95.8 ps (skew 2.2 ps)

These figures are midway between early and late arrival on the extracted layouts that sign-off judged
in runs 80 and 83. ``make measure-dir`` gave the first row, ``make flat-timing`` the flat row and
``make measure-top`` the others, all run on those layouts. The partition clock pins
stand within their 25 ps target at each corner, the port registers within 30 ps of the top's mean
(-11.4 to +15.0 ps at SS), and the top's mean within 15 ps of the partitions' flops in the flat run
(+12.6 ps at SS, +11.8 ps at TT, +10.2 ps at FF). The partition's timing views record its flops at
395.1, 283.1 and 219.6 ps from its pin.

The partition's timing models carry its clock tree as the delay from its ``core_clk`` pin to its flops.
Time them with a propagated clock, as a routed top is timed. With an ideal clock the timer takes that
tree delay off every check of the model, since it assumes that an ideal clock reaches the flops at no
delay, and the port slacks then move by 340 to 520 ps at SS (run 22's models, not measured again).

Port timing
-----------

The top's constraints assume the delays below outside the top. Every input is assumed driven by a
``BUFx2_ASAP7_75t_R`` and every output loaded with 4 fF. Your logic must not use more.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func
     - shift
   * - ``pcs_*`` inputs
     - ``core_clk``
     - 500 ps
     - 4 ns
   * - ``axis_*``
     - ``core_clk``
     - 625 ps each way
     - 4 ns
   * - ``trig_in``, ``trig_out``
     - ``core_clk``
     - 560 ps each way
     - 4 ns
   * - ``reg_*``, ``scan_top_in[7]``, ``scan_top_out[7]``
     - ``reg_clk``
     - 4 ns each way
     - 4 ns
   * - ``scan_*`` except chain 7
     - ``core_clk``
     - 625 ps
     - 4 ns
   * - ``core_rst_n``, ``reg_rst_n``
     - none
     - at most 1,250 ps from the pin, without clock latency
     - at most 10 ns

Each budget counts from the mean clock arrival at the top's own registers of the port's clock at the
same corner, not from the clock pin. Sign-off run 83 took that reference for ``core_clk`` 825.0 ps after
the edge at the pin at SS, 609.8 ps at TT and 484.3 ps at FF, and for ``reg_clk`` 182.3, 126.4 and 95.1
ps. The flat timing run on the same layout counted from 820.3, 604.3 and 478.8 ps, and from
184.3, 127.6 and 95.8 ps. A budget of 500 ps therefore means that the data must arrive at the pin no
later than 500 ps after the clock edge reaches those registers. Skew among the top's port registers
counts about the same mean. The constraints take the reference from the ``at_mean_arrival`` procedure of
the sign-off command's SDC helper (/opt/signoff/sdc.tcl), which every SDC sources. On a database without
a clock tree the procedure returns the plain clock, and the budgets then count from the clock edge at
the pin. Timing is signed off at SS, TT and FF with 5% OCV on cells and nets, 30 ps setup and 8 ps hold
uncertainty, and 10% on the memories.

The partition's own budgets, which matter only if you place ``lrc_dir`` yourself, are 600 ps on the
``pcs_`` inputs and half the period (625 ps) on every spine-edge port and on the scan ports, counted
from the partition's own mean flop arrival.

The partition's timing models were compared with its routed netlist and parasitics of run 22 at each
corner by ``make model-compare``, with both timed from the clock pin under the partition's functional
constraints. At every corner at least 615 of the 620 timed ports agree within 1 ps in setup and in hold,
and the model is never more than 0.5 ps more optimistic than the routed partition. The table gives the
largest difference in port slack, model less routed. The comparison was not repeated on the partition
of run 80, so these figures are still run 22's.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - -4.7 ps (``pcs_valid``)
     - -10.6 ps (``cfg_arm``)
   * - TT
     - -3.4 ps (``pcs_start``)
     - -5.5 ps (``cfg_arm``)
   * - FF
     - -2.5 ps (``cfg_arm``)
     - -2.5 ps (``cfg_arm``)

Power and bumps
---------------

The top's grid adds M7, M8 and M9 straps over the whole die and meets the partitions' M6 supply straps,
with a VSS and a VDD M7 strap 0.308 um either side of each partition's middle line, 2 um M8 straps every
6 um a rail and 2 um M9 straps every 6.026 um, VSS and VDD alternating, a VDD strap on each middle line.

The bumps sit on M9, 126 for each rail: in columns 45.792 um apart, one on each partition's middle line
(x = 145.8, 374.76, 603.72 and 832.68 um), from x = 8.424 um, and in rows 50 um apart, VDD on the rows
at y = 25, 75 ... 275 um and VSS on those at y = 50, 100 ... 300 um. Each bump's pad is 16 um square and
joins, through V9, every M9 strap of its own rail under it. The chip draws the pads and V9. Sign-off is
given each pad as points 4 um apart along each of those straps, five a strap over the pad's height.
``lrc_top/lrc_top.bumps.csv`` lists these points (1,620 on VDD and 1,770 on VSS in the folder of runs 90
and 91), not the bumps, and a bump's centre is the middle of its group of points, at the column and row
given above. Sign-off feeds the grid only at the pads, so the package must land all 252 bumps.

The static drop may be 2% per rail, 0.6% inside the partitions and 1.4% in the top from the bumps down.
Sign-off run 90 reads 0.462% (VDD, 3.23 mV) and 0.474% (VSS, 3.32 mV) in the partition, and run 92
reads 0.653% (VDD, 4.57 mV) and 0.751% (VSS, 5.25 mV) in the top, each partition drawing the 85.30 mW
of run 90. Runs 69 and 70 read 0.475% and 0.746% on the worse rail. The memories' power
rests on the assumed 3 mW for each 256x64 and 4 mW for each 128x64 memory and on their typical-only
views, so these drops are estimates.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Power
   * - partition
     - M1 to M6
     - M1 and M2 rails, M5 and M6 straps, M6 straps as supply pins
   * - top
     - M2 to M7, long wires on M4 to M7
     - M7, M8 and M9 straps, bumps on M9

The top's abstract blocks M1 to M9 over its whole outline, and its VDD and VSS pins are its M9 straps,
on which the bumps land. The partition's abstract blocks M1 to M5 over its whole outline, and M6
everywhere except a band of 43.2 um along its spine edge, in which the top may route between the
partition's supply straps. The band's straps stand in the abstract as pin shapes of VDD and VSS. The
partition leaves M7 to the top.

The repairs buffer every top wire that runs further than 175 um, because the slew at its far end would
pass 250 ps at SS. Each spine cluster leaves four rows free along both partition edges, and the repairs'
buffers on the partitions' spine-edge pins stand in these lanes. The design plan also asks for fixed
repeater sites every 114.48 um along the spine, the edge strips and the west block, with every net that
crosses a partition split at them. Neither is built, because no top net crosses a partition: no net's
wire reaches two opposite edges of one, the most wire of one net over one partition is 132.8 um, and
none reaches more than 35.8 um into one (``make measure-wires``, which fails on a crossing, run 82).
Sign-off finds no slew or capacitance violation on run 83 (worst slew 180.8 ps at SS against 320 ps),
and the longest routed top signal net is 163.3 um, within the 175 um bound. An
integrator who changes the floorplan around the partitions should run the same check.

Scan
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Chains
   * - ``scan_a0_in[15:0]``, ``scan_a0_out[15:0]`` to ``scan_a3_``
     - north
     - 16 for each north partition, on ``core_clk``
   * - ``scan_b0_in[15:0]``, ``scan_b0_out[15:0]`` to ``scan_b3_``
     - south
     - 16 for each south partition, on ``core_clk``
   * - ``scan_top_in[6:0]``, ``scan_top_out[6:0]``
     - west
     - 7 top chains on ``core_clk``
   * - ``scan_top_in[7]``, ``scan_top_out[7]``
     - west
     - 1 top chain on ``reg_clk``
   * - ``scan_en``
     - west
     - shift enable of every chain, test enable of every clock gate

A partition chain holds 734 or 735 flops, and passes through no top flop. The top's chains 0 to 6 hold
1,212 or 1,213 flops and chain 7 the 84 ``reg_clk`` flops (the chain lists of runs 80 and 82). The 16
flops of the three reset synchronizers and of the register port's five synchronizers are on no chain. A
chain may invert its data, because the scan flop has only an inverted output, and ``*.chains.txt`` says
which chains do. Shift both clocks at 100 MHz with both resets inactive.

Resets
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Rule
   * - ``core_rst_n``
     - active low, may assert at any time without regard to the clock, released through the top's own
       synchronizer
   * - ``reg_rst_n``
     - the same, for the ``reg_clk`` side of the register port
   * - ``scan_en``
     - low in functional operation, high only while shifting

Both clocks must run while their resets are asserted, because every flop inside takes its reset
synchronously and the clock gates are held open during reset. Assert both resets at power-up. Each
domain may also be reset alone, with the outcome given in doc/interface.rst, "Resets". After a core
reset all links are disarmed, and no port takes a transfer until the logic behind it is out of reset.

Idle
----

After reset every link is disarmed. A disarmed partition ignores its PCS beats, and with all of them
disarmed and not decoding the block is idle while line data still arrives. Its input registers and
decoders are then gated off, and only the time bases, configuration and reset logic stay clocked. Idle
standard-cell power is at most 15% of full load. On the routed netlists and their parasitics at TT,
with simulated activity, ``make power-ratio`` on the layouts of runs 90 and 91 gives 4.83% for
the whole block (15.609 of 322.929 mW), 3.22% for the eight partitions in the top's testbench and 3.25%
for one partition in its own (1.261 of 38.825 mW). The top's own cells alone idle at 47.11% of their
full load (5.601 of 11.889 mW), because their clock trunk, time bases and trigger registers run whatever
the partitions do. The bound applies to the whole block, in which these cells draw about 3.5% of the
full-load power.

Estimates
---------

The memories' views are typical only (0.70 V, 25 C). Timing through the 64 memories at SS and FF uses
that view with a 10% derate, so every figure on those paths is an estimate. The drop uses the assumed
memory power above rather than simulated memory power. The top's sign-off times the partition through
its timing model, and the paths across the partition boundary are checked by a flat timing run of both
levels.

Open items
----------

The top's static IR drop meets its limit (0.751% against 1.4% on run 92). Four items stay open. The
first two fail checks of the project, and none fails a check of the sign-off command.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - partition clock pins
     - 33.2 ps apart at SS on run 91 (25.0 ps at TT, 20.9 ps at FF) against 25 ps; 13.0 ps on run 82.
       Every partition feed got a balance stage at the route stage, so the ECO stage's trim had no feed
       to measure the others against.
   * - port registers about the top's mean
     - -34.0 to -0.2 ps at SS on run 91 against 30 ps; sign-off's port skew is 34.5 ps against 62.5.
   * - port timing, the flow against sign-off
     - On run 91 against sign-off run 92 (``make port-compare``): the output ports read 22.5 to 88.1 ps
       more slack in sign-off than in the flow at SS and 11.1 to 54.0 ps at FF, in setup and hold
       alike; the flow's timer takes the budgets' reference register early for setup and late for hold
       with a common-path credit, OpenSTA late for setup and early for hold with none. The input ports
       read up to 23.2 ps less hold slack in sign-off at SS and 9.6 ps at FF, mostly because the flow
       picks the reference register before it reads its parasitics. Sign-off's figures are the ones
       that bind the chip, and every port passes in sign-off.
   * - spread of the top's own flops
     - 768.6 to 877.0 ps at SS on run 91 (794.8 to 904.2 ps on run 82). The trim of each clock leaf
       whose spread passes 20 ps is not built. Only the port registers and the means of the groups are
       balanced.

Every check of both sign-off runs passes (runs 90 and 92). So do the project's own checks on the same
layouts but the two clock rows above: equivalence, SLVT, gated flops, floorplan, scan shift of both
levels, the partition's measurements, the wire check, flat timing and the power ratio.
