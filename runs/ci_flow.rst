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

Steps side by side
------------------

``make ci`` runs its steps side by side on all of the machine's cores. With ``CI_THREADS`` set below
that (8 of 15, say, beside a layout run), ``scripts/ci.sh`` holds every process of CI to that many cores
with ``taskset``, so layout runs keep the others. The top's sign-off checks
with its mutants are the longest chain, so they start first, as soon as the kit is set up, and keep the
normal priority. Every other step runs under ``nice`` and takes the cores that the chain leaves free. The
top's sign-off run is given all of CI's cores, which its mutant runs use at the end, once the other steps are
done. Inside the flow step, the partition's equivalence, early checks, views and scan shift and the top's
synthesis run side by side under ``make -j 3``, and the SLVT count waits for the last netlist it reads, so it
still reads the same 44 files.

``.ci/run`` on a clean clone of 35e1610, with an empty HOME, passed all 12 steps in 24 minutes 3 s. The
same steps one after the other, on a clean clone of b40c247, took 46 minutes 40 s. No sign-off run shared
the machine with either, but other work did. Beside the run of b40c247 the router ran clock-tree
experiments on the top, and STA scripts of the repeater pitch and the model comparison, the hand-off check
and bench simulations ran, for a load average of 6.6. Beside the run of 35e1610 the router's layout runs,
bench simulations and bench builds took 3 cores on average, and the load average was 13.3, CI's own
threads included. The benches gained runs and cases between the two commits. An earlier run with the same
scheduling, on the files of 35e1610, took 23 minutes 47 s under the same kind of load. Neither figure is
from an idle machine.

.. list-table::
   :header-rows: 1

   * - Step
     - One after the other, b40c247
     - Side by side, 35e1610
   * - ``kit``
     - 2 s
     - 2 s
   * - ``model``
     - 7 s
     - 4 s
   * - ``unit-decoder``, ``unit-partition``, ``unit-retry``, ``unit-top``
     - 48, 34, 53 and 38 s
     - 57, 31, 57 and 60 s
   * - ``xcheck``, ``xcheck-case``
     - 6 and 4 s
     - 11 and 6 s
   * - ``signoff-dir``
     - 5 min 35 s, on 15 cores
     - 9 min 7 s, on 4 cores
   * - ``signoff-top``
     - 22 min 16 s, on 15 cores
     - 24 min 0 s, on 8 cores
   * - ``coverage``
     - 5 min 31 s, the levels in turn
     - 7 min 5 s, both levels at once on 2 and 4 cores
   * - ``flow``
     - 10 min 6 s
     - 8 min 33 s, under ``make -j 3``
   * - total
     - 46 min 40 s
     - 24 min 3 s

The top's mutants set the time, and the tool fixes most of their chain. In the run of 35e1610 sign-off
elaborated the top in 4.7 minutes, built the mutated bench in Verilator in 5.0 and compiled it on 4 jobs in
5.9, each of these on one core but the compile. The 50 mutants then took 8.2 minutes on 8 cores,
where they had taken 6.0 minutes on 15. Every other step had ended 16 minutes into the run, so the
remaining 8 minutes ran that one step alone. The aim of 20 minutes is missed by about 4, and under an
8-core cap it can only come from shorter bench runs or fewer survivors, since a survivor takes every
run of the bench.

Each bench is built once per check and reused for its runs: sign-off builds the RTL bench, the mutated
bench and the coverage bench once each, and the unit benches build once and run every test and seed on
that build. The four-state checks compile in the simulator at each run, but a run takes about half a
second, so a shared build would save nothing. CI was not timed beside a whole sign-off run.

Clean clone of dd58c77, beside a whole sign-off
-----------------------------------------------

