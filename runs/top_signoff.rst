Top sign-off on the first routed layout
=======================================

Run 30 is the whole sign-off run of the top laid out in run 27 (``top_route.rst``), on the partition of
run 22 in all eight places. It ran with ``-j 8`` in 2 hours 26 minutes, most of them in the DRC deck, and ended in
``SIGNOFF FAIL lrc_top``. The
function, structure, bench, coverage, mutant, equivalence, LVS, DRC, routing, supply and power checks
pass. Timing, slews and the skew of the port registers fail, as the flow's own timing foretold, and
each failed item stands in ``signoff/pending``. The ``levels`` check failed too: the partition's GDS
had been streamed again from the same DEF after its run 23 (the streaming script had gained its
``blocks`` option), so no passing run of the partition had judged that file. The partition's run 31
judged it and passed, and ``signoff run signoff/lrc_top.toml --only levels`` then passes.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 329 s
   PASS  bench        13 of 13 items passed, 970 s
   FAIL  electrical   6 of 13 items passed, 1431 s
   FAIL  slack        33 of 42 items passed, 1454 s
   PASS  coverage     3 of 3 items passed, 1576 s
   PASS  lvs          7 of 7 items passed, 2209 s
   PASS  ir           2 of 2 items passed, 2502 s
   FAIL  clocks       13 of 16 items passed, 3536 s
   PASS  routing      6 of 6 items passed, 4136 s
   PASS  mutants      2 of 2 items passed, 5223 s
   PASS  drc          3 of 3 items passed, 8678 s
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL lrc_top (not signed off): 25 passed; failed: slack, clocks, electrical, levels

Misses
------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause, as far as it was read
   * - setup, func, SS
     - -142.96 ps, 155 of 19,848 endpoints, TNS -4.157 ns (``u_reg_port.host_req`` to
       ``u_cfg_fabric.readout_start``)
     - paths from the west block to the columns, whose registers the west block's delay chain leaves
       early or late
   * - output setup, func, SS
     - -190.87 ps, 134 of 306 outputs (``axis_tdata[91]``)
     - hold buffers on the readout outputs, up to 760 ps at SS, put there because the west block is
       early at FF
   * - recovery, func, SS
     - -34.2 ps, ``core_rst_n`` to ``u_core_reset_sync.stage[1]``
     - the reset input's wire to the synchronizers in the west block
   * - hold, SS, TT and FF, both modes
     - -36.6 ps at SS (9 endpoints), -30.8 ps at TT (108), -46.1 ps at FF (1,424, TNS -22.15 ns)
     - port inputs to partition pins and to the first flops of the top's chains (``scan_b1_in[9]``,
       ``pcs_a3_start``, ``scan_top_in[6]``); sign-off takes each corner's own mean clock arrival for the
       port budgets, the flow one reference for both corners
   * - slew, every mode and corner
     - 341 pins over 320 ps at SS, worst 600 ps (``load_slew40480/A``)
     - repair buffers at the far ends of long wires over the partitions, where no buffer can stand
   * - port buffers
     - ``scan_top_in[6]`` meets a flop with no buffer
     - not read yet
   * - port-register skew, SS, TT and FF
     - 91.1 ps at SS against 62.5 (``axis_tdata[127]`` at 0.980 ns, mean 1.071 ns); 150 of 157 port
       registers over
     - the west block's delay chain

Other figures
-------------

Static IR drop with the 228 bump points of ``signoff/lrc_top.toml`` as the supply sources: 0.58% on VDD
(4.04 mV) and 0.45% on VSS (3.13 mV), against 1.4%.
The DRC deck ran on 627 of the die's 3,135 windows, as sign-off samples them, and judged no marker;
322,500 markers lie in 16 rules that stock blocks break too. Mutants caught: 93.3% of all (28 of 30)
and 80% in control (16 of 20). Sign-off's power figure for the top is 8.571 mW at the typical corner;
how it counts the partition copies was not read. The run's figures are in ``signoff.csv``.

