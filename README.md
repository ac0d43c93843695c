# Kecskemet-LRC

Kecskemet-LRC is the data path of a scale-up link analyzer. It taps four 100G single-lane Ethernet links
in both directions. Each of the eight link directions has its own partition, `lrc_dir`, which decodes
RS(544,514) over GF(2^10) with t = 15, rebuilds the 257b-transcoded frames, signs each frame with its
CRC-32, checks the link-level retry protocol of 8 virtual lanes against a replay shadow, and captures
beats for readout. The top level, `lrc_top`, pairs the two directions of each link, times the retry
window, combines triggers, reads captures out on 128-bit AXI4-Stream, and holds the register port.
The target is ASAP7 without SLVT at 800 MHz.

![Routed top level: eight partitions in two rows of four about the spine, the west block at the left](runs/lrc_top_route.png)

Both levels pass their whole sign-off: `make signoff` from a clean checkout of d4079fe (the layout
files of e1696a5) gave `SIGNOFF PASS lrc_dir` (run 66) and `SIGNOFF PASS lrc_top` (run 67),
`runs/top_signoff.rst`. On the top: setup +60.9 ps at SS, +243.8 ps at TT, +333.0 ps at FF; hold
+39.8 ps at SS, +19.0 ps at TT, +11.4 ps at FF in both modes; port-register skew 18.3 ps; static IR drop
0.746%; DRC 0 markers, LVS passes; 47,687 cells (logic 21,550, clock 2,567, hold 13,236, repeaters
8,538, port buffers 1,796). Of the project's own checks in the same run, flat timing, scan shift,
power ratio, gated flops, SLVT, equivalence and the floorplan check pass; `make measure-top` fails on
one target: the partition clock pins spread over 27.9 ps at SS against at most 25 (22.3 ps at TT,
20.9 ps at FF). That miss, the flow's disagreement with sign-off on the output ports, and two parts of
the plan that are not built (the clock leaves' trim and fixed repeater sites) stand in
`signoff/pending` with their figures and causes, so the block is not released as fully closed. The
table below gives the figures of that run.

## Targets and results

Each figure names its run record under `runs/` (the table of runs is `runs/runs.csv`) and the commit
whose files made it. Runs 66 and 67 are the whole sign-off of each level in `make signoff` from a clean
checkout of d4079fe (layout and flow files of e1696a5, RTL of 0f8b4eb); the top's layout is that of
run 65, rebuilt in that checkout, and the partition's that of run 22. The project's own checks in the
table ran in the same `make signoff` on those layouts. A row marked open is a miss that stands in
`signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| setup at SS, partition | 800 MHz, slack >= 0 | +78.1 ps | sign-off run 66, `top_signoff.rst` (runs 52 and 63 gave the same) |
| hold, partition | slack >= 0 | +10.9 ps at FF, +36.5 ps at SS | sign-off run 66 |
| setup at SS, top | 800 MHz, slack >= 0 | +60.9 ps (+243.8 ps at TT, +333.0 ps at FF) | sign-off run 67; flow +49.3 ps, run 65 |
| hold, top | slack >= 0 | +39.8 ps at SS, +19.0 ps at TT, +11.4 ps at FF, in both modes | sign-off run 67; flow +41.4 ps at SS, +15.0 ps at FF, run 65 |
| slew, capacitance, port buffers, top | slew 320 ps; every port buffered | met in every mode and corner | sign-off run 67 |
| port-register skew, top | 62.5 ps | 18.3 ps | sign-off run 67 |
| flow against sign-off, port slack by group | within a few ps | open: inputs within 10 ps; outputs about 77 ps more slack in sign-off than in the flow at SS (cause known, the flow is the stricter) | `scripts/port_slack.py` on run 62 beside sign-off's timing of it, `top_clock.rst`; not repeated on run 67; `signoff/pending` |
| partition clock pins, top | within 25 ps of each other | open: 27.9 ps at SS; 22.3 ps at TT, 20.9 ps at FF | `make measure-top` in run 67's `make signoff`; `signoff/pending` |
| top's port registers about the top's mean | within 30 ps | -23.2 to +0.6 ps at SS, -14.1 to -0.7 at TT, -10.6 to -0.5 at FF | `make measure-top`, run 67 |
| top's mean about the partitions' flops | within 15 ps | +1.2 ps at SS, -1.5 ps at TT, -3.4 ps at FF | `make flat-timing`, run 67 |
| flat timing across both levels, both modes | setup and hold met at SS, TT and FF | func setup +40.4 ps and hold +36.0 ps at SS, setup +223.4 and hold +21.6 at TT, setup +322.3 and hold +11.3 at FF; shift met at every corner | `make flat-timing`, run 67 |
| decode latency, last beat to verdict | at most 80 cycles, equal in all partitions | 72 cycles at P = 16, in every partition | sign-off's bench `test=workload`, runs 66 and 67 |
| codeword acceptance | one codeword every 34 cycles | 34 cycles | sign-off's bench `test=workload`, runs 66 and 67 |
| partition size | about 28,000 instances, 8 SRAMs | 78,724 cells at synthesis, 94,689 routed, 8 memories | run 22 |
| top size | about 14,000 instances, no SRAM | 22,034 cells at synthesis, 47,687 routed (logic 21,550, clock 2,567, hold 13,236, repeaters 8,538, port buffers 1,796) | sign-off run 67, flow run 65 |
| outlines | goals `die_area_um2` 32,515 and 304,811 um2 | 32,514.6 um2 (218.16 x 149.04 um) and 304,810.6 um2 (943.92 x 322.92 um) | sign-off runs 66 and 67 |
| partition utilization | 48% at the start | 53.3% of the core less the memories at the end (59.8% in sign-off's count) | `make measure-dir` on run 22 |
| top utilization | 58% for top logic at the start | at placement west block 46.9%, spine clusters 47.1%, 51.4%, 43.4% and 35.3%; at the end west block 57.8%, spine clusters 61.3%, 67.4%, 56.9% and 43.7% (at most 68%), no logic cell outside its fence | `make check-floorplan` and `make measure-top`, run 67 |
| channels and spine | at most 12 um | channels 10.8 um, spine 11.88 um | `make measure-top`, run 67 |
| flops behind clock gates | at least 92% | partition 98.8% (11,680 of 11,826), top 93.4% (7,842 of 8,399) | `make check-gating`, runs 66 and 67 |
| SLVT instances | zero at every level | zero in each of the 61 netlists, parasitics and library lists that a step read | `make check-slvt`, runs 66 and 67 |
| static IR drop, partition | 0.6% per rail | 0.47% | sign-off run 66 |
| static IR drop, top | 1.4% per rail | 0.746% (5.22 mV), the worse rail | sign-off run 67 (run 56 read 0.649% on VDD and 0.746% on VSS on the same grid) |
| DRC, LVS, routing | clean | clean at both levels: no router violation, LVS passes, DRC judges no marker in the windows that sign-off samples | sign-off runs 66 and 67 |
| idle power, standard cells | at most 15% of full load | partition 3.30% (1.259 of 38.118 mW); the eight partitions 3.27%; chip 4.76% (15.076 of 316.425 mW); the top's own cells 46.27% (5.086 of 10.992 mW), not bounded (see below) | `make power-ratio`, run 67 |
| testbench, partition and top | every run passes | every run of both benches passes | sign-off's bench, runs 66 and 67 |
| coverage, lines and branches | 90% each | partition 100% and 100%, top 100% and 100% | sign-off's coverage, runs 66 and 67 |
| mutants caught | 85% of all, 70% in control | partition 100% and 100%, top 93.3% (28 of 30) and 85.0% (17 of 20) | sign-off's mutants, runs 66 and 67, `mutant_tests.rst` |
| scan chains | 16 per partition and 7 + 1 at the top, balanced within one flop, shifted in simulation | partition 16 chains of 739 or 740 flops, top 7 chains and one on `reg_clk`; both shift and a cut chain fails | `make scan-shift-dir scan-shift-top`, run 67; `scan-shift-case` |

The 256x64 and 128x64 memories have typical timing views only, so every figure that includes them is an
estimate, with the 10% derate that sign-off applies.

## Known weaknesses

- The partition clock pins spread over 27.9 ps at SS against at most 25 (run 67). The route stage's
  balance gave column 2's two feeds one stage each for a need of +28.8 ps; column 2 then came out about
  30 ps later than the stage's estimate, column 3 close to it. The cause is not found and no fix was
  tried (`runs/top_signoff.rst`, runs 63 to 67).
- The flow's timer reads the output ports about 77 ps stricter than sign-off at SS, from the way each
  takes the budgets' reference register (`runs/top_clock.rst`).
- The top's layout is sensitive to small changes: two legalization calls more or less moved setup at SS
  by 87 ps (runs 48 and 51). Each run repeats exactly at a fixed thread count, and a clean checkout
  rebuilds run 48 byte for byte, but a new change can lose the closure.
- Only the top's port registers and the groups' means are balanced: the top's own flops spread over
  108 ps at SS (771.8 to 880.2 ps, run 67). The trim of each leaf's spread above 20 ps (design review R13) is not
  built.
- The fixed repeater sites and the splitting of nets over the partitions that `doc/plan.rst` derives
  are not built; the repeater lanes in the spine stand in for them, and no slew limit is broken.
- The top's own cells draw 46.27% of their full-load power when idle (5.086 of 10.992 mW on run 67;
  on run 48, 3.320 of 5.216 mW was in the clock trees), from the trunk and some 620 synthesized clock gates on the
  free-running clock and the trigger combiner's 98 flops. The bound applies to the whole block, whose
  ratio is 4.76% (`doc/plan.rst`, Clock gating and idle).
- The memories' clock pins arrive 24 to 73 ps after the partition's flops at FF; they are reported,
  not bounded.
- Sign-off's mutants (runs 66 and 67, as in runs 52 and 53): the partition's are all caught; the top's five survivors are
  these.
  - The three clock-gate enables held on (`rtl/dir_input.v` line 96, `rtl/clock_gate.v` line 15,
    `rtl/rs_chien_forney.v` line 129) fail the idle runs of both benches, which check that no gated
    clock rises while every partition is disarmed and line data arrives. The two on the Chien
    polynomial gate also fail the partition's check that the decoding units stand still between
    codewords. Only the project's clock gate model counts the edges. Sign-off simulates the kit's
    model and reports the check as left out, so these checks run in `make bench` and `make bench-sim`
    and in CI's `bench-gates` step, and sign-off still counts the three as survivors.
  - `issue_beat[0]` stuck at 0 in `rtl/rs_delay_buffer.v` line 77 changes no output from any state that
    reset reaches, which an induction proof shows, so no test can catch it.
  - `rtl/frame_parser.v` line 350 (a second frame found at a block's first terminate) leaves that
    frame's block, begin and count at zero, so its CRC is never checked and no output changes. It has
    no test and no proof.

  The survivors of earlier runs are caught now: `rtl/time_base.v` line 10 and `rtl/frame_parser.v`
  line 153 by the top's retry and breaks runs, `rtl/pcs_transcode.v` line 103 and
  `rtl/rs_chien_forney.v` line 403 by the partition's errors and capture runs.
  The commands and results are in `runs/mutant_tests.rst`.
- The top bench reaches the re-arm after a line broken while disarmed (`rtl/frame_parser.v` line 879)
  in its breaks run. That case needs the bench's arm write to land within 32 cycles through the
  register port, which it does at seven of the eight phases of `reg_clk`; the run fails if it does not.
- The reference model took a disarm at once and dropped the tracker reports of frames that end in the
  last armed codeword, and the partition's resets run paused before each disarm to avoid it. The model
  now takes arm changes in line order, the run disarms right after codewords that end replayed frames,
  and the RTL agrees.
- An ACK or NAK that is damaged at the tap alone is lost to the tracker but reaches the sender, so the
  tracker can count a false window or replay order error (`doc/interface.rst`, Known limitations). No
  test covers it, since the case generators' senders drop damaged replies too.
- `evt_progress_time` does not advance while the direction that owes a replay carries no codeword, so
  a missing replay on a quiet armed link is flagged only once its NAK is 2^17 cycles old. The top's
  retry run takes such a flag either soon after the NAK's window or exactly at that age, but its
  expected pulse counts per segment come from the model, which flags it by age alone.
- CI on a clean clone takes 17 min 47 s alone (d6c01e6), took 28 min 12 s beside a whole sign-off
  run (dd58c77) and about 32 min on d4079fe with a picture stage beside it, against an aim of 20 minutes; the top's mutants and the clock-gate bench step set the
  time (`runs/ci_flow.rst`).

## RTL freeze

The RTL is frozen at 0f8b4eb, the last commit that changed `rtl/`. From here on an RTL change needs a
reason from a report, a review or a failing test. The misses that remain (the partition clock pins' spread
and the unbuilt leaf trim and repeater sites) come from the layout and the flow, and none calls for an
RTL change; the mutant survivors listed above call for tests, not RTL changes.

## Using the repository

You need the machine's `signoff` command, which is the project's sign-off, and the tools that
`tools/README.rst` lists with their versions and the steps that each runs. OpenROAD, OpenSTA, Verilator
and Python 3 are used as installed.

| Command | What it does |
|---|---|
| `make ci` | the test command (CI runs it): model self-test, unit benches, four-state checks, sign-off's lock, design, bench and coverage checks at both levels with mutants, both benches with the project's clock-gate model, and the partition flow through placement with its equivalence, scan-shift, early and floorplan checks |
| `make` | every result from the committed files: both levels synthesized and placed, views, equivalence and the project's checks |
| `make signoff` | both levels from the committed files to GDS and hand-off views, the whole sign-off of each level one after the other (about 36 GB each), then the project's own checks |
| `make gds-dir abstract-dir` | the partition routed, streamed to GDS, and its LEF and Liberty views at SS, TT and FF |
| `make gds-top top-views` | the top's clock trunk and trees, routing, fill, GDS with the partition's layout in place, and its views |
| `make handoff` | the hand-off folder `build/handoff/` from the closed layouts, checked: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, scan chains and the SDC of each mode of both levels, bumps, the SLVT-free set-up and the integration notes, with a manifest |
| `make model-compare` | the partition's timing models against its routed netlist and parasitics, one corner a session |
| `make repeater-pitch repeater-spice` | the longest unbuffered wire at SS on each layer, the kit's wire values against the routed top, and those lengths in circuit simulation |
| `make measure flat-timing` | utilization, channels and clock insertion of both levels, and flat timing of both modes at SS and FF |
| `make power-ratio` | idle and full-load standard-cell power from gate-level activity on the final netlists |
| `scripts/ir_estimate.tcl` | an estimate of the top's static drop on one rail for comparing supply grids (usage in its header); sign-off's `ir` check judges the layout |
| `make scan-shift-dir scan-shift-top` | every scan chain traced and shifted in simulation, at each level |
| `make coverage` | sign-off's line and branch coverage of both benches |
| `make bench bench-sim` | every run of both benches in Verilator, then in the simulator, with the gated-clock checks that sign-off's runs leave out |
| `make model` | the Murphi models of the retry protocol (outside CI) |
| `make -C tests/decoder test-positions` | the decoder bench at every `CHIEN_POSITIONS` from 16 to 20 |

Each own check is seen to fail on a bad input: `make measure-case`, `power-case`, `scan-shift-case`,
`check-slvt-case`, `check-gating-case`, `check-log-case`, `check-floorplan-case`, `handoff-case` and
`repeater-spice-case`.

`build/` holds every result and is never committed.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | the specification (`plan.rst`), ports and registers (`interface.rst`), retry rules (`retry.rst`), design review, integration notes, release record (`release.rst`) |
| `rtl/` | the RTL, one module per file, with the constants in `lrc_defs.vh` |
| `model/` | the bit-exact reference model and the Murphi models |
| `tb/`, `tests/` | the testbenches, unit benches, case generators and the cases they wrote |
| `constraints/` | SDC by level and mode |
| `flow/` | every layout stage of both levels, the views, and the measurement and power scripts |
| `scripts/` | kit set-up and the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | run records, the table of runs and layout pictures |
