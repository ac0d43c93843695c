# Kecskemet-LRC

Kecskemet-LRC is the data path of a scale-up link analyzer. It taps four 100G single-lane Ethernet links
in both directions. Each of the eight link directions has its own partition, `lrc_dir`, which decodes
RS(544,514) over GF(2^10) with t = 15, rebuilds the 257b-transcoded frames, signs each frame with its
CRC-32, checks the link-level retry protocol of 8 virtual lanes against a replay shadow, and captures
beats for readout. The top level, `lrc_top`, pairs the two directions of each link, times the retry
window, combines triggers, reads captures out on 128-bit AXI4-Stream, and holds the register port.
The target is ASAP7 without SLVT at 800 MHz.

![Routed top level: eight partitions in two rows of four about the spine, the west block at the left](runs/lrc_top_route.png)

Both levels pass their whole sign-off on the RTL of 1270ff8, which puts every arm change in line
order against the other direction's NAKs, replays and replies (`runs/line_order.rst`, after the five
repairs of `runs/rtl_repairs.rst`). `make signoff` on 7cc24e7's files gave `SIGNOFF PASS lrc_dir`
(run 90) and `SIGNOFF PASS lrc_top` (run 92, 29 checks) on the layouts of 337129f (runs 90 and 91). On
the top: setup +36.8 ps at SS, +237.9 ps at TT, +327.7 ps at FF; hold +40.8 ps at SS, +22.5 ps at TT,
+7.1 ps at FF in both modes; port-register skew 34.5 ps; static IR drop 0.751%; DRC 0 markers, LVS
passes; 50,421 cells (logic 23,929, clock 2,788, hold 11,742, repeaters 10,166, port buffers 1,796).
Two of the project's own clock checks fail on the top at SS, and they stand in `signoff/pending`: the
partition clock pins stand 33.2 ps apart against 25, and the port registers up to 34.0 ps from the
top's mean against 30. The other own checks pass. Four further items stand in `signoff/pending` with
their figures and causes: the flow's disagreement with sign-off on the ports; the clock leaves' trim,
which is not built; the plan's fixed repeater sites, not built either, since no top net crosses a
partition (`doc/plan.rst`, Crossings); and sign-off's release runs (`--release`), not run on these
layouts (`doc/release.rst`).

## Targets and results

