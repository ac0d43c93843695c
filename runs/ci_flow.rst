CI flow time
============

``make ci-flow`` runs the partition through placement, proves it equal to the RTL, runs sign-off's
early checks on both levels, and runs the project's SLVT and floorplan checks with their failing
cases. From a clean build folder on 8 threads it took 6 to 7.5 minutes on the full RTL, against the 20
minutes that CI aims at.

.. list-table::
   :header-rows: 1

   * - Step
     - Target
     - Time
   * - SLVT-free kit
     - ``kit``
     - 2 s
   * - partition synthesis
     - ``synth-dir``
     - 30 s
   * - floorplan, power grid, scan swap
     - ``floorplan-dir``
     - 1 s
   * - placement, chains, repair
     - ``place-dir``
     - 24 s
   * - equivalence, two jobs
     - ``equiv-dir``
     - 42 s
   * - early checks of the partition, placed DEF, both modes and corners
     - ``early-dir``
     - 3 min 51 s
   * - partition views, three corners
     - ``abstract-dir``
     - 21 s
   * - top synthesis
     - ``synth-top``
     - 13 s
   * - early checks of the top, synthesized netlist
     - ``early-top-synth``
     - 1 min 3 s
   * - SLVT count, floorplan check, failing cases
     - ``check-slvt``, ``check-slvt-case``, ``check-floorplan-dir``, ``check-floorplan-case``
     - 15 s
   * - total
     -
     - 7 min 23 s

The step times are from one run of the targets in turn; a run of ``make ci-flow`` as a whole took 6 min
8 s, as the machine was less busy. The early checks of the partition are half the time; they run every
mode at every corner. The top's placement, its floorplan check and the pictures run in ``make``
alone, which takes another minute for the top.

The check of the placed top against its floorplan and the failing floorplan case were seen to fail as
they should: the bad DEF in tests/cases turns a macro R90, puts a PCS pin and a scan input on the spine
edge and has no chains, and the check reports six faults.

Whole CI run with coverage
--------------------------

``.ci/run`` on a clean clone of 3ed02b6, with an empty HOME, passed all 12 steps in 61 minutes 31 s,
while the top's whole sign-off run shared the machine with ``-j 8``. The limit is 180 minutes. The
steps that took longest were sign-off's checks of the top with its mutants (29 min 13 s), the flow
with the partition's scan-shift check (13 min 45 s), coverage of both levels (7 min 32 s) and sign-off's
checks of the partition (6 min 54 s). No run on an idle machine was timed after coverage joined CI.
