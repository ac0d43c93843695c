Releases
========

After release 1.3
-----------------

The RTL of 1270ff8 mends five faults that release 1.3 carries, the Clause 91 type nibble in the
transcoding, the retry timers' clear and the tracker's arm changes in line order, abandoned codewords
under a frame, and the core reset's assertion into ``reg_clk`` (``runs/rtl_repairs.rst``), and puts
every arm change in line order against the other direction's NAKs, replays and replies
(``runs/line_order.rst``). Both levels were laid out again from the files of 337129f and signed off
whole in one ``make signoff``: ``SIGNOFF PASS lrc_dir`` (run 90) and ``SIGNOFF PASS lrc_top`` (run 92).
Two of the project's own clock checks fail on that top at SS (the partition clock pins 33.2 ps apart
against 25, the port registers up to 34.0 ps from the top's mean against 30), and stand in
``signoff/pending``. Sign-off's release runs (``--release``) have not been run on these layouts, so no
release number is given yet, and the hand-off of release 1.3 does not carry the repairs.

Release 1.3
-----------

Release 1.3 of Kecskemet-LRC is the commit 041ac0d, with the RTL of 0f8b4eb and the layout of 3eff134,
as in releases 1.1 and 1.2. It is the first release whose own commit was rebuilt from a clean checkout
and signed off whole: ``make signoff`` on a clean clone of 041ac0d gave ``SIGNOFF PASS`` at both levels
(runs 73 and 74, ``runs/top_signoff.rst``) with every figure of runs 69 and 70, and the same layouts
byte for byte. The block is signed off; three of the project's own plan items stay open (below).

What was run
~~~~~~~~~~~~

- ``make signoff`` on a clean clone of 041ac0d, with an empty build folder: both levels from the
  committed files to GDS, the hand-off, the whole sign-off of the partition (run 73, 27 checks) and of
  the top (run 74, 28 checks), then the project's own checks, which all passed (below).
- The release runs of release 1.2 (runs 71 and 72, ``signoff run --release`` on each level) judged the
  same layouts: the DEF files, netlists and views of runs 73 and 74 equal those byte for byte, and
  ``make gds-compare`` finds the GDS files equal with only their time stamps left out. They were not run
  again.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Whole run from a clean checkout of 041ac0d
     - Release run on the same layout
   * - ``lrc_dir``
     - ``SIGNOFF PASS`` (run 73)
     - ``SIGNOFF PASS``, 29 checks (run 72)
   * - ``lrc_top``
     - ``SIGNOFF PASS`` (run 74)
     - ``SIGNOFF PASS``, 30 checks (run 71)

Worst slack: top setup +76.1, +243.7 and +333.7 ps and hold +39.7, +19.1 and +12.2 ps at SS, TT and FF
in both modes; partition setup +78.1, +244.8 and +321.8 ps and hold +36.5, +21.8 and +10.9 ps. Every
figure of both runs' reports equals that of runs 69 and 70 (the bench's wall time aside), so the
README's figures stand without correction.

What is open
~~~~~~~~~~~~

- ``signoff/pending`` keeps three of the project's own items, none of them a sign-off check:
  - the flow's port timing against sign-off's: outputs 28 to 92 ps stricter in the flow at SS, input
    hold up to 25.1 ps more optimistic (run 70, ``make port-compare``); the causes are found, and the
    flow change that brings the inputs within about 10 ps (trials 10 and 13 of ``runs/top_clock.rst``)
    cost 17.6 to 27.3 ps of sign-off's SS setup on those trial layouts, so it is not in this release;
  - the trim of each top clock leaf's spread above 20 ps (design review R13): twelve trials, best groups
    of about 39 ps at the tree stage, not in the layout;
  - the fixed repeater sites: not built; the bound that they serve holds (longest top signal net
    145.8 um against 175 um, ``make measure-wires``) and no slew limit is broken.
- CI takes 25 to 31 minutes on a clean clone against an aim of 20 (``runs/ci_flow.rst``).
- Sign-off still counts the top's five mutant survivors (28 of 30 and 17 of 20, above the bars): three
  are caught by the project's clock-gate benches, and two are proved to change no output.
- The known limitations of ``doc/interface.rst`` and the other weaknesses that the README lists.

Hand-off
~~~~~~~~