Each figure names its run record under `runs/` (the table of runs is `runs/runs.csv`) and the commit
whose files made it. Runs 90 and 91 are the layouts of 337129f, which the flow builds from the RTL of
1270ff8 (`runs/line_order.rst`). Runs 90 and 92 are their whole sign-off runs in one `make signoff` on
7cc24e7's files, whose project's own checks (`make signoff-checks`) gave the rows that name
`make measure-*`, `flat-timing`, `power-ratio` and the other own checks. Sign-off's top bench then held
the nine earlier runs; 76da91e adds `arm_order`, `arm_timers` and `arm_replies` to it. A row marked open
is a miss that stands in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| setup at SS, partition | 800 MHz, slack >= 0 | +89.8 ps (+243.3 ps at TT, +322.6 ps at FF) | sign-off run 90, `line_order.rst`; flow +81.5 ps |
| hold, partition | slack >= 0 | +10.7 ps at FF, +20.4 ps at TT, +30.5 ps at SS | sign-off run 90 |
| setup at SS, top | 800 MHz, slack >= 0 | +36.8 ps (+237.9 ps at TT, +327.7 ps at FF) | sign-off run 92; flow +28.2 ps, run 91 |
| hold, top | slack >= 0 | +40.8 ps at SS, +22.5 ps at TT, +7.1 ps at FF, in both modes | sign-off run 92; flow +38.8 ps at SS, +13.6 ps at FF, run 91 |
| slew, capacitance, port buffers, top | slew 320 ps; every port buffered | met in every mode and corner | sign-off run 92 |
| port-register skew, top | 62.5 ps | 34.5 ps | sign-off run 92 |
| flow against sign-off, port slack by group | within a few ps | open: outputs 22.5 to 88.1 ps more slack in sign-off at SS and 11.1 to 54.0 ps at FF (the flow the stricter); inputs up to 23.2 ps less hold slack in sign-off at SS and 9.6 ps at FF (the flow the more optimistic) and up to 31.9 ps more setup slack | `make port-compare` on run 91's layout and sign-off run 92; trials 10 and 13 on run 70, `top_clock.rst`; `signoff/pending` |
| partition clock pins, top | within 25 ps of each other | open: 33.2 ps at SS, 25.0 ps at TT, 20.9 ps at FF (13.0 ps at SS on run 82) | `make measure-top`, run 91; `signoff/pending` |
| top's port registers about the top's mean | within 30 ps | open: -34.0 to -0.2 ps at SS; -24.8 to +6.1 at TT, -19.4 to +8.3 at FF | `make measure-top`, run 91; `signoff/pending` |
| top's mean about the partitions' flops | within 15 ps | -8.9 ps at SS, -8.1 ps at TT, -8.3 ps at FF | `make flat-timing`, run 91 |
| flat timing across both levels, both modes | setup and hold met at SS, TT and FF | func setup +5.4 ps and hold +31.6 ps at SS, setup +174.4 and hold +20.8 at TT, setup +283.6 and hold +11.1 at FF; shift met at every corner | `make flat-timing`, run 91 |
| decode latency, last beat to verdict | at most 80 cycles, equal in all partitions | 72 cycles at P = 16, in every partition | sign-off's bench `test=workload`, runs 90 and 92 |
| codeword acceptance | one codeword every 34 cycles | 34 cycles | sign-off's bench `test=workload`, runs 90 and 92 |
| partition size | about 28,000 instances, 8 SRAMs | 80,075 cells at synthesis, 95,228 placed, 8 memories | sign-off run 90 |
| top size | about 14,000 instances, no SRAM | 24,365 cells at synthesis, 50,421 routed (logic 23,929, clock 2,788, hold 11,742, repeaters 10,166, port buffers 1,796) | sign-off run 92, flow run 91 |
| outlines | goals `die_area_um2` 32,515 and 304,811 um2 | 32,514.6 um2 (218.16 x 149.04 um) and 304,810.6 um2 (943.92 x 322.92 um); the partition's rows start 48.6% full in the outline fixed at RTL freeze | sign-off runs 90 and 92 |
| partition utilization | 48% at the start | 48.6% of the rows at the floorplan, 53.7% at the end (`make measure-dir`'s count) | `flow/dir_floorplan.tcl` and `make measure-dir`, run 90's layout |
| top utilization | 58% for top logic at the start | at placement west block 47.3%, spine clusters 50.9%, 51.1%, 50.3% and 40.5%; at the end west block 56.5%, spine clusters 61.2%, 65.5%, 62.4% and 50.7% (at most 68%), no logic cell outside its fence | `make check-floorplan` and `make measure-top`, run 91 |
| channels and spine | at most 12 um | channels 10.8 um, spine 11.88 um | `flow/top_floorplan.tcl`, run 91 |
| flops behind clock gates | at least 92% | partition 98.8% (12,066 of 12,214), top 93.6% (8,234 of 8,798) | `make check-gating`, runs 90 and 91 |
| SLVT instances | zero at every level | zero in every netlist, parasitics file and library list that a step read | `make check-slvt`, runs 90 and 91 |
| static IR drop, partition | 0.6% per rail | 0.474% (3.32 mV) | sign-off run 90 |
| static IR drop, top | 1.4% per rail | 0.751% (5.26 mV) on the worse rail | sign-off run 92 |
| DRC, LVS, routing | clean | clean at both levels: no router violation, LVS passes, DRC judges no marker in the windows that sign-off samples | sign-off runs 90 and 92 |
| idle power, standard cells | at most 15% of full load | partition 3.25% (1.261 of 38.825 mW); the eight partitions 3.22%; chip 4.83% (15.609 of 322.929 mW); the top's own cells 47.11% (5.601 of 11.889 mW), not bounded (see below) | `make power-ratio`, runs 90 and 91 |
| testbench, partition and top | every run passes | every run of both benches passes: in sign-off (runs 90 and 92, the nine earlier top runs) and in `make bench` on 912945c (13 top runs) | sign-off's bench; `make bench` |
| sign-off with the release bars | nothing open | open: not judged, since the release runs were not run on these layouts; on the layouts before the repairs `SIGNOFF PASS lrc_top` (30 checks) and `SIGNOFF PASS lrc_dir` (29 checks) | release runs 71 and 72, `top_signoff.rst`; `signoff/pending` |
| top flops per leaf (design review R13) | each leaf's spread within 20 ps | open: the top's flops spread over 108.4 ps at SS (768.6 to 877.0 ps); trials of a trim at the tree stage on run 70's files left groups at 17.5 to 40.4 ps at the tree stage and the top's flops within 79.3 ps at SS on a final layout that sign-off did not judge | `make measure-top`, run 91; trials 1 to 9 on run 70, `top_clock.rst`; `signoff/pending` |
| longest unbuffered top wire (`doc/plan.rst`, Repeater pitch) | 175 um | 174.3 um (routed length of the longest top signal net); the partition, which the bound does not cover, has 9 nets over 175 um, at most 208.2 um | `make measure-wires`, runs 90 and 91 |
| nets over the partitions (`doc/plan.rst`, Crossings) | a net that crosses a partition is split so that each segment ends at a repeater site | met with no crossing: no top net's wire reaches two opposite edges of a partition; the most wire of one net over one partition is 150.4 um, and none reaches more than 39.3 um into one; open as built: the fixed sites every 114.48 um are not built, since they would split no net | `make measure-wires`, run 91, `top_lanes.rst`; `signoff/pending` |
| CI on a clean clone | aim 20 minutes (limit 180) | 19 min 16 s on all 15 cores, 14 of 14 steps (15 min 30 s on b28a70f, before the three new top runs) | `.ci/run` on 684a81c, `ci_flow.rst` |
| coverage, lines and branches | 90% each | partition 99.92% and 99.31%, top 99.94% and 99.56%; the points missed are the break queue's (`line_order.rst`) | sign-off's coverage, runs 90 and 92 |
| mutants caught | 85% of all, 70% in control | partition 96.7% (29 of 30) and 95.0% (19 of 20), top 93.3% (28 of 30) and 80.0% (16 of 20); of the eight survivors, two are proved to change no output, three fail the project's line-order runs (outside sign-off's top bench until 76da91e), and three fail the clock-gate idle checks (`mutant_tests.rst`) | sign-off's mutants, runs 90 and 92; `make bench`, `make proof-mutants` |
| scan chains | 16 per partition and 7 + 1 at the top, balanced within one flop, shifted in simulation | partition 16 chains of 763 or 764 flops, top 7 chains of 1,242 or 1,243 and one of 84 on `reg_clk`; both shift and a cut chain fails | `make scan-shift-dir scan-shift-top`, runs 90 and 91; `scan-shift-case` |