Measurements of run 27 by the project's own scripts:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make measure-top``
     - die 943.920 x 322.920 um, core 939.600 x 318.600 um. West block 53.6% of 3,004.6 um2, spine
       clusters 37.8%, 62.3%, 40.9% and 33.8% of 2,591.7 um2 each (plan 58%). Channels 10.8 um, spine
       11.88 um with 741 horizontal tracks, strips 4.32 um. Fails: 81 logic cells that the repairs
       remapped stand outside the fences, and the top's flops spread from -98.7 to +168.5 ps about the
       partition flops' mean at SS (-132.2 to +86.7 ps at FF), against 62.5 ps. Partition clock pins
       within 40.6 ps of each other at SS and 23.6 ps at FF.
   * - ``make flat-timing``
     - func at SS: setup -355.6 ps, hold -54.5 ps; func at FF: setup +181.5 ps, hold +2.0 ps; shift at
       SS: setup +5,019.4 ps, hold -54.5 ps; shift at FF: setup +5,556.5 ps, hold +2.0 ps. The worst
       setup path across a partition's edge is -20.5 ps and the worst hold path +13.5 ps, both at SS.
       The hold misses are the scan input ports, whose budgets flat timing takes from a mean that
       includes the partitions' flops.
   * - ``make power-ratio``
     - idle against full load: chip 4.70% (14.861 of 316.248 mW), eight partitions in the top testbench
       3.27%, the partition alone 3.30%, all within 15%. The top's own cells alone: 45.0% (4.871 of
       10.815 mW, 2.950 mW of it clock), reported but not bounded.
   * - ``make scan-shift-dir scan-shift-top``
     - on the final netlists: the partition's 16 chains of 739 or 740 flops (11,826) and, at the top,
       each partition copy's 16 chains, 7 core-clock chains of 1,186 or 1,187 flops and one of 83
       ``reg_clk`` flops traced, complete and shifted in simulation (804 cycles at 10 ns); 10 top flops
       (synchronizer stages and reset synchronizers) stand outside the chains by design

Run 38: the whole sign-off of run 37, cut off
----------------------------------------------

Run 38 was ``make signoff-top`` on the layout of run 37 (commit dcd9289), with ``-j 8``. The machine was
shut down about an hour into it, before the slack, electrical, levels and DRC checks had ended, and its
report was lost with the machine. Its log had shown these checks passing: lock, size, structure,
design, crossings, equivalence, rtl, bench, grid, placement, coverage, macros, gatesim, power, LVS,
constrained, exceptions, sdc and routing. Two had failed:

- ``ir``: 11.02% on VDD (77.1 mV at ``u_dir_a2``) and 9.79% on VSS, against 1.4%. Run 30 had read 0.58%
  on the same supply grid. The difference is the partitions' own power: the sign-off command of this
  run adds each hardened partition's power from its own sign-off run (84.72 mW a copy) to the top's
  cells, where run 30's version had not.
- ``clocks``: only because the pending row for the port registers' skew no longer had anything under
  it; every clock item passed.

IR drop on run 48
-----------------

``signoff run signoff/lrc_top.toml --only ir`` on run 48 reads 11.024% on VDD (77.2 mV at ``u_dir_a2``)
and 9.79% on VSS (68.6 mV at ``u_dir_b1``), with the supply grid of run 37. Its current file
(``ir/VDD.current.csv``) shows how the drop builds up:

- Each partition's 121 mA enters its 27 M6 VDD straps at one point each, the centre of the strap, on
  the partition's middle line (x = 603.72 um for ``u_dir_a2``). The analysis joins a block's supply to
  the centre of each pin shape, and the partition's M6 straps run its whole width.
- The top's M7 straps stand 10.8 um apart and those nearest the middle line lie 5.7 um from it. The
  M6 straps (0.288 um, 0.38 ohm a square, 1.3 ohm a micron) carry up to 3.1 mA over that gap; the two
  M7 straps beside the middle line take most of the current, up to 2.0 mA a via.
- The M8 straps, one a rail every 25 um at 1.6 um, and the M9 straps, one a rail every 50 um, each at
  0.40 ohm a square, carry the current sideways from the bump columns 25 um away: M8 segments carry up
  to 10.7 mA and M9 segments up to 20.4 mA.

With each partition's current spread evenly over its area rather than at its middle line, the same
grid drops about 25 mV (3.6%) by a hand estimate (M9 about 14 mV between bumps 50 um apart, M8 about 7
mV, M7 about 2 mV, vias and spreading the rest), so the grid misses 1.4% in either case. What it needs:
M8 and M9 straps much denser and wider (neither carries a signal), bump feeds as wide as the bump pads,
and M7 straps on the partitions' middle lines.

