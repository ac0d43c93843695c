# Kecskemet-LRC

Kecskemet-LRC is the data path of a scale-up link analyzer. It taps four 100G single-lane Ethernet links
in both directions. Each of the eight link directions has its own partition, `lrc_dir`, which decodes
RS(544,514) over GF(2^10) with t = 15, rebuilds the 257b-transcoded frames, signs each frame with its
CRC-32, checks the link-level retry protocol of 8 virtual lanes against a replay shadow, and captures
beats for readout. The top level, `lrc_top`, pairs the two directions of each link, times the retry
window, combines triggers, reads captures out on 128-bit AXI4-Stream, and holds the register port.
The target is ASAP7 without SLVT at 800 MHz.

![Routed top level: eight partitions in two rows of four about the spine, the west block at the left](runs/lrc_top_route.png)

The RTL mends the fourth pass of the retry repairs (`runs/retry_fourth_pass.rst`, with the tests in
`runs/retry_fault_tests.rst`). The tracker's clock now runs on after a disarm until the last armed
codeword's progress has reached the timers. Each partition sends the arrival time of its latest beat
between replies, and the opposite partition's tracker keeps its copy of the lanes on the last armed
period in which that line carried a beat. The link pair keeps a stale timer's clear time and each
line's first change after its latest beat in its change history. Every run of both benches passes,
with no listed miss.

Both levels pass their whole sign-off: `SIGNOFF PASS lrc_dir` (run 124, 28 checks) on the partition
layout of deb5fbf's RTL (run 118), and `SIGNOFF PASS lrc_top` (run 126, 29 checks) on the top layout of
8d1d494's link pair (run 125), with the bench of 12 runs that holds every retry case. On the top: setup
+18.2 ps at SS, +230.1 ps at TT, +321.9 ps at FF; hold +38.3 ps at SS, +20.3 ps at TT, +10.5 ps at FF
in both modes; port-register skew 15.6 ps; static IR drop 0.748%; DRC 0 markers, LVS passes; 52,889
cells (logic 26,883, clock 2,434, hold 9,841, repeaters 11,935, port buffers 1,796). The project's own
checks pass on both layouts but one: link 1's spine cluster ends 68.7% full against the plan's 68%
(`make measure-top`). The items that remain open stand in `signoff/pending` with their figures and
causes.

## Targets and results