The 256x64 and 128x64 memories have typical timing views only, so every figure that includes them is an
estimate, with the 10% derate that sign-off applies.

## Known weaknesses

- The partition clock pins meet their target only through the ECO stage's trim: the route stage's
  balance measures its stages on the placement's estimate, and where the detailed router takes a
  stage's nets down to M2 to M5 (column 2 on run 67) the stage gives about twice its estimate. The trim
  moves the stages that stand away from a late feed's root beside it on the routed layout. It measures
  the feeds against the latest feed with no stage away from its root, or against the earliest feed
  where every feed has one (`runs/top_signoff.rst`, run 68). The ECO stage also puts a buffer ahead of
  the clock pin of each port register that stands more than 20 ps before the top's mean at SS. It stops
  where the pins still spread over 25 ps, or a port register stands over 30 ps from the mean, at SS or
  FF (`make eco-trim-case`). Run 91's final top, laid out before these steps, has its pins 33.2 ps
  apart at SS and its port registers up to 34.0 ps from the top's mean (`signoff/pending`,
  `runs/line_order.rst`). The ECO and final stages run again on run 91's routed top with these steps
  give 5.2, 5.7 and 6.8 ps of pin spread and port registers from -15.3 to +10.1, -7.0 to +5.8 and -6.6
  to +8.1 ps at SS, TT and FF (`make measure-top`), and sign-off has not judged that layout. The ECO
  stage's group trim and its scan-output hold-buffer removal (run 82, `runs/rtl_repairs.rst`) found
  nothing to do on run 91; the top's mean stands 8.9 ps from the partitions' flops at SS in flat
  timing.
