# Kecskemet-LRC

Kecskemet-LRC is the data path of a scale-up link analyzer. It taps four 100G single-lane Ethernet links
in both directions. Each of the eight link directions has its own partition, `lrc_dir`, which decodes
RS(544,514) over GF(2^10) with t = 15, rebuilds the 257b-transcoded frames, signs each frame with its
CRC-32, checks the link-level retry protocol of 8 virtual lanes against a replay shadow, and captures
beats for readout. The top level, `lrc_top`, pairs the two directions of each link, times the retry
window, combines triggers, reads captures out on 128-bit AXI4-Stream, and holds the register port.
The target is ASAP7 without SLVT at 800 MHz.

![Routed top level: eight partitions in two rows of four about the spine, the west block at the left](runs/lrc_top_route.png)

The design is **not signed off**. Both levels are routed and streamed to GDS with their hand-off views.
The partition passed its whole sign-off run (run 23, ``SIGNOFF PASS lrc_dir``). The top routes with no
router violation and meets hold at SS and FF, but it misses setup at SS by up to 280 ps in the flow's
own timing, and its whole sign-off run (run 30) fails on timing, slews and port skew, which stand in
`signoff/pending`. That run also failed `levels`, since the partition's GDS had been streamed again
after run 23; the partition's run 31 passed on that GDS, and `levels` passes since. Every miss stands
in `signoff/pending` and in the table below, and the known weaknesses follow the table.

## Targets and results

Each figure names the run record under `runs/` (the table of runs is `runs/runs.csv`) and the commit
whose files made it. Runs 22, 23 and 31 come from the files of 555c24f, and runs 27 and 30 from those
of d8ea32b, with the RTL of 0f8b4eb. The project's own checks on them ran with the scripts of the
commit that adds this sentence. A row marked open is a miss that stands in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| setup at SS, partition | 800 MHz, slack >= 0 | +78.1 ps | sign-off runs 23 and 31, `partition_signoff.rst` |
| hold at FF, partition | slack >= 0 | +10.9 ps | sign-off runs 23 and 31 |
| setup at SS, top | 800 MHz, slack >= 0 | open: -143.0 ps, 155 of 19,848 endpoints; readout outputs -190.9 ps; recovery on `core_rst_n` -34.2 ps | sign-off run 30, `top_signoff.rst`; `signoff/pending` |
| hold at FF, top | slack >= 0 | open: -46.1 ps at FF, 1,424 endpoints, nearly all input ports to partition pins and chain heads; -36.6 ps at SS | sign-off run 30; `signoff/pending` |
| slews and port-register skew, top | slew 320 ps; port-register skew 62.5 ps | open: 341 pins over, worst 600 ps at SS; skew 91.1 ps at SS; `scan_top_in[6]` without a buffer | sign-off run 30; `signoff/pending` |
| top flops about the partitions' flops | within 62.5 ps | open: -98.7 to +168.5 ps at SS | `make measure-top` on run 27; `signoff/pending` |
| flat timing across both levels, both modes | setup and hold met at SS and FF | open: func setup -355.6 ps and hold -54.5 ps at SS, +181.5 and +2.0 ps at FF; shift setup met, hold -54.5 ps at SS (scan input ports) | `make flat-timing` on runs 22 and 27, `top_signoff.rst`; `signoff/pending` |
| decode latency, last beat to verdict | at most 80 cycles, equal in all partitions | 72 cycles at P = 16, in every partition | sign-off's bench `test=workload`, runs 23 and 30 |
| codeword acceptance | one codeword every 34 cycles | 34 cycles | sign-off's bench `test=workload`, runs 23 and 30 |
| partition size | about 28,000 instances, 8 SRAMs | 78,724 cells at synthesis, 94,689 routed | run 23 |
| top size | about 14,000 instances, no SRAM | 22,057 cells at synthesis, 53,470 routed (clock tree, hold and port buffers) | run 27 |
| partition utilization | 48% at the start | 53.3% of the core less the memories | `make measure-dir` on run 22 |
| top utilization | 58% for top logic at the start | west block 53.6%, spine clusters 37.8%, 62.3%, 40.9% and 33.8%; open: 81 remapped logic cells outside the fences | `make measure-top` on run 27; `signoff/pending` |
| channels and spine | at most 12 um | channels 10.8 um, spine 11.88 um | `make measure-top` on run 27 |
| flops behind clock gates | at least 92% | partition 98.8% (11,680 of 11,826), top 93.4% (7,842 of 8,399) | `make check-gating` on the netlists of runs 22 and 27 |
| SLVT instances | zero at every level | zero in each of the 59 netlists, parasitics and library lists that a step read | `make check-slvt` on runs 22 and 27 |
| static IR drop, partition | 0.6% per rail | 0.46% VDD, 0.47% VSS | sign-off runs 23 and 31 |
| static IR drop, top | 1.4% per rail | 0.58% VDD, 0.45% VSS, from the 228 bump points | sign-off run 30 |
| DRC, LVS, routing, partition | clean | clean (DRC on 66 of 330 windows, as sign-off samples) | sign-off run 23 |
| DRC, LVS, routing, top | clean | clean (DRC on 627 of 3,135 windows, as sign-off samples) | sign-off run 30 |
| idle power, standard cells | at most 15% of full load | partition 3.30% (1.259 of 38.118 mW); chip 4.70% (14.861 of 316.248 mW), routed netlists and parasitics | `make power-ratio`, `top_signoff.rst` |
| testbench, partition and top | every run passes | 10 of 10 and 9 of 9 runs pass | sign-off's bench, runs 23 and 30 |
| coverage, lines and branches | 90% each | partition 100% and 100%, top 100% and 100% | sign-off's coverage in CI on 35e1610, `mutant_tests.rst` |
| mutants caught | 85% of all, 70% in control | partition 100% and 100%, top 90.0% (27 of 30) and 80% (16 of 20) | sign-off's mutants in CI on 35e1610, `mutant_tests.rst` |
| scan chains | 16 per partition and 7 + 1 at the top, balanced within one flop, shifted in simulation | partition 16 chains of 739 or 740 flops, top 7 of 1,186 or 1,187 and 83 on `reg_clk`; both shift and a cut chain fails | `make scan-shift-dir scan-shift-top scan-shift-case` on runs 22 and 27 |