``make handoff`` in the same ``make signoff`` built the folder from the layouts of runs 73 and 74 and
checked it; its manifest equals release 1.2's but for the two GDS checksums, whose files differ only in
their time stamps (``runs/handoff.rst``).

How to build it again
~~~~~~~~~~~~~~~~~~~~~

From a clean checkout of 041ac0d, ``make signoff``; then, one after the other::

    signoff run signoff/lrc_dir.toml --release --out build/signoff/dir_release -j 8
    signoff run signoff/lrc_top.toml --release --out build/signoff/top_release -j 8

The commits after 041ac0d add checks, comparisons and opt-in trials (``make measure-wires``, ``make
port-compare``, ``make gds-compare``, and the ``LEAF_TRIM`` and ``SDC_AFTER_PARASITICS`` settings of the
layout scripts) and the records of this page. Without those settings the layout scripts write the same
layouts byte for byte (checked on the top, from the tree stage to the final stage, with the scripts of 1558131; the trim file is read only where ``LEAF_TRIM`` is set).
At 076f285 ``make measure-wires`` also fails on a net that crosses a partition; on this release's top it
finds none (run 77), and the plan's fixed repeater sites stay in the list of open items as not built, with that figure
(``doc/plan.rst``, Crossings). The list also gains CI's time, over its 20-minute aim.

Release 1.2
-----------

Release 1.2 of Kecskemet-LRC is the commit that carries this entry, with the RTL of 0f8b4eb and the
layout of 3eff134, as in release 1.1. It adds sign-off's release runs of both levels and
the proof of the last open mutant. The block is signed off: both levels pass their whole sign-off and
the release bars, and every check that the project runs passes; three of the project's own plan items
stay open (below).

What was run
~~~~~~~~~~~~

- ``make signoff`` on a clean checkout of 3eff134 (release 1.1): runs 69 and 70 and every own check.
- ``signoff run signoff/lrc_top.toml --release`` on run 70's layout (run 71): ``SIGNOFF PASS lrc_top``,
  30 checks passed, among them ``record`` (its 19 figures equal run 70's). 2 h 5 min.
- ``signoff run signoff/lrc_dir.toml --release`` on run 69's layout (run 72): ``SIGNOFF PASS lrc_dir``,
  29 checks passed, ``record`` with 18 figures. 37 min.
- ``make proof-mutants``: the frame parser's line-350 mutant is proved to change no output, by
  k-induction on a shadow model, and a control model with an observable change fails (20 s;
  ``runs/mutant_tests.rst``). It is a CI step now.
- ``.ci/run`` on clean clones of aa6318e and dfcd62d, alone, with an empty HOME: 14 of 14 steps passed
  in 24 min 40 s and in 31 min 7 s (``runs/ci_flow.rst``).

Both release runs judged the layouts that the clean checkout of 3eff134 built; the records are in
``runs/top_signoff.rst`` (runs 71 and 72). A second ``make signoff`` from a clean checkout of this
release's commit was not made: it takes about four hours. The commits after 3eff134 change no RTL,
constraint or sign-off configuration; the layout scripts gained only a leaf-trim trial that runs where
``LEAF_TRIM`` is set, and without it the tree stage writes the same layout byte for byte.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Whole run
     - Release run
   * - ``lrc_dir``
     - ``SIGNOFF PASS`` (run 69)
     - ``SIGNOFF PASS``, 29 checks (run 72)
   * - ``lrc_top``
     - ``SIGNOFF PASS`` (run 70)
     - ``SIGNOFF PASS``, 30 checks (run 71)

Worst slack in the release runs: top setup +76.1, +243.7 and +333.7 ps and hold +39.7, +19.1 and +12.2
ps at SS, TT and FF in both modes; partition setup +78.1, +244.8 and +321.8 ps and hold +36.5, +21.8
and +10.9 ps. IR drop 0.746% (top, VSS) and 0.475% (partition, VSS). The README's targets table gives
every figure with its run.

What is open
~~~~~~~~~~~~

- ``signoff/pending`` keeps three of the project's own items, none of them a sign-off check: the flow's
  timer reads the output ports about 77 ps stricter than sign-off at SS (cause known, not closed), the
  trim of each top clock leaf's spread above 20 ps is not built (the top's flops spread from 772.0 to
  876.4 ps at SS), and the fixed repeater sites are not built (no slew violation without them). None
  has had three attempts.
- CI takes 25 to 31 minutes on a clean clone, over the 20-minute aim; sign-off's own build of the
  mutated top is most of it.
