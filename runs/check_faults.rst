Own checks on bad inputs
========================

Each check that the project writes was run once on an input that it must refuse. The cases in CI run
on every landing. The others were run by hand with the fault planted in the working tree, and the tree
was restored afterwards.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``make check-slvt``
     - ``tests/cases/slvt_netlist.v``, one SLVT inverter (``make check-slvt-case``, in CI)
     - refused
   * - ``make check-floorplan``
     - ``tests/cases/floorplan_bad.def``, a turned macro and misplaced pins (``make check-floorplan-case``, in CI)
     - refused
   * - ``make check-gating``
     - ``tests/cases/ungated_netlist.v``, one of two flops outside a clock gate (``make check-gating-case``, in CI)
     - refused at 50.0% against 92%
   * - constraint-log check
     - ``tests/cases/constraint_fault.log``, a constraint naming a missing port (``make check-log-case``, in CI)
     - refused
   * - ``make xcheck``
     - clock gates that stay shut in reset (``make xcheck-case``, in CI)
     - caught by the random starts of the partition; the pure four-state run passes it
   * - ``lrc_dir_tb``
     - the RTL before 0f8b4eb, whose parser lost a one-codeword disarm
     - ``+test=retry`` failed: 500 replays reported unverifiable instead of matched
   * - ``tests/partition``
     - ``MIN_LENGTH`` of ``frame_parser`` set to 65 by hand
     - failed: intact frames out of step with the model from cycle 198
   * - ``tests/top`` link-pair bench
     - the late compare in ``link_pair`` changed from ``>`` to ``>=`` by hand
     - failed: a replay at the window edge counted late
   * - ``tests/top`` register-port bench
     - the core-reset condition dropped from ``reg_port``'s request start by hand
     - failed: a write held through a core reset executed three times
   * - ``tests/retry``
     - wrong delay, merge order, skipped range, expiry priority and arming edge, each planted by hand
     - each caught by a directed run
   * - ``tests/decoder``
     - lane masking, bank switch, count clear, Forney constants and ``busy``, each planted by hand
     - each caught
   * - model self-test
     - CRC-32 check value of "123456789" changed to 0xCBF43927
     - failed
   * - ``make model``
     - merge order flipped and frame delay one short in the pipeline model, restart only at the last NAK in
       the message model
     - each found a counterexample
   * - ``scripts/ci.sh``
     - a clean clone without the SLVT-free kit before sign-off
     - the sign-off steps failed and CI exited non-zero; the kit step now runs first
   * - ``make measure-case`` (utilization, channels, clock and flat timing)
     - a halved partition core, a memory in its pin channel, a spine cluster in its neighbour's fence, a
       partition moved 5 um east, a west fence cut to 20 um, a partition SPEF with every tenth net left
       out; run again on run 48 after b5fb1d3, which counts an output that no net joins as driving
       nothing
     - each refused for its fault: the SPEF fault with 75,744 loaded nets without parasitics in flat
       timing and 9,494 in the partition's clock measurement
   * - ``make check-floorplan-top``
     - run 48's placement with ``core_clk``'s pin moved to M8
     - refused: ``1 pins above M7 {core_clk on M8}``. Before the fix of this check, a variable of the
       clock-pin item took the list of pins above M7, so every top since the north clock pin failed
       with ``1 pins above M7 494.64``, run 37's and run 48's among them; ``make signoff`` on dd58c77 showed it
   * - ``scripts/port_slack.py``
     - a sign-off timing folder whose ``sta.tsv`` holds no slack line; a flow port table with a broken line
     - refused each, exit 1: ``no slack lines in .../sta.tsv`` and ``unreadable line in ...: broken line``
   * - ``scripts/ir_estimate.tcl`` (an estimate, not a check)
     - an empty list of feed points on run 48's layout
     - stopped, exit 1: ``ir_estimate: no feed point in ...``
