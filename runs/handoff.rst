Hand-off of both levels
=======================

``make handoff`` packed the closed layouts as they stood in build/ (the partition of run 22, signed
off in runs 23 and 31, and the top of run 27) into one folder of 29 files and 837 MB, and checked it. It
passed on the files of ae2c180, built into build/h3_handoff (``make handoff HANDOFF=build/h3_handoff``).
The check was seen to refuse a hand-off with a listed file missing and one with SLVT cells planted in a
netlist. The partition's timing models agree with its routed timing within 10.6 ps at every corner,
once both are timed with a propagated clock.

What was missing before
-----------------------

The earlier target copied the views but left out the SLVT-free set-up, the scan chains and the bump
positions, wrote checksums without sizes, and checked nothing. Its prerequisites were the layouts
themselves, so a change to any flow script made it rebuild the top. The target now takes the layouts
as order-only inputs and stops on a missing source instead, and ``make signoff`` builds the top's views
before it. The folder holds:

- both GDS, the top's with the partition's layout in all eight places
- the partition's abstract with its open M6 band, and the top's abstract
- Liberty at SS, TT and FF of both levels
- the final and synthesized netlists and one SPEF of each level (the kit has one set of extraction
  rules, which serves every corner, and the manifest says so)
- the SDC of every mode in constraints/ (``func`` and ``shift`` of each level)
- the scan chains traced in the final netlists, and the 228 bump positions from the sign-off
  configuration
- scripts/kit_setup.sh and doc/kit_removed.csv, the 135 platform files that the set-up leaves out (29
  of them SLVT), written by scripts/kit_removed.sh from the built kit
- doc/integration.rst and doc/interface.rst
- ``MANIFEST``, with the size and SHA-256 checksum of every file

The check
---------

scripts/check_handoff.py fails on a required file that the manifest does not list, a listed file that
is missing or differs in size or checksum, and a file that the manifest does not list. It scans every
file for SLVT cell names (``*_ASAP7_75t_SL``) and every design file for SLVT library names, and both GDS
for shapes on the SLVT implant layer (97/0, which the SLVT cell GDS of the platform uses 218 times).
It checks that the top's GDS places ``lrc_dir`` eight times and that this cell equals the partition's
own GDS, that the abstract blocks M6 only from 43.2 um, and that each netlist's scan flops are the ones
that its chain list holds. The hand-off target also fails where doc/kit_removed.csv differs from the
list that the built kit gives. From the passing run::

    check_handoff: ok   lrc_top.gds places lrc_dir 8 times
    check_handoff: ok   lrc_dir in lrc_top.gds is the partition's layout (1484950 instances, (0,0;872640,596160))
    check_handoff: ok   lrc_dir.lef blocks M6 from y = 43.2 um
    check_handoff: ok   lrc_dir.chains.json lists all 11826 scan flops in 16 chains
    check_handoff: ok   lrc_top.chains.json lists all 8389 scan flops in 136 chains
    check_handoff: PASS, 29 files in build/h3_handoff

``make handoff-case`` builds two bad copies of the folder from hard links. In the first,
``lrc_top_TT.lib`` is deleted. In the second, every ``BUFx4_ASAP7_75t_R`` of the top's netlist is
renamed to its SLVT twin and the manifest entry is written again, so that only the SLVT rule can catch
it. Both were refused::

    check_handoff: FAIL lrc_top/lrc_top_TT.lib is listed but missing
    check_handoff: FAIL lrc_top/lrc_top.v names 6005 SLVT cells and 0 SLVT libraries
    handoff-case: ok, both bad hand-offs were refused

scripts/kit_removed.sh also refused a copy of the kit with an SLVT Liberty file added::

    kit_removed: FAIL, build/h3_case/kit holds asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib

Timing models against the routed partition
------------------------------------------

``make model-compare`` times every port of the partition twice at each corner, each corner in sessions
of its own: once on the routed netlist with its SPEF, and once on the corner's Liberty model inside a
wrapper with the same ports. Both read the partition's functional constraints less their port drivers,
with the budgets counted from the clock pin, since the model has no flops to take a mean arrival from.

The first comparison at SS put the model 340 ps short in setup and 520 ps long in hold on every port.
The model's session had left the clock ideal, and the timer then takes the model's clock tree delay off
every check (``macro clock tree delay -341.27`` for setup and ``520.34`` for hold in its report),
because an ideal clock is assumed to reach the flops at no delay. With the clock propagated in both
sessions, as a routed top is timed, the differences below remain. A negative difference means that
the model is the more pessimistic.

.. list-table:: Largest differences over the 620 timed ports, model less routed
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Ports within 1 ps (setup, hold)
   * - SS
     - -4.7 ps (``pcs_valid``)
     - -10.6 ps (``cfg_arm``)
     - 617, 615
   * - TT
     - -3.4 ps (``pcs_start``)
     - -5.5 ps (``cfg_arm``)
     - 617, 617
   * - FF
     - -2.5 ps (``cfg_arm``)
     - -2.5 ps (``cfg_arm``)
     - 617, 618

No port is more than 0.5 ps more optimistic in the model than in the routed partition.