Grids tried by estimate
~~~~~~~~~~~~~~~~~~~~~~~

``scripts/ir_estimate.tcl`` runs OpenROAD's static analysis on a DEF with each partition drawing 84.72
mW, the layer resistances that sign-off's log gives for the kit, and the bump boxes of
``signoff/lrc_top.toml``; it leaves out the top's own cells (about 11 mW). On run 48 it reads 10.98% on
VDD, against sign-off's 11.02%. Each variant below is ``flow/top_pdn.tcl`` changed as the row says and
the top's floorplan stage run again, in a copy of the checkout outside the repository; no variant was
routed or judged by sign-off, and none is in the flow.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - run 48: M8 1.6 um every 25 um a rail, M9 1.6 um every 50 um, bumps as 1.6 um squares
     - 10.98%
     -
   * - M8 2.0 um with 1.0 um spacing, every 6 um a rail; M9 8.0 um on the same centres
     - 4.42%
     -
   * - the same, bumps as 8 um squares on the wider M9 straps
     - 3.96%
     -
   * - and a 1.6 um M7 VDD strap on each partition's middle line, a VSS strap 2.2 um west of it
     - 1.99%
     - 3.00%
   * - the M7 pair set 1.1 um either side of the middle line
     - 2.85%
     - 3.88%
   * - the grid of the 1.99% row with M9 16 um wide, bumps as 8 um or 16 um squares
     - 1.65% or 1.57%
     - not read: the west edge's 16 um VSS strap left the edge cells' VSS unjoined in the floorplan's
       database

The grid of the 1.99% row was also laid out through every stage of the top's flow: setup +13.6 ps at SS,
hold +31.1 ps at SS and +8.0 ps at FF, 43,835 cells, so the extra M7 straps left the timing closed in
that run.

A strap exactly on the middle line matters more than its width, because the analysis draws each
partition's current at that line; with both rails on one line impossible for a vertical M7 strap,
what remains for VSS needs M8 straps over the partition's own M6 straps of the same rail, joined by via
stacks at the middle line, or a denser grid still. The M7 straps also take tracks from the top's
signals over the partitions, so that change calls for a new layout and a new sign-off; the item stands
in ``signoff/pending``.

