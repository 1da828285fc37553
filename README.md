# Minla-VLSU

Minla-VLSU is the conflict-free vector memory port of one DSP core in a
16-core baseband SoC. An access moves 16 lanes of 32-bit complex samples
between the core and 32 KB of storage in 16 banks, each built from two
`fakeram7_256x32` SRAMs. A scoreboard grants the lanes that meet no
lower-numbered lane in a bank and replays the rest, and a routing computer
sets a 16-port Benes network for each grant by the looping algorithm. The
block is built in ASAP7 at 943 ps (1.06 GHz) as four copies of the slice
partition, one center partition and a top level with a scripted H-tree.

<img src="doc/images/vlsu_final.png" width="480" alt="Routed top level, run R6, which releases 1.1 to 1.1.3 keep">

*Routed top level (run R6): two slices on each side, the center between
them, and the top's port registers in the north strip. Releases 1.1 to
1.1.3 keep it.*

Documents: the specification [doc/plan.rst](doc/plan.rst), the ports and
ordering rules [doc/interface.rst](doc/interface.rst), the integration
datasheet [doc/integration.rst](doc/integration.rst), the design review
[doc/design_review.rst](doc/design_review.rst), the releases
[runs/releases.rst](runs/releases.rst) and the runs
[runs/runs.rst](runs/runs.rst).

## Current release

**Release 1.1.3 is commit `ef3958a`. Its figures are from run R12, `make
signoff` of release 1.1.2 (commit `a7288e0`), from which it differs in
documents only.** Both have the function and layouts of release 1.1: each
index of an indexed access is a signed 16-bit offset, made as an ECO on
release 1.0.1's routed slice, with the top and the center of release
1.0.1. Release 1.1.2 holds the size check to the requirements' estimates
(planned 19,000, 23,000 and 11,000 cells). Release 1.1.3 states at the
ports the grant edges and load latency behind an access that replays, that
configuration packets take no grant cycle, which grants of a store a reset
keeps, `req_ready` across resets one edge apart, and the reset edges at
every reset length. R12 is `make signoff` on a clean clone of `a7288e0`
with `build/` empty: the kit check, the rebuild of release 1.0.1 (equal to
R6), the slice ECO (equal to R10), and `SIGNOFF PASS` at the slice ECO,
the center and the top ECO and at the release bars, with `signoff/pending`
empty (Minla-VLSU releases, Sections 6 and 7). Later commits on main
change only documents and run records.

## Targets

Figures of release 1.1.3 are from R12. Partition figures are `signoff
run`'s on the extracted layouts; the top's are `signoff run`'s on the top
ECO and flat timing across both levels (`scripts/own_checks.sh`). A
release 1.0.1 figure (R6) is given only where it differs.

| Target | Limit | Release 1.1.3 (R12) | Source |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C) | 943 ps | slice +64.4 ps (1.0.1: +134.1), center +10.2 ps, top +12.6 ps (1.0.1: +12.8); flat +10.2 ps | `signoff run`, flat timing |
| Hold at SS and FF | 0 ps with 8 ps uncertainty | slice +6.0 ps (1.0.1: +6.5), center +4.7 ps, top +8.3 ps; flat +27.9 ps at SS, +4.7 ps at FF | `signoff run`, flat timing |
| Request inputs, `req_ready`, responses | 380, 470, 425 ps | met | `signoff run` on the top |
| Throughput | at least 67.8 GB/s | 67.869 GB/s, `req_ready` never low | bench `+test=workload` |
| Load latency | at most 20 cycles | 17 cycles | bench `+test=workload` |
| Coverage | 90% of lines and branches | passes at every level | `signoff run` |
| Utilization | slice 53%, center 50% | slice 56.5% routed (1.0.1: 56.4%), center 55.2% routed; 53.2% and 50.4% at floorplan | `scripts/own_checks.sh` |
| Channels between partitions | at most 12 um | 11.66 and 11.77 um vertical, 2.21 um horizontal | `scripts/own_checks.sh` |
| Insertion delay | at most 600 ps | 547.8 ps at SS, 346.0 ps at FF (1.0.1: 343.5) | flat timing |
| Skew | at most 100 ps | 46.6 ps at SS, 34.9 ps at FF (1.0.1: 47.4, 32.3) | flat timing |
| Tap spread | at most 12 ps | 6.7 ps at SS, 7.2 ps at FF (1.0.1: 6.7 at FF) | flat timing |
| Hold buffers | under 10% of cell area | slice 1.0%, center 1.1%, top 8.1% | `scripts/own_checks.sh` |
| SLVT cells | at most 35% | slice 0.20%, center 0.18%, top 0.83% | `scripts/own_checks.sh` |
| Power on the workload | estimate | 135.8 mW at TT, 121.3 mW at SS (1.0.1: 135.3, 120.9). Basis below | `signoff run` power check |
| Static IR drop | 3% per rail | slice 0.47%, center 0.66%, top 1.72% | `signoff run` |
| Scan chains | at most 300 flip-flops | slice 18 chains of at most 265, center 16 of at most 174, top 16 of at most 226; every chain shifts | `scripts/own_checks.sh`, `scripts/scan_flush.sh` |
| No control output unknown after reset | four-state simulation | passes at every level | `scripts/xcheck.sh` |
| Synthesized cells | 1.5 times the planned 19,000, 23,000, 11,000 | slice 14,141 (ECO), center 22,988, top 8,604, buffers and ties aside | `signoff run` size check |
| Placed cells | about 110,000 | 113,123: 4 × 17,197 (slice), 28,031 (center), 16,304 (top) (1.0.1: 112,927) | `signoff run` |

