# Minla-VLSU

Minla-VLSU is the conflict-free vector memory port of one DSP core in a
16-core baseband SoC. An access moves 16 lanes of 32-bit complex samples
between the core and 32 KB of storage in 16 banks, each built from two
`fakeram7_256x32` SRAMs. A scoreboard grants the lanes that meet no
lower-numbered lane in a bank and replays the rest, and a routing computer
sets a 16-port Benes network for each grant by the looping algorithm. The
block is built in ASAP7 at 943 ps (1.06 GHz) as four copies of the slice
partition, one center partition and a top level. The specification is
[doc/plan.rst](doc/plan.rst), the ports and ordering rules are in
[doc/interface.rst](doc/interface.rst), and the review findings are in
[doc/design_review.rst](doc/design_review.rst).

![Routed top level, run T11](doc/images/vlsu_final.png)

**The design is not signed off.** Every level is routed to GDS with no router
marker. The center passes `signoff run` (`SIGNOFF PASS`, run C7), and the slice
is open on slew (`SIGNOFF OPEN`, run S12). At the top (run T11) `signoff run`
passes DRC, LVS, routing, equivalence and the function checks and fails on
slack, slew, port skew, IR drop and the missing record, and flat timing
misses insertion delay, skew and tap spread, as the table below and
`signoff/pending` show. The main cause is the top's own clock tree, which
must be rebuilt, and the top was routed without repair at global route. The RTL is
frozen at commit `40ca8ae`.

## Targets