The 256x64 and 128x64 memories have typical timing views only, so every figure that includes them is an
estimate, with the 10% derate that sign-off applies.

## Known weaknesses

- The top's west block is clocked through a chain of 26 delay cells from the trunk's root. Balanced at
  SS, it is about 100 ps early at FF, and hold repair put up to 760 ps of buffers on paths from it, such
  as the readout outputs `axis_tdata`. Feeding it from the first column's tap balanced the tree at both
  corners but did not route (`top_route.rst`, runs 28 and 29).
- The top's own flops spread from -99 to +169 ps about the partition flops' mean at SS (limit 62.5 ps
  in `make measure-top`), and 81 logic cells that the repairs remapped stand outside the fences.
- The top's own cells draw 45% of their full-load power when idle (4.871 of 10.815 mW on the routed
  top, 2.950 mW of it in the clock trees), from the trunk and some 620 synthesized clock gates on the
  free-running clock and the trigger combiner's 98 flops. The chip's ratio is within the bound.
- The memories' clock pins arrive 24 to 73 ps after the partition's flops at FF; they are reported,
  not bounded.
- Sign-off's mutant runs 23 and 30 left two survivors in the partition and six in the top. In the CI
  run on 35e1610 the partition's two are caught, while the top's six survive and a seventh joins them
  (`rtl/time_base.v` line 10, bit 5 of a link's time inverted), because the retry run had been made to
  accept a flag anywhere up to a NAK's age. Since then:
  - The time-base mutant fails the top's retry run again (6a43d65), which takes an unanswered NAK's
    flag only soon after its window or exactly at its age.
  - `rtl/pcs_transcode.v` line 103 (last-block flag inverted) fails the partition's errors run, whose
    last codeword ends a frame in its last 257b block.
  - `rtl/rs_chien_forney.v` line 403 (`slot_valid` stuck at 1) fails the partition's capture run,
    whose codeword before a quiet stretch has errors in its last beat, and the top's readout runs.
  - The three clock-gate enables held on (`rtl/dir_input.v` line 96, `rtl/clock_gate.v` line 15,
    `rtl/rs_chien_forney.v` line 129) fail the idle runs of both benches, which check that no gated
    clock rises while every partition is disarmed and line data arrives. The two on the Chien
    polynomial gate also fail the partition's check that the decoding units stand still between
    codewords. Only the project's clock gate model counts the edges. Sign-off simulates the kit's
    model and reports the check as left out, and CI runs the benches only through sign-off, so these
    checks run in `make bench` and `make bench-sim` alone and sign-off still counts the three as
    survivors.
  - `issue_beat[0]` stuck at 0 in `rtl/rs_delay_buffer.v` line 77 changes no output from any state that
    reset reaches, which an induction proof shows, so no test can catch it.
  - `rtl/frame_parser.v` line 153 (the break queue's low flag lost when the queue shifts) fails the
    top's breaks run since f9e8a89, where a re-arm that leaves the tracker's lanes uncleared reports
    replays. Sign-off's own build of that mutant from the CI run fails on the new case.
  - `rtl/frame_parser.v` line 350 (a second frame found at a block's first terminate) leaves that
    frame's block, begin and count at zero, so its CRC is never checked and no output changes. It has
    no test and no proof.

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

## RTL freeze

The RTL is frozen at 0f8b4eb, the last commit that changed `rtl/`. From here on an RTL change needs a
reason from a report, a review or a failing test. The misses of sign-off run 30 come from the top's
clock tree, its repairs and the port budgets, and none of them calls for an RTL change.

## Using the repository

You need the machine's `signoff` command, which is the project's sign-off, and the tools that
`tools/README.rst` lists with their versions and the steps that each runs. OpenROAD, OpenSTA, Verilator
and Python 3 are used as installed.

| Command | What it does |
|---|---|
| `make ci` | the test command (CI runs it): model self-test, unit benches, four-state checks, sign-off's lock, design, bench and coverage checks at both levels with mutants, and the partition flow through placement with its equivalence, scan-shift, early and floorplan checks |
| `make` | every result from the committed files: both levels synthesized and placed, views, equivalence and the project's checks |
| `make signoff` | both levels from the committed files to GDS and hand-off views, the whole sign-off of each level one after the other (about 36 GB each), then the project's own checks |
| `make gds-dir abstract-dir` | the partition routed, streamed to GDS, and its LEF and Liberty views at SS, TT and FF |
| `make gds-top top-views` | the top's clock trunk and trees, routing, fill, GDS with the partition's layout in place, and its views |
| `make handoff` | the hand-off folder `build/handoff/` from the closed layouts, checked: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, scan chains and the SDC of each mode of both levels, bumps, the SLVT-free set-up and the integration notes, with a manifest |
| `make model-compare` | the partition's timing models against its routed netlist and parasitics, one corner a session |
| `make repeater-pitch repeater-spice` | the longest unbuffered wire at SS on each layer, the kit's wire values against the routed top, and those lengths in circuit simulation |
| `make measure flat-timing` | utilization, channels and clock insertion of both levels, and flat timing of both modes at SS and FF |
| `make power-ratio` | idle and full-load standard-cell power from gate-level activity on the final netlists |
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
| `doc/` | the specification (`plan.rst`), ports and registers (`interface.rst`), retry rules (`retry.rst`), design review, integration notes |
| `rtl/` | the RTL, one module per file, with the constants in `lrc_defs.vh` |
| `model/` | the bit-exact reference model and the Murphi models |
| `tb/`, `tests/` | the testbenches, unit benches, case generators and the cases they wrote |
| `constraints/` | SDC by level and mode |
| `flow/` | every layout stage of both levels, the views, and the measurement and power scripts |
| `scripts/` | kit set-up and the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | run records, the table of runs and layout pictures |