- The flow's port timing does not agree with sign-off's (`make port-compare`, run 91 against sign-off
  run 92; the causes were found on run 70, `runs/top_clock.rst`). On outputs the flow is 22.5 to 88.1 ps
  stricter at SS, from the way its timer takes the budgets' reference register. On input hold it is up
  to 23.2 ps more optimistic at SS and 9.6 ps at FF, mostly because the flow reads its constraints
  before its parasitics and so picks the budgets' reference register on arrivals without wires; with
  sign-off's constraints the flow's inputs come within -2.9 to +5.7 ps of sign-off's on run 91. The
  rest comes from its extraction and from its final report loading both corners at once. Sign-off
  passes every port; a flow that passes an input hold by less than about 27 ps may not. The flow is not
  changed yet, since that changes its repairs and so the signed-off layout.
- The top's layout is sensitive to small changes: two legalization calls more or less moved setup at SS
  by 87 ps (runs 48 and 51), and the partition's pins shifting by up to 11.4 um along the spine edge
  left the partition clock pins 75.2 ps apart and setup at -38.2 ps at SS (run 89,
  `runs/line_order.rst`). Each run repeats exactly at a fixed thread count, but a new change can lose
  the closure.
- Only the top's port registers and the groups' means are balanced: the top's own flops spread over
  108.4 ps at SS (768.6 to 877.0 ps, run 91). The trim of each leaf's spread above 20 ps (design review R13) is not
  built. The spread follows the clock gates' own clock pins (`make measure-gates`). Trims tried at the
  tree stage on run 70's files, outside any signed-off layout, brought every top register within -22.7 to +21.3 ps of the
  top's mean at SS, with the groups still spreading up to 40.4 ps (`make cts-top LEAF_TRIM=leaf
  LEAF_TRIM_MARGIN=18`, `runs/top_clock.rst`). Carried through the whole flow, that trim left the top's
  flops within 79.3 ps at SS on the final layout, since the routes widen the groups again (23.1 to
  65.4 ps); sizing the leaf drivers widened them. Sign-off has not judged a layout with the trim.
- The fixed repeater sites and the splitting of nets over the partitions that `doc/plan.rst` derives
  are not built; the repeater lanes in the spine stand in for them. No top net crosses a partition, so
  they would split none, and the longest routed top signal net is 174.3 um against the plan's 175 um
  (`make measure-wires`, run 91); no slew limit is broken. A floorplan or router
  change that brought a crossing would need the sites, and the check would then fail.
  The partition routes 9 nets over 175 um (at most 208.2 um, run 90's layout); the plan's bound is the
  top's, and sign-off finds no slew violation in the partition.
- The top's own cells draw 47.11% of their full-load power when idle (5.601 of 11.889 mW on run 91;
  on run 48, 3.320 of 5.216 mW was in the clock trees), from the trunk and the synthesized clock gates
  on the free-running clock and the trigger combiner's 98 flops. The bound applies to the whole block,
  whose ratio is 4.83% (`doc/plan.rst`, Clock gating and idle).
- The memories' clock pins arrive 20.4 to 68.0 ps after the mean of the partition's flops at FF
  (run 90's layout); they are reported, not bounded.
- Sign-off's mutants (runs 90 and 92): the partition has two survivors and the top six. Sign-off's
  top bench held the nine earlier runs only; the line-order runs that catch three of them join it in
  76da91e, after these runs. Each of the following was run by hand on a mutated copy of the tree.
  - `rtl/frame_parser.v` line 165 at the partition (an arm change folded into the break queue in the
    cycle in which the oldest break is applied does not set the drop flag): the arm change's reply
    bounds are then never applied, and segment 3 of the top's `arm_replies` run fails on it (62 of 67
    ACKs counted on link 2). The earlier argument that it changes no output no longer holds.
  - The link pair's history gate held shut (`rtl/clock_gate.v` line 17 at `u_history_gate`, the top)
    fails `arm_order`, and the tracker's arm-change level inverted in its reply bounds
    (`rtl/retry_tracker.v` line 561, top control) fails `arm_replies`.
  - The clock-gate enables held on (`rtl/dir_input.v` line 96, `rtl/rs_chien_forney.v` line 129, and
    now `rtl/retry_tracker.v` line 82 at the partition) fail the idle runs of the benches, which check
    that no gated clock rises while every partition is disarmed and line data arrives. Only the
    project's clock gate model counts the edges. Sign-off simulates the kit's model and reports the
    check as left out, so these checks run in `make bench` and `make bench-sim` and in CI's
    `bench-gates` step, and sign-off still counts them as survivors.
  - `issue_beat[0]` stuck at 0 in `rtl/rs_delay_buffer.v` line 81 changes no output from any state that
    reset reaches, which an induction proof shows, so no test can catch it.
  - `rtl/frame_parser.v` line 365 (a second frame found at a block's first terminate) leaves that
    frame's block, begin and count at zero, so the frame is never checked and no output changes. A
    k-induction proof on a shadow model of the parser shows it (`make proof-mutants`, in CI; a control
    model with an observable change fails it), so no test can catch it; sign-off, whose own proof
    stops after about a minute, still counts it (`runs/mutant_tests.rst`).

  The commands and results are in `runs/mutant_tests.rst`.
- The top bench reaches the re-arm after a line broken while disarmed (`rtl/frame_parser.v` line 923)
  in its breaks run. That case needs the bench's arm write to land within 32 cycles through the
  register port, which it does at seven of the eight phases of `reg_clk`; the run fails if it does not.
- The reference model took a disarm at once and dropped the tracker reports of frames that end in the
  last armed codeword, and the partition's resets run paused before each disarm to avoid it. The model
  now takes arm changes in line order, the run disarms right after codewords that end replayed frames,
  and the RTL agrees.
- Arm changes are put in line order, against the other direction's NAKs, replays and replies, with
  these limits. A timer that an arm change made stale ends without a result at the next arm change of
  its link, and a NAK reported after two arm changes of its link since its arrival starts no timer,
  even where progress from before the first of them could still have made it late. A reply that reaches
  the tracker only after its partition has been disarmed and armed again is dropped, since the arming
  cleared the lanes of the reply's armed period; its codeword must pause for longer than the partition
  stays disarmed, or the two changes must fall into one break of the parser (at most 33 cycles apart),
  which applies the arming up to 33 cycles before its own line position. An arming and a disarm in one
  such break leave the tracker no armed period for the replies between them. A timer that a disarm
  made stale ends only at the 2^17-cycle age while its direction stays disarmed, with its clock running
  and no result.
- An ACK or NAK that is damaged at the tap alone is lost to the tracker but reaches the sender, so the
  tracker can count a false window or replay order error (`doc/interface.rst`, Known limitations). No
  test covers it, since the case generators' senders drop damaged replies too.
- `evt_progress_time` does not advance while the direction that owes a replay carries no codeword, so
  a missing replay on a quiet armed link is flagged only once its NAK is 2^17 cycles old. The top's
  retry run takes such a flag either soon after the NAK's window or exactly at that age, but its
  expected pulse counts per segment come from the model, which flags it by age alone.
- CI's time depends on the machine. A clean clone of 684a81c passed in 19 min 16 s on all 15 cores,
  within the 20-minute aim by 44 s (b28a70f took 15 min 30 s), where clones on the previous machine took 24 min 40 s to 31 min 26 s
  (`runs/ci_flow.rst`). The critical path is now `bench-gates` (1,153 s), both benches with the
  project's clock-gate model, ahead of the top's sign-off step with its mutants (920 s).

## RTL freeze

The RTL is frozen at 1270ff8, the last commit that changed `rtl/`. It puts every arm change in line
order against the other direction's NAKs, replays and replies (`runs/line_order.rst`), after the five
repairs of `runs/rtl_repairs.rst`: the Clause 91 type nibble, the retry timers' clear and the
tracker's arm changes, abandoned codewords under a frame, and the core reset's assertion into
`reg_clk`. From here on an RTL change needs a reason from a report, a review or a failing test. The
misses that remain (the flow's reading of the ports, the partition clock pins and port registers at
SS, and the unbuilt leaf trim) come from the layout and the flow, and none calls for an RTL change. The
mutant survivors call for tests or proofs, not RTL changes.

## Using the repository

You need the machine's `signoff` command, which is the project's sign-off, and the tools that
`tools/README.rst` lists with their versions and the steps that each runs. OpenROAD, OpenSTA, Verilator
and Python 3 are used as installed.

| Command | What it does |
|---|---|
| `make ci` | the test command (CI runs it): model self-test, unit benches, four-state checks, sign-off's lock, design, bench and coverage checks at both levels with mutants, both benches with the project's clock-gate model, the proof of the line-365 mutant, and the partition flow through placement with its equivalence, scan-shift, early and floorplan checks |
| `make` | every result from the committed files: both levels synthesized and placed, views, equivalence and the project's checks |
| `make signoff` | both levels from the committed files to GDS and hand-off views, the whole sign-off of each level one after the other (about 36 GB each), then the project's own checks |
| `make gds-dir abstract-dir` | the partition routed, streamed to GDS, and its LEF and Liberty views at SS, TT and FF |
| `make gds-top top-views` | the top's clock trunk and trees, routing, fill, GDS with the partition's layout in place, and its views |
| `make handoff` | the hand-off folder `build/handoff/` from the closed layouts, checked: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, scan chains and the SDC of each mode of both levels, bumps, the SLVT-free set-up and the integration notes, with a manifest |
| `make model-compare` | the partition's timing models against its routed netlist and parasitics, one corner a session |
| `make repeater-pitch repeater-spice` | the longest unbuffered wire at SS on each layer, the kit's wire values against the routed top, and those lengths in circuit simulation |
| `make measure flat-timing` | utilization, channels and clock insertion of both levels, and flat timing of both modes at SS and FF |
| `make measure-wires` | the routed length of every unbuffered signal net, and every net's wire over each block (partition or memory): the top's against the plan's 175 um and with no net crossing a partition, the partition's as figures |
| `make extract-variant` | the top's final layout extracted with other settings (`RCX_OPTIONS=`), for `make port-compare TOP_SPEF=` |
| `make extract-open` | the same layout extracted by OpenROAD's own extractor from its DEF, for the comparison of parasitics |
| `make port-compare` | the flow's port slack per group at SS and FF beside sign-off's run of the same layout (`SIGNOFF_TOP=`), with sign-off's constraints and parasitics swapped in one at a time; a report with no target |
| `make measure-gates` | the top's clock gates at SS: each gate's clock pin and the sinks behind it, a report for the leaf trim with no target (fails on a missing input) |
| `make gds-compare OTHER=...` | both levels' GDS against another build's, record by record with the time stamps left out |
| `make power-ratio` | idle and full-load standard-cell power from gate-level activity on the final netlists |
| `scripts/ir_estimate.tcl` | an estimate of the top's static drop on one rail for comparing supply grids (usage in its header); sign-off's `ir` check judges the layout |
| `make scan-shift-dir scan-shift-top` | every scan chain traced and shifted in simulation, at each level |
| `make coverage` | sign-off's line and branch coverage of both benches |
| `make bench bench-sim` | every run of both benches in Verilator, then in the simulator, with the gated-clock checks that sign-off's runs leave out |
| `make model` | the Murphi models of the retry protocol (outside CI) |
| `make proof-mutants` | the proof that the frame parser's line-365 mutant changes no output, with a control that must fail (under a minute; CI's `proof` step) |
| `make -C tests/decoder test-positions` | the decoder bench at every `CHIEN_POSITIONS` from 16 to 20 |

Each own check is seen to fail on a bad input: `make eco-port-case` (the ECO stage's port slack reader on a top without constraints), `make eco-trim-case` (the ECO stage's stops on the final top with a feed two stages late and a port register three buffers late), `make measure-case`, `measure-gates-case`, `measure-wires-case`, `port-compare-case`, `gds-compare-case`, `power-case`,
`scan-shift-case`, `check-slvt-case`, `check-gating-case`, `check-log-case`, `check-floorplan-case`,
`handoff-case` and `repeater-spice-case`; `make proof-mutants` fails unless its control model is shown
to differ.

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
