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

![Routed top level, run T14](doc/images/vlsu_final.png)

**The design is not signed off.** Every level is routed to GDS with no router
marker. Both partitions pass `signoff run` (`SIGNOFF PASS`, slice run S13 and
center run C7). At the top (run T14) `signoff run` passes DRC, LVS, routing,
the grid, IR drop, clocks and port skew, equivalence and the function
checks, and is open on slack (hold at FF and in shift, 2.9 ps of output
setup), on slew at 255 pins and on the missing record. Flat timing across
both levels still misses hold, insertion delay (617.9 ps against 600),
the tap spread (13.0 ps against 12) and the hold-buffer share (10.00%
against under 10%), as the table below and `signoff/pending` show. The RTL
is frozen at commit `40ca8ae`.

## Targets

The measured figures below come from the runs named in the last column, all
made with the RTL of commit `40ca8ae`. The slice's layout (S13) comes from the
flow of commit `df8631f`, the center's (C7) from commit `f136ebd`, and the
top's (T14) from commit `edf79cd`. Partition figures are `signoff run`'s on
the extracted layouts, and the top's come from `signoff run` on T14 and from
flat timing across both levels (`scripts/own_checks.sh`) on the extracted
layouts of S13, C7 and T14. SRAM paths are estimates, since the macro's
timing view is typical only. The run records are in
[runs/](runs/runs.rst).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C, setup | 943 ps | slice +134.1 ps, center +9.9 ps; top: register paths met, one `scan_out` output -2.9 ps; flat -110.9 ps on scan-in paths into a slice, timed in func | `signoff run` on S13, C7 and T14; flat timing on T14 |
| Hold at SS and FF | 0 ps with 8 ps uncertainty | slice +6.5 ps, center +4.8 ps; top -16.8 ps at FF (func) and -31.0 ps in shift; flat -23.9 ps at FF and -42.4 ps at SS in shift; slice-center crossings +55.3 ps and +23.0 ps at FF | `signoff run` on S13, C7 and T14; flat timing on T14 |
| Request inputs, `req_ready`, responses | 380, 470, 425 ps | port-register skew 17.1, 29.9 and 40.1 ps at SS, TT and FF against 47.2 ps; outputs met except one `scan_out` (-2.9 ps) | `signoff run` on T14 |
| Throughput | at least 67.8 GB/s | 67.869 GB/s over a 2,048-cycle window, `req_ready` never low | bench `+test=workload` |
| Load latency | at most 20 cycles | 17 cycles | bench `+test=workload` |
| Stream at replay depth 2 and 8 | no fall of `req_ready` | passes at both | `make depth` |
| Coverage (sign-off bar) | 90% of lines and branches | top 100% and 98.6%, slice 100% and 100%, center 100% and 96.6% | `signoff run --only coverage` at each level |
| Utilization | slice 53%, center 50% | 53.2% and 50.4% at floorplan, 56.4% and 55.3% routed | runs S13, C7, `scripts/own_checks.sh` |
| Channels between partitions | at most 12 um | 11.66 and 11.77 um vertical, 2.21 um horizontal | `scripts/own_checks.sh` on T14 |
| Insertion delay | at most 600 ps from the corner port to any flop | fails: 617.9 ps at SS, 403.7 ps at FF; the slice's own tree takes 248 to 282 ps at SS | flat timing on T14 |
| Skew | at most 100 ps | 48.3 ps at SS and 74.5 ps at FF over every flop; slice 24.7 ps and center 14.8 ps alone | flat timing on T14; `signoff run` on S13 and C7 |
| Tap spread | at most 12 ps | fails: 12.2 ps at SS and 13.0 ps at FF in flat timing; the tap report gives 9.4, 7.0 and 14.2 ps at SS, TT and FF | flat timing and `make -f flow/vlsu/top.mk top-taps` on T14 |
| Hold buffers | under 10% of cell area | slice 1.0%, center 1.1%; top fails at 10.00% | `scripts/own_checks.sh` on S13, C7, T14 |
| SLVT cells | at most 35% | slice 0.20%, center 0.17%, top 0.89% | `scripts/own_checks.sh` on S13, C7, T14 |
| Static IR drop | 3% per rail (2% top, 1% per partition) | slice 0.47%, center 0.70%, top 1.71% (VDD) and 1.51% (VSS) | `signoff run` on S13, C7 and T14 |
| Scan chains | at most 300 flip-flops, one partition each | slice 18 chains of at most 265, center 16 of at most 174, top 16 of at most 226; every chain shifts at its traced length before and after a capture cycle | `scripts/own_checks.sh`, `make scan-flush` on the placed netlists |
| No control output unknown after reset | four-state simulation | passes at every level with a reset of the minimum 6 edges (a 4-edge reset leaves valid outputs of the center and the slices unknown for 2 cycles) | `make xcheck` on the placed netlists |
| Placed cells | about 110,000 | about 113,400 (4 x 17,148 and 28,034 placed in the partitions, 16,774 at the top) | `signoff run` on S13, C7 and T14 |