Power basis: each power figure is the power check of `signoff run` on the
routed layout with the workload's activity, in which every clock pin
counts at its own toggle rate. The SRAM clocks are gated by their enables
and toggle on 48.1% of the cycles: the workload makes 15.4 SRAM accesses a
cycle of at most 16 (40,729 performed lanes in 2,645 cycles). The SRAM's
Liberty charges 1.345 pJ on both edges of its clock, 2.69 pJ an access,
and 0.074 mW is added to each of the 32 SRAMs in the settings; the SRAM
share, 12.80 mW a slice and 51.2 mW in all, rests on that typical-only
model at both corners and is an estimate. The gated registers of the lane
queues and the scoreboard draw clock power at their own clocks' 4.9% and
5.2% of the cycles (Minla-VLSU releases, Section 5.2; specification,
Section 8.3).

## Releases

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | `506c62d` | R3 | first release, every level signed off |
| 1.0.1 | `bea178d` | R6 | a repeatable top from a clean build, clock tree path arcs in the views, run names in the hand-off manifest |
| 1.1 | `7d7b85b` | R10 | signed 16-bit index offsets, by ECO on the slice; kit check and start check in `make signoff` |
| 1.1.1 | `21a2c86` | R11 | same function and layouts as 1.1; kit check without what no step loads, power basis stated, short README, margin and power section |
| 1.1.2 | `a7288e0` | R12 | same function and layouts; the planned sizes of the size check are the requirements' estimates |
| 1.1.3 | `ef3958a` | R12 | documents only: grant edges and load latency, packets and grant cycles, what a reset keeps of a store, resets one edge apart, reset edges |

## Open

- Kit: the record was written on this machine; kits before R10 were not hashed, the changed check was not run again on the second machine, and whether a machine with other builds makes the same layouts is not known.
- The 0.074 mW added to each SRAM was derived with one clock edge per access; it is kept so that the figures stay R6's and R10's.
- The arc check's 10 ps tolerance leaves 0.4 ps (R6); TT partition arcs are held to the tap report's mean only.
- The DRT-1231 restart of the ECO router has not been exercised at the top.
- That the colouring completion pairs every lane with one bank is not proven (undecided); the bench checks every access's routing.
- No test checks the edge `L - 5` at which a reset cuts a store, nor `req_ready` across two resets one edge apart; both rules are stated from the pipeline's edges and the RTL (Minla-VLSU releases, Section 7).
- SRAM timing and power rest on the macro's typical-only views.
- Two center buffers drive no load; removing them would change the center's layout.
- 1,128 and 192 unannotated drivers on another machine's build of release 1.0 were not classified.
- Superseded top ECO runs with a `netlist` key are listed in the ECO record; `signoff` twice failed to start a mutant's bench script in CI (`prlimit: Text file busy`, on `6bb5a19` and `a8cf820`), and the rerun passed each time (Minla-VLSU releases, Section 8).

`signoff/pending` is empty.

## Tools

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off: function, logic, timing, layout, decks |
| OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, asap7 platform) | floorplan, placement, clock tree, routing, flat timing (`sta`) |
| Yosys with `read_slang`, SBY, Yices, Z3 | synthesis and proofs |
| KLayout | GDS merge |
| Verilator 5 | testbenches |
| Icarus Verilog | four-state simulation |
| ImageMagick `convert` | scaling the layout pictures |
| Rumur (Debian package `rumur`) | protocol models, `make model` (outside CI) |

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: the checks of CI, ending with `N passed, N failed` |
| `make test` | lint, unit benches, the top-level bench and the stream at replay depths 2 and 8 |
| `make signoff` | the current release end to end (`eco/signoff.sh`, about 4 h): kit check, release 1.0.1 rebuilt and held to R6's hashes, slice ECO, `signoff run` at the slice ECO, center and top ECO, power at SS, scan flush, four-state check, own checks, hand-off, and the release bars |
| `make signoff-1.0.1` | release 1.0.1 on its own, every level from RTL to GDS and its sign-off |
| `make handoff` | hand-off views of every level in `build/handoff` (GDS, LEF, Liberty, netlist, SPEF, SDC) and their read-back check |
| `make kit-check` | the kit, flow scripts and tools against `eco/kit.sha1` (`kit-check-bad`, `kit-check-unread` show it fail and pass) |
| `make margin-paths` | after `make signoff`: the worst paths of each level split into cell, wire and clock skew |
| `make equivalence` | the proofs for the center's unread registers and the surviving mutants |
| `make model` | the Rumur protocol models |

The ECO's own targets are listed in "Signed index offsets by ECO",
Section 7. CI runs the function checks of every level and of both ECO
configurations, the own simulations, the kit and margin checks, and the
flow through global placement with early sign-off; its runs are listed in
Minla-VLSU releases, Section 8.