- Sign-off still counts the top's five mutant survivors (28 of 30 and 17 of 20, above the bars): three
  are caught by the project's clock-gate benches, and two are proved to change no output
  (``rs_delay_buffer.v`` line 77 and ``frame_parser.v`` line 350).
- The known limitations of ``doc/interface.rst`` and the other weaknesses that the README lists.

Hand-off
~~~~~~~~

As in release 1.1: ``make handoff`` builds it from the layouts of runs 69 and 70 (29 files and a
manifest, ``runs/handoff.rst``).

How to build it again
~~~~~~~~~~~~~~~~~~~~~

From a clean checkout of the release commit, ``make signoff`` builds both levels, the hand-off and the
whole sign-off of each level with the project's own checks. The release runs are then, one after the
other::

    signoff run signoff/lrc_dir.toml --release --out build/signoff/dir_release -j 8
    signoff run signoff/lrc_top.toml --release --out build/signoff/top_release -j 8

Release 1.1
-----------

Release 1.1 of Kecskemet-LRC has the RTL of 0f8b4eb and the layout and flow files of 3eff134, on which a
``make signoff`` ran from a clean checkout (runs 69 and 70, ``runs/top_signoff.rst``). The commits after
3eff134 change only documents, run records, the CI script and the proof set-up of ``tests/proof``, so a
clean checkout of the release rebuilds the same layouts. This page says what was run, what passes, what
stays open, what the hand-off holds and how to build it again.

What was run
~~~~~~~~~~~~

- ``make signoff`` on a clean checkout of 3eff134: both levels from the committed files to GDS, the
  hand-off views and folder, the whole sign-off of the partition (run 69) and of the top (run 70) one
  after the other, then the project's own checks. The layouts it built equal byte for byte those of the
  working build (run 68).
- ``signoff run signoff/lrc_top.toml --only timing`` on the same top layout in the working build (run
  68): setup +76.1 ps, hold +12.2 ps.
- The release runs (``signoff run --release``) were not made on this layout, because the whole top
  run takes about two hours and did not fit beside the ``make signoff``. The partition's inputs are
  unchanged since release 1.0, so its release run 54 applies to the same layout; the top has no release
  run.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Open items
   * - ``lrc_dir``
     - ``SIGNOFF PASS lrc_dir`` (run 69), and with the release bars on the same layout (run 54)
     - none
   * - ``lrc_top``
     - ``SIGNOFF PASS lrc_top`` (run 70), 28 checks passed; no release run
     - none in sign-off; three of the project's own items (below)

On the top, run 70 reads setup +76.1 ps at SS, +243.7 ps at TT and +333.7 ps at FF, hold +39.7, +19.1
and +12.2 ps in both modes, 18.5 ps of port-register skew, a static IR drop of 0.746%, no DRC marker and
no routing violation, and LVS passes. The project's own checks in the same ``make signoff`` all pass:
equivalence, SLVT, gated flops, the floorplan check, scan shift of both levels, the measurements of both
levels (the partition clock pins within 8.5 ps at SS), flat timing and the power ratio. The README's
targets table gives every figure with its run.

What is open
~~~~~~~~~~~~

- ``signoff/pending`` keeps three of the project's own items, none of them a sign-off check: the flow's
  timer reads the output ports about 77 ps stricter than sign-off at SS (cause known), the trim of each
  top clock leaf's spread above 20 ps is not built (the top's flops spread from 772.0 to 876.4 ps at SS),
  and the fixed repeater sites are not built (no slew violation without them).
- No release run of the top was made, so the top is signed off by its whole run (run 70) and not with
  the release bars.
- The weaknesses that the README lists: the surviving mutants with their reasons (the frame parser's
  line-350 mutant is neither caught nor proved), the known limitations of ``doc/interface.rst``, and the
  layout's sensitivity to small changes.

Hand-off
~~~~~~~~

The hand-off is as in release 1.0 below, built from the layouts of runs 69 and 70 by ``make handoff``
(``runs/handoff.rst``): 29 files and a manifest.

How to build it again
~~~~~~~~~~~~~~~~~~~~~

As for release 1.0 below, from a clean checkout of the release commit::

    make signoff

Release 1.0
-----------

