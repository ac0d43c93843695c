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