The measured figures below come from the runs named in the last column, all
made with the RTL of commit `40ca8ae`. The partitions' layouts come from the
flow of commit `f136ebd`, and the top's tree (T8) from commit `1479b16` and its
routing (T11) from commit `48d8cac`. Partition figures are `signoff run`'s on
the extracted layouts, and the top's come from flat timing across both levels
(`scripts/own_checks.sh`) on the extracted layouts of S12, C7 and T11. SRAM
paths are estimates, since the macro's timing view is typical only. The run records
are in [runs/](runs/runs.rst).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C, setup | 943 ps | slice +23.0 ps, center +9.9 ps; top -75.8 ps (the reset distribution into the response register); flat -192.8 ps on scan-in paths into the slices, timed in func | `signoff run` on S12, C7 and T11; flat timing on T11 |
| Hold at SS and FF | 0 ps with 8 ps uncertainty | slice +2.1 ps, center +4.8 ps; flat -45.3 ps at SS (shift) and -43.3 ps at FF; slice-center crossings +77.9 ps and -1.3 ps at FF | `signoff run` on S12 and C7; flat timing on T11 |
| Request inputs, `req_ready`, responses | 380, 470, 425 ps | fails: request-input hold -20.6 ps at SS and port-register skew 116.2 ps against 47.2 ps; the worst output miss is a `scan_out` path (-34.1 ps, 9 outputs miss) | `signoff run` on T11 |
| Throughput | at least 67.8 GB/s | 67.869 GB/s over a 2,048-cycle window, `req_ready` never low | bench `+test=workload` |
| Load latency | at most 20 cycles | 17 cycles | bench `+test=workload` |
| Stream at replay depth 2 and 8 | no fall of `req_ready` | passes at both | `make depth` |
| Coverage (sign-off bar) | 90% of lines and branches | top 100% and 98.6%, slice 100% and 100%, center 100% and 96.6% | `signoff run --only coverage` at each level |
| Utilization | slice 53%, center 50% | 53.2% and 50.4% at floorplan, 56.6% and 55.3% routed | runs S12, C7, `scripts/own_checks.sh` |
| Channels between partitions | at most 12 um | 11.66 and 11.77 um vertical, 2.21 um horizontal | `scripts/own_checks.sh` on T11 |
| Insertion delay | at most 600 ps from the corner port to any flop | fails: 799.9 ps at SS, 555.7 ps at FF; the slice's own tree takes 335 to 372 ps at SS | flat timing on T11 |
| Skew | at most 100 ps | fails: 161.6 ps at SS and 147.3 ps at FF over every flop; slice 31.3 ps and center 14.8 ps alone | flat timing on T11; `signoff run` on S12 and C7 |
| Tap spread | at most 12 ps | fails: 19.5 ps at SS, 31.5 ps at TT and 43.5 ps at FF (1.5 ps at SS in the tap balance's placement estimate) | `make -f flow/vlsu/top.mk top-taps` on T11 |
| Hold buffers | under 10% of cell area | slice 1.5%, center 1.1%; top fails at 16.6% | `scripts/own_checks.sh` on S12, C7, T11 |
| SLVT cells | at most 35% | slice 0.25%, center 0.17%, top 0.53% | `scripts/own_checks.sh` on S12, C7, T11 |
| Static IR drop | 3% per rail (2% top, 1% per partition) | slice 0.54%, center 0.70%; top fails at 2.47% (VDD) and 2.35% (VSS) | `signoff run` on S12, C7 and T11 |
| Scan chains | at most 300 flip-flops, one partition each | slice 18 chains of at most 265, center 16 of at most 174, top 16 of at most 226; all 104 chains shift at their traced length before and after a capture cycle | `scripts/own_checks.sh`, `make scan-flush` on the placed netlists |
| No control output unknown after reset | four-state simulation | passes at every level with a reset of the minimum 6 edges (a 4-edge reset leaves valid outputs of the center and the slices unknown for 2 cycles) | `make xcheck` on the placed netlists of S12, C7 and T11 |
| Placed cells | about 110,000 | about 116,100 (4 x 17,331 and 28,034 placed in the partitions, 18,719 at the top after its tree) | `signoff run` on S12 and C7, run T8 |

## Status

Closed:

- the specification, the interface and the review table in `doc/`
- the Rumur models of the scoreboard and credit rules (`make model`)
- the full-size RTL of every level, with replay depth 8 chosen from the
  synthesis counts ([runs/replay_depth.rst](runs/replay_depth.rst))
- the self-checking top-level bench with its reference model, passing every
  run, with coverage and mutants at every level in CI
- the slice and the center routed to GDS with no router marker, and their
  hand-off views (LEF abstract, Liberty per corner from a session of its own,
  netlist, SPEF, SDC) written by `make -f flow/vlsu/top.mk top-abstract`
- the center signed off (`SIGNOFF PASS`, recorded in `runs/signoff.csv`)
- a scripted H-tree from the corner port with one tap per partition and its
  tap balance (`flow/vlsu/htree.tcl`), and the tap arrival report at SS, TT
  and FF (`make -f flow/vlsu/top.mk top-taps`)
- the own target checks and flat timing across both levels
  (`scripts/own_checks.sh`), each seen to fail on its bad input
  (`scripts/own_checks.sh bad`); the partitions pass every target
- every mirrored copy of the slice has its M4 and M6 pins on the top's tracks
  (shared M4 track phase, `flow/common/tracks.tcl`)
- the top routed to GDS with both partitions and no router marker (run T11)
- the four-state check at every level, with the minimum reset of 6 edges
  that the specification now states (Section 6), and the RTL freeze at
  commit `40ca8ae`

Open:

- the top's own clock tree: one tree from a tap at the root spans the north
  strip, the middle column and the channels, which gave 6,251 hold buffers
  (16.6% of the top's cell area, over the 10% target), scan-link hold misses
  of up to 142.8 ps with global-route parasitics (run T9) and most of the
  161.6 ps of flat skew; it needs one tap for each register group, and the
  top routes without repair at global route until then
- the top's timing in flat timing (T11): setup -192.8 ps at SS, hold -45.3 ps
  at SS in shift and -43.3 ps at FF, the center-to-slice crossings -1.3 ps at
  FF; the tap spread of 19.5 to 43.5 ps, since the tap balance ran on
  placement estimates at SS only; the top's IR drop of 2.47%
- the top's sign-off misses (`signoff/pending`): slack, slew on 354 pins
  (no repair at global route), port skew 116.2 ps, IR drop 2.47%, and no
  recorded row yet
- `make signoff` has not been run end to end from a clean checkout; its
  steps were run one by one
- insertion delay: 799.9 ps at SS against 600 ps (flat, T11); the slice's own
  tree takes 335 to 372 ps of it behind the lane queue's clock gates
- the slice's slew (`signoff/pending`): 61 pins over 0.32 ns at SS, the worst
  the SRAM clock gates' outputs (0.46 ns), and 56 at FF
- the H-tree's layers are the router's choice (M4 to M7): confined to M6 and
  M7, the clock nets made the top tree's skew worse, and a non-default rule
  on the trunk stopped global routing (GRT-0228)
- mutants that survive within the bars: the new resets of the settings
  registers stuck inactive or inverted (the center's `reset_n[5]` and 8-port
  level reset, the slices' `lane_set_delay` reset), which only a four-state
  run can show; the center's delay-line reset `reset_n[1]`, which a reset of
  the minimum length flushes anyway (a hand analysis, not a proof); one
  inverted bit of an 8-port destination (`upper_destination[1]`) at the
  center's level, and one inverted window bit of the 16-port colouring at
  the top's level (`vlsu_route_level16.sv` line 87), which may still route
  every lane correctly (not shown)
- 116 flip-flops of the center are never read (`u_complete/step`,
  `lane_bank`, `bank_lane`, and the 8-port levels' `destination_q` and
  `source_q`); synthesis removes them, but they remain in the RTL
- the locked planned sizes (`cells`) are twice the estimates of the
  requirements (38,000, 46,000 and 22,000 against 19,000, 23,000 and 11,000),
  which loosens the size check; the synthesized counts meet both

## Tools

The project needs these tools, installed on the machine:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off: function, logic, timing, layout, decks |
| OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, asap7 platform) | floorplan, placement, clock tree, routing, flat timing (`sta`) |
| Yosys with `read_slang` | synthesis |
| KLayout | GDS merge |
| Verilator 5 | testbenches |
| Icarus Verilog | four-state simulation |
| ImageMagick `convert` | scaling the layout pictures in `doc/images` |
| Rumur (Debian package `rumur`) | protocol models, `make model` (outside CI) |

## Use

| Command | What it does |
|---|---|
| `make ci` | the checks that CI runs (`.ci/run`); this is the test command, and it ends with a line `N passed, N failed` |
| `make test` | lint, unit testbenches, the top-level bench at replay depth 8, and the stream at depths 2 and 8 |
| `make model` | the Rumur protocol models |
| `make signoff` | every level from the RTL to GDS (about two hours on 15 cores), then `signoff run` at each level, the scan flush, the four-state check and the own target checks |
| `make signoff-checks` | the same checks on the layouts already built |
| `make scan-flush` | shift simulation through every chain of the placed netlists, and its bad inputs |
| `make xcheck` | four-state simulation after reset of the placed netlists, and its bad input |
| `make -f flow/flow.mk slice-gds` | slice through synthesis, floorplan, placement, tree, routing, ECO and GDS (`center-gds` for the center) |
| `make -f flow/vlsu/top.mk top-abstract top-gds` | partition views from the routed partitions, then the top to GDS and its tap arrival report |
| `scripts/own_checks.sh all` | the targets that `signoff` does not measure, and flat timing across both levels at SS and FF in both modes |

CI runs `signoff run --only lock,design,bench,coverage,mutants` at each level, lint,
the unit benches, the stream at replay depths 2 and 8, the slice through
global placement, `signoff run --early` at each level and the floorplan
check. It takes about 15 minutes on this machine.
