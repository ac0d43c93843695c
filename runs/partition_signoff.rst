Partition sign-off after the parser fix and the M6 band
=======================================================

Run 23 is the whole sign-off run of the partition laid out in run 22 (``partition_band.rst``), from
the RTL with the frame parser fix of 0f8b4eb and with the bench runs ``breaks`` and ``shares``. It
ended in ``SIGNOFF PASS lrc_dir`` with 28 checks passed, and it replaces run 19, whose layout predated
the parser fix. It ran with ``-j 6`` in 52 minutes, beside the top's layout runs, and wrote its figures
to ``signoff.csv``.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 624 s
   PASS  coverage     3 of 3 items passed, 714 s
   PASS  lvs          7 of 7 items passed, 735 s
   PASS  bench        13 of 13 items passed, 795 s
   PASS  slack        36 of 36 items passed, 905 s
   PASS  routing      6 of 6 items passed, 2030 s
   PASS  ir           2 of 2 items passed, 2378 s
   PASS  drc          3 of 3 items passed, 2975 s
   PASS  mutants      2 of 2 items passed, 3095 s
   SIGNOFF PASS lrc_dir: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19 (before the fix)
     - Run 23
   * - setup slack, SS
     - +84.6 ps
     - +78.1 ps (``u_input.beat_abort`` to ``u_config.counter[3][31]``)
   * - hold slack, FF
     - +10.6 ps
     - +10.9 ps (a scan input in the retry tracker)
   * - static IR drop, VDD and VSS
     - 0.47%
     - 0.46% and 0.47% (limit 0.6%), at a delay-buffer memory
   * - power, typical corner
     - not compared
     - 84.7 mW, memories' Liberty power included
   * - cells at synthesis
     - 79,079
     - 78,724
   * - die and core
     - 32,515 and 30,947 um2
     - 32,515 and 30,947 um2
   * - routed wire
     - not compared
     - 695,400 um
   * - coverage, lines and branches
     - not run
     - 100% of 1,195 and 100% of 416
   * - mutants caught, all and control
     - 93% and 100%
     - 93.3% (28 of 30) and 100% (20 of 20)

Every slew and load is inside its limit at all three corners; the worst slew is 292.5 ps against
320 ps on a hold buffer's input at SS. The DRC deck ran on 66 of the die's 330 windows, as sign-off
samples them, and the memories are black boxes taken as their LEF pins, so their figures are estimates.

Two mutants survived, and the bench has no test for either yet:

* ``rtl/pcs_transcode.v`` line 103, the value after ``if (emit)`` inverted in the logic of
  ``u_transcode.w_last``;
* ``rtl/rs_chien_forney.v`` line 403, ``u_decoder.u_chien_forney.slot_valid`` stuck at 1.

Run 31 repeated the whole run, with ``-j 12``, on the partition's GDS as the top's run 30 read it. The
GDS had been streamed again from the same DEF after run 23, when the streaming script gained its
``blocks`` option, so the top's ``levels`` check found no passing run of the partition on that file. Run
31 ended in ``SIGNOFF PASS lrc_dir`` in 32 minutes with the same figures as run 23, and the top's
``levels`` check, run alone afterwards, passes.
