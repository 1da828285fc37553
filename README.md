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

![Routed top level, run T18](doc/images/vlsu_final.png)

**The design is not signed off.** Both partitions pass `signoff run`
(`SIGNOFF PASS`, slice run S13 and center run C9, recorded in
`runs/signoff.csv`). The top (run T18) is routed to GDS with 14 router
markers left at the partitions' edges. `signoff run` on it passes DRC, LVS,
the grid, IR drop, clocks and port skew, hold in every mode and corner,
equivalence and the function checks, fails routing on the 14 markers, and
is open on one `scan_out` output (-13.2 ps), on slew at 36 pins and on the
missing record. Flat timing across both levels misses
setup by 3.1 ps and hold by 2.4 ps, insertion delay (627.1 ps against 600)
and the tap spread (19.0 ps against 12), as the table below and
`signoff/pending` show. The RTL is frozen at commit `e842cea`, which removed
the center's unread registers from the RTL of commit `40ca8ae`, with
equivalence proven by `make equivalence`.

## Targets

The measured figures below come from the runs named in the last column. The
slice's layout (S13) comes from the flow of commit `df8631f` with the RTL of
commit `40ca8ae`, the center's (C9) from the flow of commit `2ce1886` with the RTL
of commit `e842cea`, and the top's (T18) from the flow of commit `88e6b9b`
with the views of S13 and C9. Partition figures are `signoff run`'s on the
extracted layouts, and the top's come from `signoff run` on T18 and from flat
timing across both levels (`scripts/own_checks.sh`) on the extracted layouts
of S13, C9 and T18. SRAM paths are estimates, since the macro's timing view is
typical only. The run records are listed in
[Minla-VLSU runs](runs/runs.rst).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C, setup | 943 ps | slice +134.1 ps, center +10.2 ps. Top: register paths met, one `scan_out` output -13.2 ps. Flat timing -3.1 ps on that output | `signoff run` on S13, C9 and T18, flat timing on T18 |
| Hold at SS and FF | 0 ps with 8 ps uncertainty | slice +6.5 ps, center +4.7 ps, top +3.8 ps in both modes. Flat timing +12.5 ps at SS in both modes and -2.4 ps at FF (one `scan_in` path into the center). Slice-center crossings +54.8 ps and +21.7 ps at FF | `signoff run` on S13, C9 and T18, flat timing on T18 |
| Request inputs, `req_ready`, responses | 380, 470, 425 ps | met. Port-register skew 18.2 ps, with the registers beside their pins (within 22.0 um) | `signoff run` on T18 |
| Throughput | at least 67.8 GB/s | 67.869 GB/s over a 2,048-cycle window, `req_ready` never low | bench `+test=workload` |
| Load latency | at most 20 cycles | 17 cycles | bench `+test=workload` |
| Stream at replay depth 2 and 8 | no fall of `req_ready` | passes at both | `make depth` |
| Coverage (sign-off bar) | 90% of lines and branches | passes at every level | `signoff run` at each level |
| Utilization | slice 53%, center 50% | 53.2% and 50.4% at floorplan, 56.4% and 55.2% routed | runs S13, C9, `scripts/own_checks.sh` |
| Channels between partitions | at most 12 um | 11.66 and 11.77 um vertical, 2.21 um horizontal | `scripts/own_checks.sh` on T18 |
| Insertion delay | at most 600 ps from the corner port to any flop | fails: 627.1 ps at SS, 404.3 ps at FF | flat timing on T18 |
| Skew | at most 100 ps | 55.5 ps at SS and 46.1 ps at FF over every flop | flat timing on T18 |
| Tap spread | at most 12 ps | fails: 19.0 ps at SS and 13.1 ps at FF in flat timing. The tap report gives 17.1, 5.7 and 13.7 ps at SS, TT and FF | flat timing and `make -f flow/vlsu/top.mk top-taps` on T18 |
| Hold buffers | under 10% of cell area | slice 1.0%, center 1.1%, top 8.1% | `scripts/own_checks.sh` on S13, C9, T18 |
| SLVT cells | at most 35% | slice 0.20%, center 0.18%, top 1.03% | `scripts/own_checks.sh` on S13, C9, T18 |
| Static IR drop | 3% per rail (2% top, 1% per partition) | slice 0.47%, center 0.70%, top 1.72% | `signoff run` on S13, C9 and T18 |
| Scan chains | at most 300 flip-flops, one partition each | slice 18 chains of at most 265, center 16 of at most 174, top 16 of its own of at most 226; every chain shifts at its traced length before and after a capture cycle | `scripts/own_checks.sh`, `make scan-flush` on S13, C9, T18 |
| No control output unknown after reset | four-state simulation | passes at every level with a reset of the minimum 6 edges | `make xcheck` on the placed netlists of S13, C9 and T18 |
| Placed cells | about 110,000 | about 113,400 (run T14) | `signoff run` on S13, C7 and T14 |

## Status

Closed:

- the specification, the interface and the review table in `doc/`, with the
  later architecture changes reviewed (DR-15 to DR-21)