``.ci/run`` on a clean clone of dd58c77, with an empty HOME, passed all 13 steps in 28 minutes 12 s of
wall time (1,692 s in CI's own count, on 8 threads). It shared the machine with the ``make signoff`` of
another clean checkout of the same commit, whose partition sign-off (``-j 8``) ran during the first 25
minutes and whose top sign-off then began. The 13th step, ``bench-gates``, runs both benches with the
project's clock-gate model (a5c762d) and took 19 min 1 s; ``signoff-top`` took 22 min 23 s,
``signoff-dir`` 14 min 42 s, ``flow`` 9 min 9 s and ``coverage`` 8 min 9 s, the unit benches, the model
and the four-state checks under a minute each. The machine was not idle, so the figure is an upper
bound for this commit rather than its time alone; the 20-minute aim is missed under this load.

Clean clone of d6c01e6, alone
-----------------------------

``.ci/run`` on a clean clone of d6c01e6 (the files of dd58c77 with later records, two own scripts and
the pending list), with an empty HOME and nothing else running on the machine, passed all 13 steps in
17 minutes 47 s of wall time (1,066 s in CI's own count, on 8 threads): ``signoff-top`` 17 min 24 s,
``bench-gates`` 13 min 4 s, ``signoff-dir`` 5 min 30 s, ``flow`` 4 min 41 s, ``coverage`` 4 min 18 s,
the rest under a minute each. That is inside the 20-minute aim.

A clean clone of d4079fe, started right after a whole ``make signoff`` ended and beside one picture
stage for its first minutes, passed its 13 steps in about 32 minutes (15:35 to 16:07 by the log's
times); the top's sign-off step took 1,614 s and the clock-gate bench step 1,329 s, in parallel. That
is over the 20-minute aim and well inside the 180-minute limit; the 17 min 47 s of d6c01e6 was measured
with the machine otherwise idle.

CI now takes every core unless ``CI_THREADS`` holds it to fewer (e0b2389). ``.ci/run`` on a clean clone
of 865780e, with an empty HOME, passed its 13 steps in 33 min 12 s of wall time (1,992 s in CI's own
count, on 15 threads). For its first 28 minutes it shared the machine with the power-ratio step of a
whole ``make signoff``, whose gate-level simulations kept one or two cores busy.

.. list-table:: Steps of the CI run of 865780e
   :header-rows: 1

   * - Step
     - Time
   * - ``signoff-top`` (lock, design, bench, mutants)
     - 1,989 s
   * - ``bench-gates``
     - 1,336 s
   * - ``signoff-dir``
     - 805 s
   * - ``flow``
     - 676 s
   * - ``coverage``
     - 545 s
   * - unit benches, model, four-state checks
     - 7 to 128 s each

The top's sign-off step is the longest chain, as before, and took longer than on 8 threads beside the
other steps (1,614 s on d4079fe), so the extra cores did not shorten it under this load.

A second clean clone, of 0203588, ran with nothing else on the machine and passed its 13 steps in 29 min
28 s of wall time (1,768 s in CI's own count, on 15 threads): ``signoff-top`` 1,765 s, ``bench-gates``
1,177 s, ``signoff-dir`` 654 s, ``flow`` 518 s, ``coverage`` 433 s, the rest under 100 s each. That is
over the 20-minute aim. The top's sign-off step, whose mutant runs follow its bench, is the whole critical
path, and it has grown from 17 min 24 s on d6c01e6 as the benches gained runs; more cores do not shorten
it, so meeting the aim needs that step split or its bench runs shortened.

Clean clone of aa6318e, alone, with the mutant proof
----------------------------------------------------

The top's sign-off step was split for one commit (e2833d5) into a run of the mutant check and a run of
the lock, design and bench checks. The CI run of 0203588 shows that sign-off already starts its bench
and mutant checks in the same second and runs them side by side, so the split could shorten nothing;
aa6318e puts the step back as it was. It also adds the ``proof`` step (``make proof-mutants``, the
k-induction proof of the frame parser's line-350 mutant, ``mutant_tests.rst``).

``.ci/run`` on a clean clone of aa6318e, started with ``env -i`` and an empty HOME, with nothing else
running on the machine, passed its 14 steps in 24 min 40 s of wall time (1,480 s in CI's own count, on
15 threads).

.. list-table:: Steps of the CI run of aa6318e
   :header-rows: 1

   * - Step
     - Time
   * - ``signoff-top`` (lock, design, bench, mutants)
     - 1,477 s
   * - ``bench-gates``
     - 923 s
   * - ``signoff-dir``
     - 519 s
   * - ``flow``
     - 390 s
   * - ``coverage``
     - 365 s
   * - ``unit-retry``, ``unit-decoder``, ``unit-top``, ``unit-partition``
     - 83, 63, 56 and 34 s
   * - ``proof``, ``xcheck``, ``xcheck-case``, ``model``, ``kit``
     - 18, 7, 6, 4 and 3 s

The top's mutant check is still the whole critical path (1,469 s of the step's 1,477). By its files'
times, sign-off spent about 2 minutes reading the RTL, 2 more writing the mutated design (a 21 MB
netlist of all eight partitions with every mutant in place), 7 minutes verilating it, 8 minutes
compiling the model with its own fixed four jobs, and 4 minutes on the mutant runs. Only the last part
depends on the bench, and it runs on all cores already; the rest is sign-off's own build of the design,
which the project can't shorten without dropping the check. The run is 4 min 48 s shorter than the one of
0203588 on the same files of the bench and the design, so the machine's load explains part of the
spread between runs. The 20-minute aim is still missed by about 5 minutes.

A clean clone of dfcd62d (the same CI steps, with a new measurement script and the opt-in leaf-trim
trial, which CI does not run), started the same way with nothing else of the project's running,
passed its 14 steps in 31 min 7 s of wall time (1,867 s in CI's own count): ``signoff-top`` 1,864 s,
``bench-gates`` 1,258 s, ``signoff-dir`` 646 s, ``flow`` 498 s, ``coverage`` 441 s, ``proof`` 29 s.
Every step took 20 to 40% longer than on aa6318e an hour before, on the same commands, so two runs
of the same steps on this machine spread from about 25 to 31 minutes; both are over the 20-minute aim.

A clean clone of af9aaea (the same CI steps; the commits since dfcd62d add layout measurements,
comparisons and opt-in trials that CI does not run), started with ``env -i PATH="$PATH" HOME=`` and
``.ci/run``, passed its 14 steps in 27 min 40 s of wall time (1,660 s in CI's own count). The last
20 minutes of a ``make signoff`` (its gate-level power runs) shared the machine with its first
20 minutes. Steps: ``signoff-top`` 1,658 s, ``bench-gates`` 1,105 s, ``signoff-dir`` 699 s, ``flow``
517 s, ``coverage`` 460 s, ``unit-retry`` 121 s, ``unit-decoder`` 86 s, ``unit-top`` 72 s,
``unit-partition`` 38 s, ``proof`` 24 s. The 20-minute aim is still missed, by about 8 minutes on this
run, with the top's sign-off step as the whole critical path.

A clean clone of b970a2c (the crossing check and its case, which CI does not run, and records), started
with ``env -i PATH="$PATH" HOME= CI_THREADS=8`` and ``.ci/run`` on an otherwise idle machine, passed its
14 steps in 31 min 26 s of wall time (1,886 s in CI's own count) on 8 of the 15 cores. Steps:
``signoff-top`` 1,884 s, ``bench-gates`` 1,186 s, ``signoff-dir`` 594 s, ``flow`` 489 s, ``coverage``
413 s, ``unit-retry`` 72 s, ``unit-decoder`` 71 s, ``unit-top`` 52 s, ``unit-partition`` 42 s,
``proof`` 17 s. Held to 8 cores, the top's sign-off step is again the whole critical path, and the
20-minute aim is missed by about 11 minutes; on all 15 cores the earlier runs took 24 min 40 s to
31 min 7 s.

A clean clone of d633bae (records and the pending list changed since b970a2c), started with
``env -i PATH="$PATH" HOME=`` and ``.ci/run`` on all 15 cores of an otherwise idle machine, passed its
14 steps in 25 min 22 s of wall time; ``signoff-top`` took 1,520 s and ``bench-gates`` 1,018 s.

A clean clone of b28a70f (the five RTL repairs, their tests and the new layouts' records), started with
``env -i PATH="$PATH" HOME=`` and ``.ci/run`` on all 15 cores, passed its 14 steps in 15 min 30 s of
wall time (930 s in CI's own count). Only a small document edit ran beside it. Steps: ``signoff-top``
928 s, ``bench-gates`` 776 s, ``signoff-dir`` 366 s, ``flow`` 296 s, ``coverage`` 260 s,
``unit-partition`` 82 s, ``unit-retry`` 47 s, ``unit-decoder`` 41 s, ``unit-top`` 35 s, ``proof``
14 s. The machine was replaced between d633bae and this run, and every step runs faster on it (the
top's sign-off step 928 s against 1,520 s). This run meets the 20-minute aim. It is one run, and
the earlier ones on the previous machine did not.


``.ci/run`` on a clean clone of 684a81c, with an empty HOME, passed all 14 steps in 19 min 16 s (1,156 s
in CI's own count, on 15 threads), inside the 20-minute aim. No other run shared the machine.
``bench-gates`` (1,153 s) was the critical path, with the three new top runs; ``signoff-top`` took 920 s.

``.ci/run`` on a clean clone of e13354c (the third line-order pass, with the bench of 12 sign-off runs
and the listed miss), started with ``env -i PATH="$PATH" HOME= CI_THREADS=7`` while the partition's
and the top's whole sign-off runs used the other cores, passed all 14 steps in 63 min 46 s (3,826 s in
CI's own count, on 7 threads). ``bench-gates`` (2,548 s) was the critical path: each Verilator build of
the top bench took about 38 minutes beside the sign-off runs, against 10 to 18 on an idle machine;
``signoff-top`` took 1,276 s. ``bench-gates`` counted 13 top runs passed and ``disarm_progress`` as a
listed miss, and 10 partition runs passed. The 20-minute aim was not met on this run, which shared the
machine; no idle-machine run was made on this commit.

``.ci/run`` on a clean clone of 1742c38 with an empty HOME, on all 15 cores of an otherwise idle machine,
passed all 14 steps in 44 min 9 s (2,649 s in CI's own count). ``bench-gates`` (2,647 s) was the whole
critical path; ``signoff-top`` took 1,023 s, ``signoff-dir`` 442 s, ``coverage`` 333 s and ``flow``
270 s. The top bench's build compiles one generated file of 79 MB (``Vlrc_top_tb___024root__0.cpp``)
in about 38 minutes on one core, against 1,153 s for the whole step on 684a81c. A trial build with
Verilator's ``--output-split 20000 --output-split-cfuncs 2000`` wrote 112 files but left that one file
as large, and was stopped after 12 minutes of compiling it; it is not in the tree. The 20-minute aim is
missed by about 24 minutes; the 180-minute limit is met.

Top bench build
---------------

The top bench's Verilator build is what held CI at 44 minutes on 1742c38. Verilator turns the initial
blocks of ``lrc_top_tb`` into one C++ coroutine of 902,000 lines
(``_eval_initial__TOP__Vtiming__3__1`` in ``Vlrc_top_tb___024root__0.cpp``, 78.9 MB), because every
task and function that they call is inlined, and each ``src_*`` helper expands into eight copies of its
``pcs_source`` function. A coroutine can't be split into smaller functions, so output splitting leaves
it whole, and the compiler spends nearly the whole build optimizing it at ``-Os`` on one core.

``tests/run_bench.sh`` now verilates and compiles in two steps. Every generated file over 20 MB is
moved from Verilator's fast classes to its slow ones, which are compiled without optimization and with
their own precompiled header, and the design's evaluation code keeps ``-Os``. Only the top bench has such
a file, and the partition bench's compile commands are unchanged. The script prints the file that it
moves.

.. code-block:: text

   building lrc_top_tb in Verilator
   verilated in 63 s
   compiling Vlrc_top_tb___024root__0.cpp without optimization
   built in 210 s

Both builds ran on the 15-core machine under ``taskset`` on 3 cores with Verilator's ``-j 3``. Another
checkout's build of the same bench shared the machine during both, and a second build after the change
ran at a load average of about 16.

.. list-table:: Top bench build, ``-j 3`` on 3 of 15 cores
   :header-rows: 1

   * - Build
     - Time
     - 14 top runs, script's total
   * - before, ``--binary`` with the default ``-Os``
     - 2,475 s
     - 19,589 ms
   * - after, the 78.9 MB file without optimization
     - 210 s and 235 s
     - 23,618 ms

The other ways were tried on the same files first. With ``--output-split 20000 --output-split-cfuncs
2000`` the file stayed at 78.9 MB, and with ``-fno-inline-funcs-eager`` or ``--unroll-count 1`` at
78.6 MB. With ``-fno-inline-funcs`` verilation fails (``IMPURE``), because the bench's helpers reach
the PCS sources by hierarchical reference. Compiled alone, the file took 2 min 42 s at ``-O0`` (5 GB
peak memory) and was still compiling at ``-O1`` after 37 minutes, when it was stopped. ``-CFLAGS -O0``
for the whole model built in 239 s on 2 jobs, but ``arm_order`` then ran for 20.4 s against 5.3 s. The
X settings were not tried, since the file holds no design code.

Every run of both benches (``bash tests/run_bench.sh top`` and ``dir``) gave the same verdicts before
and after: 13 top runs pass and ``disarm_progress`` fails as its listed miss, and 10 partition runs
pass. Each run's log is identical apart from Verilator's closing walltime and speed lines, so the
FIGURE lines match too (top ``workload`` and ``idle`` ``power_from_ns 376 power_to_ns 6758``,
``workload`` ``codeword_cycles 34 decode_latency_cycles 72``, and at the partition 18 and 7674 ns with
the same cycles). The top runs take a few seconds longer, as the test sequence now runs unoptimized.
Run back to back on one core, twice, the 14 runs took 19.4 and 27.1 s before and 21.0 and 29.9 s
after. The partition bench built in 59 s before and 75 s after on the same commands, which only the
machine's load separates.

No CI run was made with the change, so its effect on the 44 minutes of 1742c38 is not measured. The
sign-off command's own bench builds (bench, mutants, coverage) do not use this script and were not
changed, and ``make bench-sim`` was not run.

CI after the fourth pass
------------------------

A clean clone of 7f853bd (``git clone``, then ``env -i PATH=$PATH HOME= .ci/run``) passed 14 of 14
steps in 25 min 7 s on the idle machine (15 threads). ``bench-gates``, which builds the top bench
through ``tests/run_bench.sh``, took 582 s; it took 1,174 s in a run on 4a1233a that shared the machine
with the top's sign-off. The longest step is now ``signoff-top`` at 1,504 s: sign-off's bench,
coverage and mutant checks of the top build their own simulations, so the bench script's change does
not reach them. The aim of 20 minutes is missed by 5 minutes.

.. code-block:: text

   ci:   signoff-top     passed   1504 s
   ci:   signoff-dir     passed    689 s
   ci:   coverage        passed    591 s
   ci:   bench-gates     passed    582 s
   ci:   flow            passed    369 s
   ci: 1507 s in all, on 15 threads
   14 passed, 0 failed

The run on 4a1233a failed its ``proof`` step in 0 s: the guard of ``tests/proof/shadow.py`` found the
lines that name the parser's second-frame chain moved by the fourth pass, and stopped. 7f853bd's
parent follows the new lines, and the proof passed in 17 s.