## Status

Closed:

- the specification, the interface and the review table in `doc/`
- the Rumur models of the scoreboard and credit rules (`make model`)
- the full-size RTL of every level, with replay depth 8 chosen from the
  synthesis counts ([runs/replay_depth.rst](runs/replay_depth.rst)), frozen
  at commit `40ca8ae`
- the self-checking top-level bench with its reference model, passing every
  run, with coverage and mutants at every level in CI
- both partitions signed off (`SIGNOFF PASS`, S13 and C7, recorded in
  `runs/signoff.csv`), with their hand-off views (LEF abstract, Liberty per
  corner from a session of its own, netlist, SPEF, SDC) written by
  `make -f flow/vlsu/top.mk top-abstract`
- a clock buffer behind each SRAM clock gate in the slice, which took the
  slice's slew misses away and its mean insertion from 359.5 to 268.4 ps
- a scripted H-tree from the corner port with one tap per partition and two
  top taps (`flow/vlsu/htree.tcl`), leaf balance and two-corner tap balance
  (`flow/vlsu/clock_balance.tcl`), a tap ECO on the routed top
  (`flow/vlsu/tap_eco.tcl`), and the tap arrival report at SS, TT and FF
  (`make -f flow/vlsu/top.mk top-taps`)
- at the top: port skew, clock slew, IR drop (M8 and M9 at 2.0 um and
  10.8 um pitch), DRC, LVS and routing pass `signoff run` (T14); flat skew
  is 48.3 ps and the slice-center crossings meet hold at both corners
- the own target checks and flat timing across both levels
  (`scripts/own_checks.sh`), each seen to fail on its bad input
  (`scripts/own_checks.sh bad`); the partitions pass every target
- every mirrored copy of the slice has its M4 and M6 pins on the top's tracks
  (shared M4 track phase, `flow/common/tracks.tcl`)
- the four-state check at every level, with the minimum reset of 6 edges
  that the specification states (Section 6)
- `make signoff` run end to end from a clean clone (run E1, on commit
  `01c37a0`, 8,700 s); every step ran, and the own checks failed as listed

Open (`signoff/pending` holds each with its figure):

- the top's hold: -16.8 ps at FF from the south spine registers into the
  south-west slice, whose registers arrive 48.8 ps before the partitions at
  FF, and -31.0 ps in shift from `scan_en`; flat timing gives -23.9 ps at FF
  and -42.4 ps in shift
- the top's slew: 255 pins over 0.32 ns at SS, on request inputs that reach
  channel registers placed in the south region over nets round the center
- insertion delay 617.9 ps against 600 ps: the trunk's run from below the
  center to the root still goes round the center's west edge (60 ps), and
  the cause of M7 over the center being left unused is not known
- tap spread 12.2 ps at SS and 13.0 ps at FF (flat), against 12 ps
- the top's hold-buffer share, 10.00% against under 10%
- one `scan_out` output 2.9 ps late at SS, and flat setup on scan-in paths
  into a slice, which flat timing times in func although the enable is 0
- the top's record row, written once the top is signed off
- `make signoff` has not been run end to end on the current flow; S13 and
  T14 ran stage by stage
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
  `source_q`); the floorplan step removes them, but they remain in the RTL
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