Release 1.0 of Kecskemet-LRC is the commit dd58c77, with the RTL of 0f8b4eb. It is **not signed off**:
the partition is, the top is not. This page says what was run on that commit, what passes, what stays
open, what the hand-off holds and how to build it again. The run records are ``runs/top_signoff.rst``
(sign-off runs 52 and 53), ``runs/top_lanes.rst`` (layout run 48) and ``runs/ci_flow.rst``.

What was run
~~~~~~~~~~~~

- ``make signoff`` on a clean checkout of dd58c77: both levels from the committed files to GDS, the
  hand-off views and folder, the whole sign-off of the partition (run 52) and of the top (run 53) one
  after the other, then the project's own checks. The layouts it built equal byte for byte those of the
  working build (partition run 22, top run 48).
- ``.ci/run`` on another clean clone of dd58c77, with an empty HOME: 13 of 13 steps passed.
- ``signoff run signoff/lrc_dir.toml --release`` on the same partition layout in the working build (run
  54): ``SIGNOFF PASS lrc_dir``, 29 checks passed with the release bars, the recorded figures among
  them. The top's release run was not made: a release run allows nothing open, and the top's IR drop
  is open, so that run could only fail.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Open items
   * - ``lrc_dir``
     - ``SIGNOFF PASS lrc_dir`` (run 52), and with the release bars (run 54)
     - none
   * - ``lrc_top``
     - ``SIGNOFF OPEN lrc_top`` (run 53): 27 checks passed, ``ir`` open
     - static IR drop, 11.02% on VDD and 9.79% on VSS against 1.4%

The project's own checks in the same ``make signoff``: equivalence, SLVT, gated flops, scan shift of
both levels, the partition's measurements, flat timing and the power ratio pass. Two fail on the top:
``check-floorplan`` (the west block 38.8% full at placement against its 45% lower bound, and a bogus
pin from a fault in the check, fixed since in 916c2ad) and ``measure-top`` (spine cluster 1 at 72.7% of
its fence against 68%), so ``make signoff`` ended with an error after every check had run.

What is open
~~~~~~~~~~~~

- The top's supply grid (``signoff/pending``, ``lrc_top:ir:*``). Sign-off draws each partition's power at
  the middle of its M6 supply straps; the top's M8 and M9 straps are too sparse and narrow to carry it
  from the bump columns. A grid with denser M8, wider M9 and an M7 strap on each partition's middle line
  reads 1.99% on VDD and 3.00% on VSS by the project's estimate and keeps the top's timing closed in a
  trial layout, but is not in the flow and has not been judged by sign-off.
- Spine cluster 1 at 72.7% of its fence against at most 68% (``signoff/pending``,
  ``top_spine_utilization``), and the west block 38.8% full at placement against the floorplan check's
  45% (``top_west_block_fill``).
- The weaknesses that the README lists: surviving mutants with their reasons, the known limitations of
  ``doc/interface.rst``, the fill of the spine lanes, the top's flop spread beyond its port registers,
  and the layout's sensitivity to small changes.

Hand-off
~~~~~~~~

``build/handoff/`` holds 29 files and a manifest with the size and SHA-256 checksum of each:

- ``lrc_dir/``: GDS, abstract LEF with the open M6 band, Liberty at SS, TT and FF, the final and the
  synthesized netlist, one SPEF (the kit's one set of extraction rules serves every corner), the SDC of
  the functional and the shift mode, and the scan chains traced in the final netlist.
- ``lrc_top/``: the same for the top, whose GDS holds the partition's layout in all eight places, and
  the 228 bump positions.
- ``kit/``: the script that builds the SLVT-free technology set-up from the installed kit, and the list
  of every library and view that it leaves out.
- ``doc/``: the integration notes and the interface specification.

``scripts/check_handoff.py`` checks the folder: every file listed and present with its size and
checksum, no SLVT cell or library name in any file and no SLVT implant shape in either GDS, and the
partition's layout in all eight places of the top's GDS.

How to build it again
~~~~~~~~~~~~~~~~~~~~~

From a clean checkout of dd58c77, with the tools that ``tools/README.rst`` names and the machine's
``signoff`` command::

    make signoff

builds both levels, the views, the hand-off and the pictures, runs both sign-offs (about 36 GB each, one
after the other) and the project's own checks. ``make gds-dir``, then ``make abstract-dir``, then
``make signoff-layouts`` build the layouts and the hand-off without the sign-off runs; the partition's
views must come from its routed layout, so ``abstract-dir`` runs in a make call of its own after
``gds-dir``.