- the Rumur models of the scoreboard and credit rules (`make model`)
- the full-size RTL of every level, with replay depth 8 chosen from the
  synthesis counts ([Replay depth from the counts](runs/replay_depth.rst)),
  frozen at commit `e842cea`, in which no register is left unread
- the self-checking top-level bench with its reference model, passing every
  run, including a reset of exactly the minimum 6 edges from a random start
  state, alone and in mid-traffic, and an access in the first cycle after it
- coverage and mutants at every level in CI, and proofs under the reset
  rules that the surviving reset mutants and one inverted 8-port
  destination bit change no port (`make equivalence`)
- both partitions signed off (`SIGNOFF PASS`, S13 and C9, recorded in
  `runs/signoff.csv`)
- hand-off views of every level with a read-back check (`make handoff`), and
  the integration datasheet [doc/integration.rst](doc/integration.rst)
- at the top: every register that a `req_` input feeds or that drives `rsp_`
  or `req_ready` (1,593) placed under its pins and checked within 30 um
  (`make -f flow/vlsu/top.mk top-check`), on a port tap of its own. The
  request inputs' slew misses of T14 (255 pins) are gone, and hold passes
  sign-off in every mode and corner (T18)
- the hold-buffer share at the top (8.1%, with the kit's hold cells) and hold
  in shift (a delay line at the head of the `scan_en` tree)
- flat timing with the sign-off modes' constraints, and partition views that
  carry the inputs' 320 ps slew limit, which took flat setup from -127.3 ps
  to -3.1 ps
- the own target checks and flat timing across both levels
  (`scripts/own_checks.sh`), each seen to fail on its bad input

Open (`signoff/pending` holds each miss of a check with its figure):

- routing at the top: 14 router markers at the center's east edge and the
  north-west slice's inner edge after 64 iterations of detailed routing
  (T18), which sign-off also reports
- slew at the top: 36 pins over 0.32 ns at SS (worst 0.516 ns), on nets from
  the south slices to the response registers in the north strip
- insertion delay, 627.1 ps against 600 ps. The global router blocks M7 over
  a hard block when M7 is its top layer, which is why the trunk went round
  the center. With M8 given to the router at no capacity and one M7 column
  kept over the center, the trunk alone routes straight (91 um), but in the
  full run of T18 it was routed round the west channel again (207 um). A
  pre-routed trunk is the next step
- tap spread, 19.0 ps at SS and 13.1 ps at FF (flat), against 12 ps. The tap
  chains' wire was balanced with placement estimates and came out longer
  once routed
- one `scan_out` output late at SS (-13.2 ps in sign-off, -3.1 ps in flat
  timing), and 2.4 ps of hold at FF on one `scan_in` path into the center
  (flat timing)
- the top's record row, written once the top is signed off
- `make signoff` has not been run end to end on the current flow
- one mutant of the top's level remains undecided: the inverted window bit of
  the 16-port colouring's compare, which 3 million random grants did not
  tell apart (simulation, not proof)
- the locked planned sizes (`cells`) are twice the estimates of the
  requirements (38,000, 46,000 and 22,000 against 19,000, 23,000 and 11,000),
  which loosens the size check. The synthesized counts meet both
- the placed-cell count has not been taken again on C9 and T18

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

The main commands are listed below.

| Command | What it does |
|---|---|
| `make ci` | the checks that CI runs (`.ci/run`); this is the test command, and it ends with a line `N passed, N failed` |
| `make test` | lint, unit testbenches, the top-level bench at replay depth 8, and the stream at depths 2 and 8 |
| `make model` | the Rumur protocol models |
| `make equivalence` | the center without its unread registers against the frozen RTL, and the proofs for the surviving reset mutants, each with its bad input |
| `make signoff` | every level from the RTL to GDS, then `signoff run` at each level, the scan flush, the four-state check and the own target checks |
| `make signoff-checks` | the same checks on the layouts already built |
| `make handoff` | hand-off views of every level in `build/handoff` from the routed databases and the sign-off extraction, then their read-back check (`make handoff-check`) |
| `make scan-flush` | shift simulation through every chain of the placed netlists, and its bad inputs |
| `make xcheck` | four-state simulation after reset of the placed netlists, and its bad input |
| `make -f flow/flow.mk slice-gds` | slice through synthesis, floorplan, placement, tree, routing, ECO and GDS (`center-gds` for the center) |
| `make -f flow/vlsu/top.mk top-abstract top-gds` | partition views from the routed partitions, then the top to GDS (with the floorplan check after placement) and its tap arrival report |
| `scripts/own_checks.sh all` | the targets that `signoff` does not measure, and flat timing across both levels at SS and FF in both modes |

CI runs `signoff run --only lock,design,bench,coverage,mutants` at each level,
lint, the unit benches, the stream at replay depths 2 and 8, the slice
through global placement, `signoff run --early` at each level and the
floorplan check. It took 14 minutes on this machine for commit `88e6b9b`.
