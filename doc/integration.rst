Integration notes
=================

``lrc_top`` is delivered as a hardened block of 943.920 x 322.920 um on ASAP7 without SLVT cells. It holds
eight hardened ``lrc_dir`` partitions in two rows of four about a central spine, with the PCS ports on
its north and south edges and everything else on its west edge. It has one supply pair, VDD and VSS,
fed from a flip-chip bump array on M9. The outline is planned and is set again from the first synthesis
(doc/plan.rst, "Floorplan"). Ports and registers are specified in doc/interface.rst.

Hand-off views
--------------

The Makefile builds every view from a clean checkout and the installed tools. Each level's views come
from the same routed database.

.. list-table::
   :header-rows: 1

   * - View
     - ``lrc_dir``
     - ``lrc_top``
   * - GDS
     - the partition alone
     - the top with the eight partitions merged in
   * - LEF
     - abstract with pins, obstructions over the outline on M1 to M5, and on M6 except a 43.2 um band
       along the spine edge, where the top may route between the supply straps; supply pins on M6
     - abstract of the outline, pins and obstructions
   * - Liberty
     - timing model at SS, TT and FF, each written in a session with only its own corner loaded
     - timing model at SS, TT and FF, written the same way
   * - netlist
     - synthesized, and final with scan stitched
     - synthesized, and final with scan stitched, instantiating ``lrc_dir``
   * - SPEF
     - one, since the kit has one set of extraction rules for every corner
     - one, the top's own nets
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``

The SLVT-free kit is not shipped as copies of the PDK. scripts/kit_setup.sh rebuilds it from an
installed ASAP7 platform, and any run of yours on these views must read that kit. No view of either level
holds an SLVT cell.

How the top uses lrc_dir
------------------------

The top instantiates ``lrc_dir`` eight times with no parameter override, so ``CHIEN_POSITIONS`` and
``DECODE_LATENCY`` come from rtl/lrc_defs.vh for all of them. In simulation the partition is its RTL. In
the layout each instance is the hardened block, placed R0 in the north row and MX in the south row.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Connected to
   * - ``core_clk``
     - the spine's clock trunk, at the pin on the partition's spine edge 149.28 um from its west corner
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
   * - ``scan_in``, ``scan_out``
     - the top's ``scan_aK_`` or ``scan_bK_`` pins directly
   * - ``scan_en``
     - the top's ``scan_en`` pin

The top registers every partition output next to the partition. Partition index n is 0 to 3 for
``u_dir_a0`` to ``u_dir_a3`` and 4 to 7 for ``u_dir_b0`` to ``u_dir_b3``, and link k is carried by
partitions k and k + 4.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Requirement
   * - ``core_clk``
     - 800 MHz in functional operation, 100 MHz during scan shift
   * - ``reg_clk``
     - 100 MHz, with no phase or frequency relation to ``core_clk``
   * - ``core_rst_n``
     - active low, may assert at any time without regard to the clock, released through the top's own
       synchronizer
   * - ``reg_rst_n``
     - the same, for the ``reg_clk`` side
   * - ``scan_en``
     - low in functional operation, high only while shifting

Both clocks must run while their resets are asserted, because every flop inside takes its reset
synchronously and the clock gates are opened by the reset. Assert both resets at power-up. Each domain
may also be reset alone, with the outcome given in doc/interface.rst, "Resets". All links are disarmed
after a core reset, and no port takes a transfer until the logic behind it is out of reset.

Port timing
-----------

The top's constraints assume the delays below outside the top, counted from the mean clock arrival at
the top's port registers. Your logic must not use more. Every input is assumed driven by a
``BUFx2_ASAP7_75t_R`` and every output loaded with 4 fF.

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
   * - ``reg_*``
     - ``reg_clk``
     - 4 ns each way
     - 4 ns
   * - ``scan_*``
     - ``core_clk``
     - 625 ps
     - 4 ns

Timing is signed off at SS (0.63 V, 100 C) and FF with 5% OCV, 30 ps setup and 8 ps hold uncertainty.

Power and bumps
---------------

The top's grid adds M7, M8 and M9 straps over the whole die to the partitions' M6 supply pins. Bumps for
VDD and VSS sit on M9, interleaved, with each rail's bumps about 50 um apart (114 a rail over the
die). The static drop is 2% per rail, of which 0.6% is inside the partitions and 1.4% in the top
from the bumps down. Sign-off feeds the top's grid only at the planned bump positions, so the package
must land every one of them.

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

Shift both clocks at 100 MHz. Chains of one level are balanced within one flop, and chain 7 of the top
is short. A chain may invert its data, because the scan flop has only an inverted output. The lengths
and polarities of all chains are reported by the scan-shift simulation of the final netlists.

Idle
----

After reset every link is disarmed. A partition that is disarmed ignores its PCS beats, and with all
of them disarmed and not decoding the block is idle even while line data arrives. Its input registers
and decoders are then gated off, only the time bases, configuration and reset logic are clocked, the
decoders' SRAMs are not selected and the counters do not count. A capture readout that you start still
runs. Idle standard-cell power is specified at no more than 15% of full load. The measured ratio is
recorded in the README.

Estimated figures
-----------------

The SRAM views of the kit are typical only (0.7 V, 25 C). Timing through the 64 macros at SS and FF uses
that view with a 10% derate, so every figure on those paths is an estimate. The drop assumes 3 mW for
each 256x64 and 4 mW for each 128x64 macro rather than simulated macro power. The top is signed off with
the partition's timing model, and paths across the partition boundary are checked by a flat timing run
of both levels.