.. list-table:: Port slacks at SS from the clock pin (ps)
   :header-rows: 1

   * - Port
     - Setup, model
     - Setup, routed
     - Hold, model
     - Hold, routed
   * - ``pcs_data[0]``
     - 777.0
     - 776.9
     - -277.7
     - -277.8
   * - ``pcs_valid``
     - 578.3
     - 583.0
     - -276.6
     - -276.6
   * - ``cfg_arm``
     - 572.3
     - 576.8
     - -266.4
     - -255.8
   * - ``core_rst_n``
     - 529.5
     - 529.5
     - -290.4
     - -290.3
   * - ``cfg_rdata[0]``
     - 47.2
     - 47.6
     - 446.7
     - 447.0
   * - ``cap_rd_data[0]``
     - 33.9
     - 34.2
     - 459.0
     - 459.4
   * - ``evt_verdict_valid``
     - -88.8
     - -88.5
     - 574.6
     - 575.6
   * - ``scan_out[5]``
     - 32.8
     - 32.3
     - 467.9
     - 469.0

Counted from the clock pin, the input hold slacks and some output setup slacks are negative, because the
partition's flops are clocked about 400 ps after the pin at SS. Sign-off counts the same budgets from the
mean flop arrival, where both pass.

Not checked
-----------

- The hand-off described above was built from the top of run 27. It has since been built again from
  the top of run 48, with the clock on the north edge, by ``make handoff`` in build/ and by the
  ``make signoff`` of a clean checkout of dd58c77 (runs 52 and 53, ``top_signoff.rst``): 29 files, and
  the check passes. The top of run 48 missed its IR drop limit, so that was not a signed-off hand-off.
  The last section gives the hand-off of the signed-off layouts.
- The top's GDS was checked for the partition's layout and for the SLVT layer, not run through DRC or LVS
  again here. Its memories are empty cells, as in both layouts.
- The top's timing models were not compared with its routed timing.
- The SDCs need the sign-off command's SDC helper, which the folder does not hold.
- The chain lists come from the scan-shift run on the same final netlists, and the check compares only
  their flop counts with the netlists.

Hand-off of runs 69 and 70
--------------------------

The ``make signoff`` of a clean checkout of 3eff134 built the hand-off from the layouts that sign-off
then judged in runs 69 and 70: the partition of run 22 and the top of run 68, each built again in that
checkout. The folder was written before either sign-off run, and both runs passed. ``make handoff``
copied 29 files and wrote the manifest, and ``make handoff-check`` passed.

.. list-table::
   :header-rows: 1

   * - Folder
     - Files
     - Bytes
   * - ``lrc_dir/``
     - 12
     - 346,245,175
   * - ``lrc_top/``
     - 13
     - 464,812,532
   * - ``kit/``
     - 2
     - 14,695
   * - ``doc/``
     - 2
     - 47,609
   * - all, without ``MANIFEST``
     - 29
     - 811,120,011

From the log of that ``make signoff``::

    kit_removed: 39 files kept in build/kit, 135 left out, 29 of them SLVT
    handoff: 29 files in build/handoff
    check_handoff: ok   lrc_top.gds places lrc_dir 8 times
    check_handoff: ok   lrc_dir in lrc_top.gds is the partition's layout (1484950 instances, (0,0;872640,596160))
    check_handoff: ok   lrc_dir.lef blocks M6 from y = 43.2 um
    check_handoff: ok   lrc_dir.chains.json lists all 11826 scan flops in 16 chains
    check_handoff: ok   lrc_top.chains.json lists all 8389 scan flops in 136 chains
    check_handoff: ok   lrc_top.bumps.csv lists 1620 VDD bumps
    check_handoff: ok   lrc_top.bumps.csv lists 1770 VSS bumps
    check_handoff: PASS, 29 files in build/handoff

The views are written one corner a session. ``make abstract-dir`` wrote the partition's SS, TT and FF
models in three sessions, each reading only the ten cell libraries of its corner, and recorded a mean
clock arrival of 397.5, 289.2 and 227.4 ps at the 11,826 flops. ``make top-views`` wrote the top's
models in three sessions too, each with the ten cell libraries of its corner, the two typical memory
views and the partition's model of the same corner.

The folder was then built again by ``make handoff`` in the same build after the checkout moved to
052e7a1, whose integration notes describe runs 69 and 70; the layouts and views were not rebuilt, and the
check passed with 29 files (``check_handoff: PASS, 29 files in build/handoff``). The first build carried
the notes as committed at 3eff134, which still described the top of run 48.

The bump list gives the 252 bumps of the grid about the partitions' middle lines as the points at which
sign-off feeds each pad, 1,620 on VDD and 1,770 on VSS. The check's lines call these points bumps.

Not checked in this hand-off:

- ``make handoff-case`` and ``make model-compare`` were not run in this ``make signoff``. The partition's
  layout is that of run 22, on which the models were compared above.
- An earlier ``make signoff`` of 3bd6b17 ended during the partition's sign-off run, before any verdict.
  Its hand-off had passed the same check with 29 files of 811,319,108 bytes, on the top laid out by the
  flow of e1696a5, as in run 67.

Hand-off of release 1.3 (``make signoff`` of 041ac0d)
-----------------------------------------------------

The clean-checkout ``make signoff`` of 041ac0d (runs 73 and 74, ``top_signoff.rst``) built and checked
the folder again: ``check_handoff: PASS, 29 files in build/handoff``. Its manifest equals the one above
but for the checksums of ``lrc_dir/lrc_dir.gds`` and ``lrc_top/lrc_top.gds``, whose sizes are the same
and whose records are the same once the stream writer's time stamps are left out (``make gds-compare``).
The integration notes in that folder are 041ac0d's; the ones in this commit add the port comparison and
wire figures of run 70 and are the ones to read.