Grids within the deck's rules, and the grid built
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The variants above break the kit's deck, which the estimate does not see: M7 may be at most 0.64 um wide,
in odd multiples of 32 nm (M7.W.2, M7.W.3), and M8 and M9 at most 2 um by the text of M8.W.5 and
M9.W.5 (the deck's code flags over 4 um); sign-off judges all of these. The next variants keep to them.
Each is ``flow/top_pdn.tcl`` changed as the row says, the grid built again on the floorplan of the
1.99% row, and the estimate run on both rails, in a folder outside the repository. The first row is the
grid of run 48 again, at 10.99% and 9.77% against sign-off's 11.02% and 9.79%.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - run 48's grid, bumps as before
     - 10.99%
     - 9.77%
   * - and a 0.544 um M7 pair on each middle line, VDD on the line and VSS 0.864 um west; the 10.8 um
       pairs moved clear of it
     - 9.74%
     - 8.83%
   * - and M8 2 um every 6 um a rail, M9 2 um straps 38 to a column with VDD on each middle line, bumps
       in columns 45.792 um apart on the middle lines with 16 um pads (points 4 um apart on each strap of
       the rail under the pad)
     - 1.12%
     - 1.77%
   * - and V6 cuts 80 nm apart both ways in place of 340 by 80 nm (21 cuts a crossing in place of 6)
     - 0.74%
     - 1.46%
   * - and the M7 pair 0.072 um apart and centred on the line, each rail 0.308 um from it
     - 0.74%
     - 0.82%
   * - the same with 10 um pads, or 24 um pads
     - 1.04% or 0.60%
     - 0.99% or 0.69%
   * - the same grid written into ``flow/top_pdn.tcl`` (offsets found from the placed partitions),
       the bumps of ``scripts/bumps.tcl``
     - 0.69%
     - 0.80%

Two causes carried most of the drop: the current runs along the partition's M6 strap to the nearest M7
strap, and through six V6 cuts of 8.2 ohm each; and the M8 and M9 straps were too few to take it
sideways. A pad's width counts as well, since M9 is 0.40 ohm a square.

The last row is the flow's grid from 18bb23b. Laid out through every stage (run 55), the route stage
left 14 scan shift endpoints at FF between -11.1 and -0.2 ps of hold: its last balance added a stage to
column 2's register tree, whose registers then came out 38 ps later than the partitions' flops at SS,
and the route after the repair moved them further. The ECO stage added in 0bfb27b (``flow/top_eco.tcl``)
repairs hold on the routed database's own extraction and routes the changes: 989 hold buffers, FF hold
+9.4 ps, SS setup +18.5 ps, 45,559 cells, no routing violation.

Runs 52 and 53: ``make signoff`` from a clean checkout of dd58c77
------------------------------------------------------------------

``make signoff`` ran in a fresh clone of dd58c77 with an empty build folder. It rebuilt the partition
(byte for byte the DEF of run 22) and the top (byte for byte the DEF of run 48), the views of both, the
scan-shift checks, the hand-off (29 files, its check passes) and the pictures, then the partition's
whole sign-off (run 52) and the top's (run 53), each with ``-j 8``, and then the project's own checks.
The clone has no source of the locked limits beside it, so the ``lock`` check had nothing to compare
(N/A); in the working copy ``signoff lock`` passes.

Run 52 ended in ``SIGNOFF PASS lrc_dir`` with every figure of runs 23 and 31: setup +78.1 ps at SS, hold
+10.9 ps at FF, IR drop 0.47%, 94,689 cells, mutants 100% and 100%, coverage 100% and 100%.

Run 53 ended in ``SIGNOFF OPEN lrc_top (not signed off): 27 passed; open: ir``. The DRC deck took 69
minutes of the run (627 of the die's 3,135 windows, no marker judged; 324,427 markers lie in rules that
stock blocks break too).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 53
     - Run 30 (layout of run 27)
   * - setup, func, SS / TT / FF
     - +60.6 / +220.3 / +307.5 ps
     - -143.0 ps at SS
   * - hold, SS / TT / FF, both modes
     - +13.8 / +12.0 / +7.3 ps
     - -36.6 / -30.8 / -46.1 ps
   * - port-register skew
     - 18.4 ps (limit 62.5)
     - 91.1 ps
   * - slews, capacitance, port buffers
     - met
     - 341 pins over 320 ps, one port without a buffer
   * - static IR drop, VDD / VSS
     - 11.02% / 9.79% (open, limit 1.4%)
     - 0.58% / 0.45% without the partitions' power
   * - cells placed, cell area
     - 41,670, 6,716.9 um2
     - 53,470, 7,927.7 um2
   * - wire length, vias
     - 627,554 um, 565,022
     - 874,613 um
   * - mutants, all and control
     - 93.3% (28 of 30), 85.0% (17 of 20)
     - 93.3%, 80%
   * - power at TT, the partitions' runs included
     - 686.6 mW (677.7 mW of it in the eight partitions)
     - 8.571 mW (the top's cells alone)

The survivors are the three clock-gate enables that only the project's clock-gate model shows
(``make bench``), ``issue_beat[0]`` in the delay buffer, proved equivalent, and ``rtl/frame_parser.v``
line 350, with no test and no proof (``mutant_tests.rst``). The run's figures are in ``signoff.csv``.

The project's own checks that ``make signoff`` runs after the two sign-offs: ``equiv-dir``,
``check-slvt`` (60 files), ``check-gating`` (98.8% and 93.4%), ``scan-shift-dir``, ``scan-shift-top``,
``measure-dir``, ``flat-timing`` (every mode and corner met) and ``power-ratio`` (block 4.81%) passed.
``check-floorplan`` failed on the top's placement: the west block is 38.8% full against a lower bound of
45%, and the clock-pin item had overwritten the list of pins above M7, which made it report one bogus pin
(fixed in 916c2ad; the west block's fill stands in ``signoff/pending``). ``measure-top`` failed on spine
cluster 1 at 72.7% of its fence against 68% (``signoff/pending``). So ``make signoff`` ended with an
error, after both sign-off runs and every own check had run; it took 2 hours 17 minutes.

Run 54: the partition's release run
-----------------------------------

``signoff run signoff/lrc_dir.toml --release --out build/signoff/dir_release -j 8`` on the partition of
run 22 in the working build (which the files of dd58c77 rebuild byte for byte) ended in ``SIGNOFF PASS
lrc_dir: 29 passed``, the ``record`` check comparing its 18 recorded figures with ``signoff.csv``. The
top's release run was not made, since a release run allows nothing open and the top's IR drop is.


Runs 63 to 67: ``make signoff`` from clean checkouts of f8bc3fa and d4079fe
---------------------------------------------------------------------------

- Run 63 (f8bc3fa): ``SIGNOFF PASS lrc_dir`` (setup +78.1 ps at SS, hold +10.9 ps at FF, IR 0.47%).
- Run 64 (layout of run 62): ``SIGNOFF FAIL lrc_top`` on hold alone, -1.661 ps at FF in the func and
  shift modes at one endpoint, the scan input of ``u_cfg_fabric.return_valid[2]`` from
  ``u_capture_readout.return_data[2][23]``; the flow had read +5.1 ps there. Every other check passed
  (IR 0.746%, DRC 0, LVS).
- Fix: the ECO stage (``flow/top_eco.tcl``) now repairs hold wherever the final extraction leaves less
  than 10 ps at SS or FF, to a margin of 15 ps (e1696a5). Run 65: flow setup +49.3 ps at SS, hold
  +41.4 ps at SS and +15.0 ps at FF, 47,687 cells.
- Run 66 (clean checkout of d4079fe, same layout files as e1696a5): ``SIGNOFF PASS lrc_dir``, same
  figures as run 63.
- Run 67 (the top's layout of run 65, rebuilt in that checkout): ``SIGNOFF PASS lrc_top``, 28 checks
  passed. Setup +60.9 ps at SS, +243.8 ps at TT, +333.0 ps at FF; hold +39.8, +19.0 and +11.4 ps, in
  both modes; port-register skew 18.3 ps; IR 0.746% (5.22 mV); DRC 0 markers; routing 0 violations;
  power 686.5 mW; cell area 7,201.6 um2; coverage 100% and 100%; mutants 93.3% and 85.0%.
- Own checks in the same ``make signoff``: equivalence, SLVT, gated flops, floorplan, scan shift at
  both levels, ``measure-dir``, flat timing (PASS; worst hold across a partition's edge +25.9 ps; top
  flops' mean -3.4 ps from the partition flops') and power ratio (PASS: partition 3.30%, the eight
  partitions 3.27%, chip 4.76%, the top's own cells 46.27%, not bounded) pass. ``measure-top`` fails:
  partition clock pins 27.9 ps apart at SS (at most 25), 22.3 at TT, 20.9 at FF; port registers within
  -23.2 to +0.6 ps of their mean at SS.
- Partition clock pins: in the route stage's log, the extracted layout gave the pins 446.7 to 484.3 ps
  at SS; the balance put one stage on each of ``partition_a2``, ``partition_b2`` (40 um, for +28.8 ps)
  and ``partition_a3``, ``partition_b3`` (60 um, for +37.4 ps), and afterwards the pins read 482.2 to
  513.2 ps. Column 2's feeds and group 2 came out about 30 ps later than their stage's estimate, while
  column 3's came out near it; the stage cells stand where the balance placed them (about 21 and 30 um
  from their loads). Why column 2's stages give twice their estimate is not found, and no fix was tried
  on this layout.
- The whole ``make signoff`` took 218 min 35 s of wall time beside other runs.

Run 68: the partition feeds trimmed on the routed wires
-------------------------------------------------------

Run 67's layout, rebuilt from 3bd6b17 (the same files as d4079fe), was traced from each partition clock
pin back to ``core_clk`` with the flow's timer on the extraction before the route stage's last balance
(``5_2_detailed.spef``) and on the final one. Late arrivals at SS, in ps:

.. list-table:: Column 2 against column 3 at SS, late arrival
   :header-rows: 1

   * - Point
     - ``partition_a2``, before
     - ``partition_a2``, after
     - ``partition_a3``, before
     - ``partition_a3``, after
   * - tap net at its load, and the load's input slew
     - 425.1 (17.7)
     - 434.4 (38.6)
     - 416.8 (17.2)
     - 421.7 (26.2)
   * - balance stage, cell
     -
     - 37.3
     -
     - 33.0
   * - balance stage's net (length)
     -
     - 7.5 (34.2 um)
     -
     - 2.5 (30.9 um)
   * - feed buffer and its net to the pin
     - 30.3
     - 34.0
     - 30.1
     - 29.8
   * - partition clock pin
     - 455.5
     - 513.2
     - 446.8
     - 487.1

The stage cells stand where the balance put them, but the nets differ in their layers. Column 3's tap
net and stage net run almost wholly on M6 (29.8 of 41.5 um and 28.7 of 30.9 um). Column 2's lie in the
crowded spine of its cluster, and the detailed router took them down the stack: the tap net has 4.9 um
on M2, 5.1 on M3, 7.8 on M4 and 6.0 on M5 of its 34.3 um, and the stage net 6.2, 5.3, 6.7 and 7.2 um
of 34.2. The placement's estimate, on which the balance measures a stage, puts every clock wire on M5.
So column 2's stages gave +57.7 and +54.0 ps (``partition_a2``, ``partition_b2``) for a need of +28.8
ps, and column 3's +40.3 and +44.8 ps for a need of +37.4 ps.

Fix (3eff134): the ECO stage reads the final extraction before its hold check, and where a feed with
balance stages ends more than 10 ps after the latest feed without them at SS, it moves that feed's
stages beside its root, legalizes, routes the change and extracts again. The stage keeps its cell delay
and loses its wire. On run 67's layout this moved the stages of ``partition_a2`` and ``partition_b2``,
which had ended 29.9 and 26.2 ps late.

.. list-table:: Run 67's layout against run 68 (the flow's own figures and make measure-top)
   :header-rows: 1

   * - Figure
     - Run 67
     - Run 68
   * - partition clock pins at SS, late arrival in the ECO stage
     - 482.2 to 513.2 ps (30.9 ps)
     - 482.0 to 491.5 ps (9.5 ps)
   * - partition clock pins at FF, late arrival in the ECO stage
     - 292.6 to 315.5 ps (22.9 ps)
     - 288.3 to 296.4 ps (8.0 ps)
   * - partition clock pins by ``make measure-top``, SS / TT / FF
     - 27.9 / 22.3 / 20.9 ps
     - 8.5 / 7.4 / 7.0 ps
   * - port registers against the top's mean by ``make measure-top``, SS
     - -23.2 to +0.6 ps
     - -23.1 to +2.0 ps
   * - flow, setup at SS, hold at SS and FF
     - +49.3, +41.4, +15.0 ps
     - +49.7, +41.1, +15.0 ps
   * - flat timing, func setup at SS / TT / FF
     - +40.4 / +223.4 / +322.3 ps
     - +35.4 / +225.9 / +328.1 ps
   * - flat timing, func hold at SS / TT / FF
     - +36.0 / +21.6 / +11.3 ps
     - +36.0 / +21.6 / +11.3 ps
   * - flat timing, top flops' mean from the partition flops', SS / TT / FF
     - +1.2 / -1.5 / -3.4 ps
     - +7.0 / +3.9 / +1.7 ps
   * - cells, hold buffers among them
     - 47,687 (13,236)
     - 47,409 (12,958)

The two moved feeds now arrive 30 ps earlier, so the partitions' mean flop arrival moves 7.5 ps earlier
and the top's flops stand 5 to 6 ps later against it, within the 15 ps target. The ECO stage's hold
repair then needed 278 buffers fewer. ``signoff run signoff/lrc_top.toml --only timing`` on this layout
(own ``--out``) passed its 8 checks with setup +76.1 ps and hold +12.2 ps (28 min 32 s).

Runs 69 and 70: ``make signoff`` from a clean checkout of 3eff134
------------------------------------------------------------------

The clean checkout rebuilt run 68's layouts byte for byte (the same ``6_final.def`` at both levels) and
its ECO stage printed the same trim. Both levels passed their whole sign-off.

- Run 69: ``SIGNOFF PASS lrc_dir``, 27 checks passed, with run 66's figures: setup +78.1 ps at SS, hold
  +36.5 ps at SS and +10.9 ps at FF, IR 0.463% on VDD and 0.475% on VSS (34 min).
- Run 70: ``SIGNOFF PASS lrc_top``, 28 checks passed (1 h 55 min, of which the DRC deck took most of the
  last hour). Setup +76.1 ps at SS, +243.7 ps at TT, +333.7 ps at FF; hold +39.7, +19.1 and +12.2 ps in
  both modes; port-register skew 18.5 ps at SS; IR 0.649% (4.54 mV) on VDD and 0.746% (5.22 mV) on VSS;
  DRC 0 markers; routing 0 violations; power 686.5 mW; cell area 7,180.8 um2; coverage 100% and 100%;
  mutants 93.3% and 85.0%.

.. list-table:: Run 67 against run 70, sign-off's figures
   :header-rows: 1

   * - Figure
     - Run 67
     - Run 70
   * - setup at SS / TT / FF
     - +60.9 / +243.8 / +333.0 ps
     - +76.1 / +243.7 / +333.7 ps
   * - hold at SS / TT / FF
     - +39.8 / +19.0 / +11.4 ps
     - +39.7 / +19.1 / +12.2 ps
   * - port-register skew at SS
     - 18.3 ps
     - 18.5 ps
   * - cells (hold buffers)
     - 47,687 (13,236)
     - 47,409 (12,958)
   * - cell area
     - 7,201.6 um2
     - 7,180.8 um2

Every own check in the same ``make signoff`` passed: ``equiv-dir``, ``check-slvt`` (62 files),
``check-gating`` (98.8% and 93.4%), ``check-floorplan`` (west block 46.9%, spine clusters 47.1%, 51.4%,
43.4% and 35.3% at placement), ``scan-shift-dir``, ``scan-shift-top``, ``measure-dir``, ``measure-top``
(partition clock pins 8.5, 7.4 and 7.0 ps at SS, TT and FF; port registers -23.1 to +2.0 ps of the top's
mean at SS; fences at the end 57.8%, 61.3%, 67.4%, 56.9% and 43.7%), ``flat-timing`` (func setup +35.4,
+225.9 and +328.1 ps, hold +36.0, +21.6 and +11.3 ps at SS, TT and FF; top flops' mean +7.0, +3.9 and
+1.7 ps from the partition flops') and ``power-ratio`` (partition 3.30%, the eight partitions 3.27%, chip 4.74%, the top's own cells
45.90%, not bounded). The whole ``make signoff`` took 3 h 55 min of wall time, beside a CI run in its
last half hour.

The ``lock`` check had nothing to compare in the clean clone (N/A), as in run 53; ``signoff lock``
passes in the working copy. The release runs (``signoff run --release``) were not made on this layout:
the top's whole run takes about two hours, which did not fit after this one.

Runs 71 and 72: the release runs of both levels
-----------------------------------------------

Both release runs judged the layouts of runs 69 and 70, the build of the clean checkout of 3eff134,
copied into the working build unchanged (the DEF files and views equal byte for byte; the GDS files
differ only in the date stamp that the stream writer puts into their headers). sign-off 1.6d ran each
with the release bars, one after the other: run 71 beside the proof work of ``mutant_tests.rst`` (one
to two cores) for its first 40 minutes, run 72 with nothing else on the machine.

Run 71 is ``signoff run signoff/lrc_top.toml --release --out build/signoff/top_release -j 8``. It took
2 h 4 min 32 s of wall time, DRC being the last check to end (7,462 s). Its summary::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 1326 s
    PASS  clocks       16 of 16 items passed, 2921 s
    PASS  ir           2 of 2 items passed, 3010 s
    PASS  routing      6 of 6 items passed, 4196 s
    PASS  mutants      2 of 2 items passed, 4523 s
    PASS  drc          3 of 3 items passed, 7462 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lrc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal run 70's: setup +76.1, +243.7 and +333.7 ps and hold +39.7, +19.1 and +12.2 ps at SS,
TT and FF in both modes (the worst setup path from ``axis_tready`` to ``axis_tlast``'s register, the worst
hold at FF from ``axis_tready`` to ``axis_tdata[43]``'s); port-register skew 18.5, 9.6 and 6.5 ps at SS,
TT and FF; IR drop 0.649% on VDD (4.54 mV) and 0.746% on VSS (5.22 mV); no DRC marker from the 258 rules;
LVS with no short and no open among 52,255 nets; mutants 28 of 30 and 17 of 20; coverage 1,686 of 1,686
lines and 653 of 653 branches; die area 304,810.6 um2 against its goal; and the ``record`` check found
each of its 19 figures equal to the one that run 70 wrote into ``signoff.csv``.

Run 72 is ``signoff run signoff/lrc_dir.toml --release --out build/signoff/dir_release -j 8``, on the
partition of run 22 as rebuilt by the same clean checkout. It took 36 min 32 s and ended::

    PASS  slack        36 of 36 items passed, 814 s
    PASS  drc          3 of 3 items passed, 2007 s
    PASS  mutants      2 of 2 items passed, 2097 s
    PASS  ir           2 of 2 items passed, 2162 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lrc_dir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal run 69's and run 54's: setup +78.1, +244.8 and +321.8 ps and hold +36.5, +21.8 and
+10.9 ps at SS, TT and FF; port-register skew 49.6, 27.3 and 16.3 ps; IR drop 0.463% on VDD and 0.475%
on VSS; LVS with no short and no open among 102,679 nets; mutants 30 of 30 and 20 of 20; coverage
1,195 of 1,195 lines and 416 of 416 branches; and its 18 recorded figures equal those in
``signoff.csv``. With runs 71 and 72, both levels pass sign-off with the release bars on the layouts
that ``make signoff`` built from a clean checkout of 3eff134.

A second ``make signoff`` from a clean checkout of the release commit was not made then: it takes
about four hours, and the two release runs, one at a time, took the machine for two and a half. The
commits after 3eff134 change no RTL, constraint, tool script or sign-off configuration, and in the
layout scripts only add the leaf-trim trial of ``runs/top_clock.rst``, which runs only where
``LEAF_TRIM`` is set; without it the tree stage writes the same ``4_cts.def`` byte for byte (``git diff
3eff134`` over ``rtl``, ``constraints``, ``flow``, ``mk/layout.mk``, ``tools`` and ``signoff`` shows
that trial, ``flow/measure_gates.tcl``, ``tools/README.rst`` and the wording of ``signoff/pending``).
So the clean checkout of 3eff134 (runs 69 and 70) is the latest whole rebuild of the release's layouts.

Runs 73 and 74: ``make signoff`` from a clean checkout of 041ac0d
------------------------------------------------------------------

``make signoff`` ran once more from a clean clone of 041ac0d, the head that carried release record 1.2,
with an empty build folder. Other work ran beside it: short timing and extraction runs of
``runs/top_clock.rst``, flow trials (trials 8 to 13, on 8 threads) and the sign-off timing runs of
trials 10 and 13 (4 jobs each). The clone's flow rebuilt both levels byte for byte: the
``6_final.def``, the netlists and the partition's views equal those of the clean checkout of 3eff134
(runs 69 and 70), and ``make gds-compare`` finds both GDS files equal to those record by record, with
only the stream writer's time stamps left out. The hand-off folder's manifest differs from the earlier
one in the two GDS checksums alone.

- Run 73: ``SIGNOFF PASS lrc_dir``, 27 checks passed (about 38 min).
- Run 74: ``SIGNOFF PASS lrc_top``, 28 checks passed (2 h 12 min 48 s; the DRC deck ended last, at
  7,928 s, slower than run 71's 7,462 s with the trials beside it).

Every figure in both runs' ``report.json`` equals the one of run 69 or 70 (92 figures of the partition,
100 of the top), the bench's wall time aside (``rtl_simulation_s``): on the top, setup +76.1, +243.7 and
+333.7 ps and hold +39.7, +19.1 and +12.2 ps at SS, TT and FF in both modes, port-register skew 18.5 ps,
IR drop 0.746% (5.22 mV) on VSS, no DRC marker, mutants 93.3% and 85.0%, coverage 100% and 100%, 47,409
cells and 7,180.8 um2; on the partition, setup +78.1 ps at SS and hold +10.9 ps at FF. The runs wrote
the same figures into ``runs/signoff.csv``. The README's figures, which name runs 69 and 70, therefore
stand for runs 73 and 74 too, and none needed a correction.

Every own check in the same ``make signoff`` passed (``signoff-checks: every check passed``):
``equiv-dir``, ``check-slvt`` (62 files), ``check-gating``, ``check-floorplan``, ``scan-shift-dir``,
``scan-shift-top``, ``measure-dir``, ``measure-top`` (its clock and utilization figures equal run 70's
line for line), ``flat-timing`` and ``power-ratio`` (partition 3.30%, chip 4.74%, the top's own cells
45.90%). The whole ``make signoff`` took 3 h 59 min 52 s of wall time. ``make measure-wires``, which
came after 041ac0d, is not among that commit's own checks; on the identical layout it finds the longest
top signal net at 145.8 um.