Each figure names its run record under `runs/` (the table of runs is `runs/runs.csv`) and the commit
whose files made it. Run 118 is the partition's layout of deb5fbf's RTL and run 124 its whole
sign-off. Run 125 is the top's layout of 8d1d494's link pair and run 126 its whole sign-off
(`runs/retry_fourth_pass.rst`). `make signoff-checks` on those layouts gave the rows that name `make
measure-*`, `flat-timing`, `power-ratio` and the other own checks; of those, only `make measure-top`
fails, on the fill of link 1's spine cluster. Rows that name earlier runs (70 to 92, and the release
runs 71 and 72) were not measured again on these layouts; those runs' records name their commits. A
row marked open is a miss that stands in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| setup at SS, partition | 800 MHz, slack >= 0 | +132.5 ps (+261.1 ps at TT, +333.7 ps at FF) | sign-off run 124, `retry_fourth_pass.rst`; flow +115.4 ps, run 118 |
| hold, partition | slack >= 0 | +10.9 ps at FF, +22.0 ps at TT, +36.2 ps at SS | sign-off run 124 |
| setup at SS, top | 800 MHz, slack >= 0 | +18.2 ps (+230.1 ps at TT, +321.9 ps at FF) | sign-off run 126; flow +4.2 ps, run 125 |
| hold, top | slack >= 0 | +38.3 ps at SS, +20.3 ps at TT, +10.5 ps at FF, in both modes | sign-off run 126; flow +38.4 ps at SS, +10.5 ps at FF, run 125 |
| slew, capacitance, port buffers, top | slew 320 ps; every port buffered | met in every mode and corner | sign-off run 126 |
| port-register skew, top | 62.5 ps | 15.6 ps | sign-off run 126 |
| flow against sign-off, port slack by group | within a few ps | open, measured on the layout before (run 91 against sign-off run 92; not run again on runs 101 and 125): outputs 22.5 to 88.1 ps more slack in sign-off at SS and 11.1 to 54.0 ps at FF (the flow the stricter); inputs up to 23.2 ps less hold slack in sign-off at SS and 9.6 ps at FF (the flow the more optimistic) and up to 31.9 ps more setup slack | `make port-compare` on run 91 and sign-off run 92; trials 10 and 13 on run 70, `top_clock.rst`; `signoff/pending` |
| partition clock pins, top | within 25 ps of each other | 17.3 ps at SS, 12.9 ps at TT, 13.0 ps at FF | `make measure-top`, run 125 |
| top's port registers about the top's mean | within 30 ps | -12.1 to +8.4 ps at SS, -2.1 to +11.9 ps at TT, +1.3 to +12.5 ps at FF | `make measure-top`, run 125 |
| top's mean about the partitions' flops | within 15 ps | +11.7 ps at SS, +9.8 ps at TT, +7.6 ps at FF | `make flat-timing`, run 125 |
| flat timing across both levels, both modes | setup and hold met at SS, TT and FF | func setup +4.2 ps and hold +36.5 ps at SS, setup +224.7 and hold +21.2 at TT, setup +318.5 and hold +10.5 at FF; shift met at every corner | `make flat-timing`, run 125 |
| decode latency, last beat to verdict | at most 80 cycles, equal in all partitions | 72 cycles at P = 16, in every partition | sign-off's bench `test=workload`, runs 124 and 126 |
| codeword acceptance | one codeword every 34 cycles | 34 cycles | sign-off's bench `test=workload`, runs 124 and 126 |
| partition size | about 28,000 instances, 8 SRAMs | 81,627 cells at synthesis, 97,163 placed, 8 memories | sign-off run 124 |
| top size | about 14,000 instances, no SRAM | 27,181 cells at synthesis, 52,889 routed (logic 26,883, clock 2,434, hold 9,841, repeaters 11,935, port buffers 1,796) | sign-off run 126, flow run 125 |
| outlines | goals `die_area_um2` 32,515 and 304,811 um2 | 32,514.6 um2 (218.16 x 149.04 um) and 304,810.6 um2 (943.92 x 322.92 um); the partition's rows start 49.9% full in the outline fixed at RTL freeze | sign-off runs 124 and 126 |
| partition utilization | 48% at the start | 49.9% of the rows at the floorplan, 55.2% at the end (`make measure-dir`'s count) | `flow/dir_floorplan.tcl` and `make measure-dir`, run 118 |
| top utilization | 58% for top logic at the start | at the floorplan west block 47.1%, spine clusters 51.7%, 51.1%, 50.2% and 46.9% of their fences; at the end west block 56.3%, spine clusters 64.2%, 68.7%, 62.3% and 56.4%; open: link 1's cluster is over the plan's 68% at the end; no logic cell outside its fence | `make check-floorplan` and `make measure-top`, run 125; `signoff/pending` |
| channels and spine | at most 12 um | channels 10.8 um, spine 11.88 um | `make measure-top`, run 125 |
| flops behind clock gates | at least 92% | partition 98.6% (12,481 of 12,654), top 93.3% (7,842 of 8,406; 91.6% on run 123, whose mark route registers had no gate) | `make check-gating`, runs 118 and 125 |
| SLVT instances | zero at every level | zero in every netlist, parasitics file and library list that a step read | `make check-slvt`, runs 118 and 125 |
| static IR drop, partition | 0.6% per rail | 0.473% (3.31 mV) | sign-off run 124 |
| static IR drop, top | 1.4% per rail | 0.748% (5.23 mV) on the worse rail | sign-off run 126 |
| DRC, LVS, routing | clean | clean at both levels: no router violation, LVS passes, DRC judges no marker in the windows that sign-off samples | sign-off runs 124 and 126 |
| idle power, standard cells | at most 15% of full load | partition 3.16% (1.213 of 38.368 mW); the eight partitions 3.12% (9.600 of 307.407 mW); chip 4.70% (15.017 of 319.300 mW); the top's own cells 45.54% (5.417 of 11.894 mW), not bounded (see below) | `make power-ratio`, runs 118 and 125 |
| testbench, partition and top | every run passes | partition 10 of 10 and top 17 of 17 in `tests/run_bench.sh` on 8d1d494, with no listed miss; in sign-off every run of both benches passes (runs 124 and 126) | `tests/run_bench.sh`; sign-off's bench, runs 124 and 126 |
| sign-off with the release bars | nothing open | open: not judged, since the release runs were not run on these layouts; on the layouts before the repairs `SIGNOFF PASS lrc_top` (30 checks) and `SIGNOFF PASS lrc_dir` (29 checks) | release runs 71 and 72, `top_signoff.rst`; `signoff/pending` |
| top flops per leaf (design review R13) | each leaf's spread within 20 ps | open: the top's flops spread over 129.4 ps at SS (831.6 to 961.0 ps); trials of a trim at the tree stage on run 70's files left groups at 17.5 to 40.4 ps at the tree stage and the top's flops within 79.3 ps at SS on a final layout that sign-off did not judge | `make measure-top`, run 125; trials 1 to 9 on run 70, `top_clock.rst`; `signoff/pending` |
| longest unbuffered top wire (`doc/plan.rst`, Repeater pitch) | 175 um | 171.9 um (routed length of the longest top signal net); the partition, which the bound does not cover, has 2 nets over 175 um, at most 201.1 um | `make measure-wires`, runs 118 and 125 |
| nets over the partitions (`doc/plan.rst`, Crossings) | a net that crosses a partition is split so that each segment ends at a repeater site | met with no crossing: no top net's wire reaches two opposite edges of a partition; the most wire of one net over one partition is 160.0 um, and none reaches more than 42.9 um into one; open as built: the fixed sites every 114.48 um are not built, since they would split no net | `make measure-wires`, run 125, `top_lanes.rst`; `signoff/pending` |
| CI on a clean clone | aim 20 minutes (limit 180) | open on the aim: 25 min 7 s on all 15 idle cores, 14 of 14 steps; the critical path is now sign-off's own checks of the top (bench, coverage and mutants, 1,504 s), which build their own simulations | `.ci/run` on 7f853bd, `ci_flow.rst` |
| coverage, lines and branches | 90% each | partition 99.25% and 97.75%; top 99.79% and 99.74% | sign-off's coverage, runs 124 and 126 |
| mutants caught | 85% of all, 70% in control | partition 90.0% (27 of 30) and 90.0% (18 of 20); each of its five survivors fails the top bench on a mutated copy (`mutant_tests.rst`); top 93.3% (28 of 30) and 80.0% (16 of 20); of its six survivors two are proved to change no output, two are clock-gate enables that only the idle checks catch, and two sit in u_dir_b3 alone (`rtl/retry_tracker.v` line 568, and bit 7 of the line mark at `rtl/lrc_dir.v` line 231), on which no run's counts turn; open: no run tests them (`mutant_tests.rst`, `signoff/pending`) | sign-off's mutants, runs 124 and 126; `tests/run_bench.sh top` on mutated copies |
| scan chains | 16 per partition and 7 + 1 at the top, balanced within one flop, shifted in simulation | partition 16 chains of 790 or 791 flops, top 7 chains of 1,186 or 1,187 and one of 84 on `reg_clk`; both shift and a cut chain fails | `make scan-shift-dir scan-shift-top`, runs 118 and 125; `scan-shift-case` |

The 256x64 and 128x64 memories have typical timing views only, so every figure that includes them is an
estimate, with the 10% derate that sign-off applies.

## Known weaknesses

- The partition clock pins meet their target only through the ECO stage's trim: the route stage's
  balance measures its stages on the placement's estimate, and where the detailed router takes a
  stage's nets down to M2 to M5 (column 2 on run 67) the stage gives about twice its estimate. The trim
  moves the stages that stand away from a late feed's root beside it on the routed layout when the
  feed ends more than 5 ps after the latest feed with no such stage, or after the earliest feed where
  every feed has one. The ECO stage also puts a buffer ahead of the clock pin of each port register that
  stands more than 20 ps before the top's mean at SS, and stops where the pins still spread over 25 ps,
  or a port register stands over 30 ps from the mean, at SS or FF (`make eco-trim-case`). On run 125 the
  pins spread 15.6 ps at SS before the trim, which moved nothing, and `make measure-top` reads
  17.3 ps.
- The flow's port timing does not agree with sign-off's (`make port-compare` on the layout before, run 91 against sign-off
  run 92; the causes were found on run 70, `runs/top_clock.rst`). On outputs the flow is 22.5 to 88.1 ps
  stricter at SS, from the way its timer takes the budgets' reference register. On input hold it is up
  to 23.2 ps more optimistic at SS and 9.6 ps at FF, mostly because the flow reads its constraints
  before its parasitics and so picks the budgets' reference register on arrivals without wires; with
  sign-off's constraints the flow's inputs come within -2.9 to +5.7 ps of sign-off's on run 91. The
  rest comes from its extraction and from its final report loading both corners at once. Sign-off
  passes every port; a flow that passes an input hold by less than about 27 ps may not. The flow is not
  changed yet, since that changes its repairs and so the signed-off layout.
- The top's layout is sensitive to small changes: two legalization calls more or less moved setup at SS
  by 87 ps (runs 48 and 51), and a link pair 26 um2 larger than run 101's (the progress hold) left no
  floorplan variant within 100 ps of setup at global route (runs 102 to 114, `runs/timer_history.rst`).
  The spine clusters hold 48% of their rows, and what a full cluster hands west lengthens the readout
  chain and fills the spine's mouths. In the fourth pass the kept layouts of link pairs a few um2
  apart ended between +0.2 and +20.4 ps of setup at SS (runs 121 to 125), and a link pair 48 um2
  larger stopped at global route (runs 119 and 120, `runs/retry_fourth_pass.rst`). Each run repeats
  exactly at a fixed thread count, but a new change can lose the closure.
- Only the top's port registers and the groups' means are balanced: the top's own flops spread over
  129.4 ps at SS (831.6 to 961.0 ps, run 125). The trim of each leaf's spread above 20 ps (design review R13) is not
  built. The spread follows the clock gates' own clock pins (`make measure-gates`). Trims tried at the
  tree stage on run 70's files, outside any signed-off layout, brought every top register within -22.7 to +21.3 ps of the
  top's mean at SS, with the groups still spreading up to 40.4 ps (`make cts-top LEAF_TRIM=leaf
  LEAF_TRIM_MARGIN=18`, `runs/top_clock.rst`). Carried through the whole flow, that trim left the top's
  flops within 79.3 ps at SS on the final layout, since the routes widen the groups again (23.1 to
  65.4 ps); sizing the leaf drivers widened them. Sign-off has not judged a layout with the trim.
- The fixed repeater sites and the splitting of nets over the partitions that `doc/plan.rst` derives
  are not built; the repeater lanes in the spine stand in for them. No top net crosses a partition, so
  they would split none, and the longest routed top signal net is 171.9 um against the plan's 175 um
  (`make measure-wires`, run 125); no slew limit is broken. A floorplan or router
  change that brought a crossing would need the sites, and the check would then fail.
  The partition routes 2 nets over 175 um (at most 201.1 um, run 118's layout); the plan's bound is the
  top's, and sign-off finds no slew violation in the partition.
- The top's own cells draw 45.54% of their full-load power when idle (5.417 of 11.894 mW on run 125;
  on run 48, 3.320 of 5.216 mW was in the clock trees), from the trunk and the synthesized clock gates
  on the free-running clock and the trigger combiner's 98 flops. The bound applies to the whole block,
  whose ratio is 4.70% (`doc/plan.rst`, Clock gating and idle).
- The memories' clock pins arrive 20.5 to 69.5 ps after the mean of the partition's flops at FF
  (run 118's layout); they are reported, not bounded.
- Sign-off's mutants: the partition's run 124 has five survivors, all at the tracker's copy of the
  lanes, the parser's fold and the line mark's multiplexer (`rtl/retry_tracker.v` lines 646, 721 and
  750, `rtl/frame_parser.v` line 217, `rtl/lrc_dir.v` line 231), which the partition bench, looping a
  partition's replies back to itself, never reaches. On mutated copies every one fails the top's
  `arm_replies` run, and some also `paused_replies` or `arm_timers` (`runs/mutant_tests.rst`).
  The top's run 126 has six survivors: the clock-gate enables of `rtl/dir_input.v` line 96 and
  `rtl/rs_chien_forney.v` line 129, the two proved ones (`rtl/rs_delay_buffer.v` line 81,
  `rtl/frame_parser.v` line 437), and two in u_dir_b3 alone: `rtl/retry_tracker.v` line 568 with
  `line_change_level` inverted, and bit 7 of the line mark stuck at 0 (`rtl/lrc_dir.v` line 231).
  The line-order runs give replies across arm changes to the a side's trackers only, so no run
  reaches b3's reply bounds, and no run's counts turn on bit 7 of b3's mark; no run for either has
  been written.
  Each of the following was run by hand on a mutated copy of the tree.
  - `rtl/frame_parser.v` line 165 at the partition (an arm change folded into the break queue in the
    cycle in which the oldest break is applied does not set the drop flag): the arm change's reply
    bounds are then never applied, and segment 3 of the top's `arm_replies` run fails on it (62 of 67
    ACKs counted on link 2). The earlier argument that it changes no output no longer holds.
  - The link pair's history gate held shut (`rtl/clock_gate.v` line 17 at `u_history_gate`, the top)
    fails `arm_order`, and the tracker's arm-change level inverted in its reply bounds
    (`rtl/retry_tracker.v` line 562, top control) fails `arm_replies`.
  - The clock-gate enables held on (`rtl/dir_input.v` line 96, `rtl/rs_chien_forney.v` line 129, and
    now `rtl/retry_tracker.v` line 82 at the partition) fail the idle runs of the benches, which check
    that no gated clock rises while every partition is disarmed and line data arrives. Only the
    project's clock gate model counts the edges. Sign-off simulates the kit's model and reports the
    check as left out, so these checks run in `make bench` and `make bench-sim` and in CI's
    `bench-gates` step, and sign-off still counts them as survivors.
  - `issue_beat[0]` stuck at 0 in `rtl/rs_delay_buffer.v` line 81 changes no output from any state that
    reset reaches, which an induction proof shows, so no test can catch it.
  - `rtl/frame_parser.v` line 437 (a second frame found at a block's first terminate) leaves that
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
- The link keeps four arm changes: the newest, those that a running stale timer is judged against,
  and each line's anchor, the first change after its latest beat. Only when all three older changes
  are needed at once does a new change drop one of them, and a stale timer judged against it is then
  dropped without a result. A NAK that arrived before every kept change takes the oldest as its clear
  time, which is its line's anchor unless another change came between the NAK's arrival and its
  line's latest beat. The model keeps every change, so a case that needs more than three older changes
  would tell them apart; none is written (`runs/retry_fault_tests.rst`).
- The tracker keeps the lanes of one earlier armed period, and moves that copy at an arming only if
  the opposite line carried a beat in the period that the arming closes. A reply is dropped only
  when, before it reaches the tracker, a later armed period with a beat of the opposite line has
  closed: a codeword of the opposite direction whose beats fall in two armed periods of this
  partition. No bench case covers that drop; a model unit test does. A timer that a disarm made stale
  ends only at the 2^17-cycle age while its direction stays disarmed, with its clock running and no
  result.
- An ACK or NAK that is damaged at the tap alone is lost to the tracker but reaches the sender, so the
  tracker can count a false window or replay order error (`doc/interface.rst`, Known limitations). No
  test covers it, since the case generators' senders drop damaged replies too.
- `evt_progress_time` does not advance while the direction that owes a replay carries no codeword, so
  a missing replay on a quiet armed link is flagged only once its NAK is 2^17 cycles old. The top's
  retry run takes such a flag either soon after the NAK's window or exactly at that age, but its
  expected pulse counts per segment come from the model, which flags it by age alone.
- CI misses its 20-minute aim: a clean clone of 7f853bd passed its 14 steps in 25 min 7 s on all 15
  idle cores (44 min 9 s on 1742c38). The bench script now compiles the top bench's one 79 MB
  generated file without optimization, and `bench-gates` took 582 s instead of about 40 minutes. The
  critical path is now the `signoff-top` step (1,504 s), whose bench, coverage and mutant checks build
  their own simulations, which the script does not reach (`runs/ci_flow.rst`). The 180-minute limit is
  met.

## RTL freeze

The RTL is frozen at 8d1d494, the last commit that changed `rtl/`. It takes the fourth pass of the
retry repairs (`runs/retry_fourth_pass.rst`). From here on an RTL change needs a reason from a report,
a review or a failing test. No RTL miss is open in the benches; the limits that remain are the rules
of `doc/interface.rst`, Retry timers, and the weaknesses above.

## Using the repository

You need the machine's `signoff` command, which is the project's sign-off, and the tools that
`tools/README.rst` lists with their versions and the steps that each runs. OpenROAD, OpenSTA, Verilator
and Python 3 are used as installed.

| Command | What it does |
|---|---|
| `make ci` | the test command (CI runs it): model self-test, unit benches, four-state checks, sign-off's lock, design, bench and coverage checks at both levels with mutants, both benches with the project's clock-gate model, the proof of the line-437 mutant, and the partition flow through placement with its equivalence, scan-shift, early and floorplan checks |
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
| `make bench bench-sim` | every run of both benches in Verilator, then in the simulator, with the gated-clock checks that sign-off's runs leave out; a run listed in `tests/listed_misses.txt` must fail with its listed first error and counts as a listed miss |
| `make model` | the Murphi models of the retry protocol (outside CI) |
| `make proof-mutants` | the proof that the frame parser's line-437 mutant changes no output, with a control that must fail (under a minute; CI's `proof` step) |
| `make -C tests/decoder test-positions` | the decoder bench at every `CHIEN_POSITIONS` from 16 to 20 |

Each own check is seen to fail on a bad input: `make eco-port-case` (the ECO stage's port slack reader on a top without constraints), `make eco-trim-case` (the ECO stage's stops on the final top with a feed two stages late and a port register three buffers late), `make measure-case`, `measure-gates-case`, `measure-wires-case`, `port-compare-case`, `gds-compare-case`, `power-case`,
`scan-shift-case`, `check-slvt-case`, `check-gating-case`, `check-log-case`, `check-floorplan-case`,
`handoff-case` and `repeater-spice-case`; the bench script fails a listed miss that passes (`LISTED_MISSES=` a file that lists `reset_ack`); `make proof-mutants` fails unless its control model is shown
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
