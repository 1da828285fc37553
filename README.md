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

![Routed top level, run R6, which release 1.1 keeps](doc/images/vlsu_final.png)

**Release 1.1 is commit `7d7b85b`, signed off end to end by run R10, and is
the current release.** It takes each index of an indexed access as a
signed 16-bit offset, `A(i) = base + sext(index[i])` modulo 2^32
(specification, Section 2.2): indices 16'h8000 to 16'hFFFF now reach
base - 32,768 to base - 1 instead of base + 32,768 to base + 65,535. It is
made as an ECO on release 1.0.1's layouts, as the requirements lay down for
a change after sign-off: the slice gains 554 cells and loses 505 (none
moved), 1,521 of its nets are routed again, its LEF is unchanged, and the
top and the center are release 1.0.1's. `make signoff` builds release 1.1
(`eco/signoff.sh`, also `make signoff-eco`), and `make signoff-1.0.1`
still rebuilds and signs off release 1.0.1 on its own.

R10 is `make signoff` on a clean clone of commit `7d7b85b` beside the
working checkout, at a path of its own, with `build/` empty. It checked
the kit, the flow scripts and the tools against their record
(`eco/kit.sha1`), rebuilt release 1.0.1 by its frozen flow and found every
level's final database, netlist and DEF equal to R6's, edited and routed
the slice again (equal to R8's and SE7's ECO slice), streamed the released
top's DEF with the ECO slice's GDS, gave `SIGNOFF PASS` at the slice ECO
(`signoff/vlsu_slice_eco.toml`), the center and the top ECO
(`signoff/vlsu_eco.toml`), each with the lock check passed, passed the
power at SS, the scan flush, the four-state check, the own target checks
with flat timing and the hand-off with its read-back check on release
1.1, and gave `SIGNOFF PASS` in `signoff run --release` at both ECO levels,
with `signoff/pending` empty. It ended with `make signoff: every step
passed` after 4 h 12 min. R8, the same run on commit `6bb5a19`, passed every
step too, but its verdict counted the power at SS as failed, since that
step could not write its status from inside the release tree; commit
`62a0ce5` fixed the script, R9 on that commit stopped when the machine
was shut down during its partitions, and R10 is the run that declares the release. The
commits on main after `7d7b85b` change only the documents and the run
records.

**Release 1.0.1 is commit `bea178d`, signed off end to end by run R6.**
R6 is `make signoff` on a clean clone of that commit (now `make
signoff-1.0.1`) at a path other than the working checkout's, with `build/`
empty. It rebuilt every level from the RTL to GDS, gave `SIGNOFF PASS` at
the slice, the center and the top, passed the power at SS, the scan flush,
the four-state check, the own target checks and the hand-off views with
their read-back check, and then gave `SIGNOFF PASS` in `signoff run
--release` at each level, with every step passed and `signoff/pending`
empty. R6's layouts are equal to those of R4 and R5, two earlier clean
builds of the same layout flow at other paths, and of R7, R8 and R10,
three later rebuilds, at every level to the final database, netlist and
DEF ([routing record, Section 17](runs/routing.rst)). The slice and the
center are those of release 1.0 (S13 and C9). R6 ended with `make signoff:
every step passed` after 6 h 5 min. Its top's figures were then written
into `runs/signoff.csv` by `signoff run --record` on R6's build (commit
`013ad33`), in place of R2's. The RTL of release 1.0.1 is frozen at commit
`e842cea`, which removed the center's unread registers from the RTL of
commit `40ca8ae`, with equivalence proven by `make equivalence`.

The releases are listed below. Release 1.0 is rebuilt from a clone of its
commit, but its top depends on the environment's size and the checkout's
path, so a rebuild may make another top than R3's.

| Release | Commit | Run | What changed and why |
|---|---|---|---|
| 1.0 | `506c62d` | R3 | first release, every level signed off |
| 1.0.1 | `bea178d` | R6 | the top's port registers are kept by name, since a sort of their handles followed the heap layout and a clean build could make another top; the Liberty views carry clock tree path arcs from each level's own timing, held to the tap report and flat timing by the read-back check; the hand-off manifest names the runs from stamps of the layout steps; flat timing and the read-back fail on an unannotated driver outside the classes that have no wire. The RTL, the floorplan and every target are unchanged, and only the top's layout is new |
| 1.1 | `7d7b85b` | R10 | each index of an indexed access is a signed 16-bit offset, which the baseband software needs to gather on both sides of a centre sample; made as an ECO on release 1.0.1's layouts: the slice's address unit is edited and routed again on its touched nets, the top and the center are release 1.0.1's, and the top's GDS is streamed again with the ECO slice. `make signoff` first checks the kit and the tools against their record and holds the rebuild of release 1.0.1 to R6's hashes. Indices 16'h8000 to 16'hFFFF address below the base now; every other outcome, port, pin and target is unchanged |

The frozen RTL, bench, model and flow of release 1.0.1 stay as they are.
The RTL, model and bench changes are patches in `eco/`, which `make
eco-copy` applies to a copy under `build/eco/src`. The slice edit is
derived from the patched synthesis (`eco/derive_edit.py`), made on the
routed slice (`eco/slice_edit.tcl`) and routed on the touched nets alone
(`eco/slice_route.tcl`, `eco/slice_droute.tcl`). The own checks, the power
at SS and the hand-off of release 1.1 run in a tree of their own
(`eco/release_tree.sh`), whose sources are the patched copy and whose
slice is the ECO slice, with `eco/handoff.patch` on its copy of the flow
scripts. The ECO is recorded in [Signed index offsets by
ECO](runs/eco_signed_index.rst).

![Slice of release 1.1 with the ECO's 554 cells highlighted, run SE7 (equal to R8 and R10)](doc/images/vlsu_slice_eco_final.png)

## Targets

The measured figures below come from R6, the release run of 1.0.1 (run
record in [routing record, Section 17](runs/routing.rst)), and from R10,
the release run of 1.1 (run record in [Signed index offsets by ECO,
Section 6](runs/eco_signed_index.rst)), whose figures equal R8's.
Partition figures are `signoff run`'s on
the extracted layouts, and the top's come from `signoff run` on the top
and from flat timing across both levels (`scripts/own_checks.sh`, for
release 1.1 in its release tree) on the extracted layouts of all three
levels. The sources name R6; R10 ran the same checks with the ECO
configurations.
SRAM paths and power are estimates, since the macro's timing and power
views are typical only. The run records are listed in
[Minla-VLSU runs](runs/runs.rst).

| Target | Limit | Release 1.0.1 (R6) | Release 1.1 (R10) | Source |
|---|---|---|---|---|
| Clock at SS, 0.63 V, 100 C, setup | 943 ps | slice +134.1 ps, center +10.2 ps, top +12.8 ps. Flat timing +10.2 ps | slice +64.4 ps, center +10.2 ps, top +12.6 ps. Flat timing +10.2 ps | `signoff run` at each level of R6, flat timing on R6 |
| Hold at SS and FF | 0 ps with 8 ps uncertainty | slice +6.5 ps, center +4.7 ps, top +8.3 ps in both modes. Flat timing +27.9 ps at SS and +4.7 ps at FF in both modes. Slice-center crossings +52.9 ps and +26.6 ps at FF | slice +6.0 ps, center +4.7 ps, top +8.3 ps. Flat timing +27.9 ps at SS and +4.7 ps at FF. Crossings +53.4 and +25.9 ps at FF | `signoff run` at each level of R6, flat timing on R6 |
| Request inputs, `req_ready`, responses | 380, 470, 425 ps | met. Port-register skew 18.1 ps, with the registers beside their pins (within 21.3 um) | met (release 1.0.1's top) | `signoff run` on R6's top |
| Throughput | at least 67.8 GB/s | 67.869 GB/s over a 2,048-cycle window, `req_ready` never low | 67.869 GB/s, the workload performing 40,643 lanes as in 1.0.1 | bench `+test=workload` |
| Load latency | at most 20 cycles | 17 cycles | 17 cycles | bench `+test=workload` |
| Stream at replay depth 2 and 8 | no fall of `req_ready` | passes at both | passes at both on the patched copy (its `tests/run_bench.sh` at depths 2 and 8, run by hand on commit `62a0ce5`) | `make depth` |
| Coverage (sign-off bar) | 90% of lines and branches | passes at every level | passes at both ECO levels | `signoff run` at each level |
| Utilization | slice 53%, center 50% | 53.2% and 50.4% at floorplan, 56.4% and 55.2% routed | slice 56.5% routed; the rest as 1.0.1 | `scripts/own_checks.sh` on R6 |
| Channels between partitions | at most 12 um | 11.66 and 11.77 um vertical, 2.21 um horizontal | as 1.0.1 | `scripts/own_checks.sh` on R6 |
| Insertion delay | at most 600 ps from the corner port to any flop | 547.8 ps at SS, 343.5 ps at FF | 547.8 ps at SS, 346.0 ps at FF | flat timing on R6 |
| Skew | at most 100 ps | 47.4 ps at SS and 32.3 ps at FF over every flop | 46.6 ps at SS and 34.9 ps at FF | flat timing on R6 |
| Tap spread | at most 12 ps | 6.7 ps at SS and at FF in flat timing. The tap report, which takes each partition's mean insertion whatever the slew at its pin, gives 3.0, 4.6 and 8.0 ps at SS, TT and FF | 6.7 ps at SS and 7.2 ps at FF in flat timing; the read-back holds the views within 10 ps of the tap report and flat timing | flat timing and `make -f flow/vlsu/top.mk top-taps` on R6 |
| Hold buffers | under 10% of cell area | slice 1.0%, center 1.1%, top 8.1% | as 1.0.1 (slice 1.0%) | `scripts/own_checks.sh` on R6 |
| SLVT cells | at most 35% | slice 0.20%, center 0.18%, top 0.83% | as 1.0.1 | `scripts/own_checks.sh` on R6 |
| Power on the workload | estimate | 135.3 mW at TT, 120.9 mW at SS (top's own cells 18.3 and 15.0 mW) | 135.8 mW at TT, 121.3 mW at SS | `signoff run` on R6 at TT, `--only power` with `signoff/*_ss.toml` at SS |
| Static IR drop | 3% per rail (2% top, 1% per partition) | slice 0.47%, center 0.66%, top 1.72% | slice 0.47%, center 0.66%, top 1.72% | `signoff run` at each level of R6 |
| Scan chains | at most 300 flip-flops, one partition each | slice 18 chains of at most 265, center 16 of at most 174, top 16 of its own of at most 226; every chain shifts at its traced length before and after a capture cycle | as 1.0.1; every chain shifts in the flush of the ECO netlists | `scripts/own_checks.sh` on R6, `scripts/scan_flush.sh full` on R6's routed netlists |
| No control output unknown after reset | four-state simulation | passes at every level with a reset of the minimum 6 edges | passes at every level | `scripts/xcheck.sh` on R6's routed netlists |
| Placed cells | about 110,000 | 112,927: 4 × 17,148 (slice), 28,031 (center) and 16,304 (top) | 113,123: 4 × 17,197 (slice), 28,031 and 16,304 | `placed_cells` of `signoff run` at each level of R6 |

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
- the mutant that survives at the top's level (bit 0 of entry 3 of lane 6's
  window inverted at one compare of the 16-port colouring): `make
  equivalence` proves that for every lane to bank permutation no window
  holds both lanes of one switch, and that with this rule the mutant changes
  no setting at any of its five compares, each step with a bad input that
  fails ([specification, Section 4.3](doc/plan.rst))
- `make signoff` end to end from a clean clone: release 1.0 (R3, commit
  `506c62d`) and release 1.0.1 (R6, commit `bea178d`), every level rebuilt
  and signed off (`SIGNOFF PASS`, each within the record of
  `runs/signoff.csv`), every own check passed, the hand-off views read back,
  and `signoff run --release` passing at every level
- sign-off runs side by side in `make signoff`, then the hand-off views
  and, with every step passed and nothing pending, `signoff run --release`
  at each level in folders of its own
- the center's own bench (the top-level bench around the center in a shell
  generated from the top's RTL, `make center-shell`), which takes the
  center's control mutants to the release bar
- the scan flush and the four-state check on the routed netlists, so that
  the tree's and the ECO stages' cells are simulated
- an ECO's detailed router started again from the database written before
  it when it stops with DRT-1231 (a pin without access point): twice with
  the named pins' nets unrouted, then with every signal net, seen through
  all three attempts on a copy of the slice
- hand-off views of every level with a read-back check (`make handoff`), and
  the integration datasheet [doc/integration.rst](doc/integration.rst)
- at the top: every register that a `req_` input feeds or that drives `rsp_`
  or `req_ready` (1,593) placed under its pins and checked within 30 um
  (`make -f flow/vlsu/top.mk top-check`), on a port tap of its own
- the hold-buffer share at the top (8.1%, with the kit's hold cells) and hold
  in shift (a delay line at the head of the `scan_en` tree)
- the routed ECO stages at the top (`top-route-eco`, `top-slew-eco`, see
  [routing record, Section 13](runs/routing.rst)): the long nets between the
  south margin and the north strip routed on M7 over the center, the trunk
  guided straight up an M7 column (insertion delay 627.1 to 558.8 ps at SS),
  hold repaired to 8 ps against the views, the vertical layers blocked
  beside the partition sides during detailed routing (14 router markers to
  none), and repeaters on the last long nets over the slew limit. On R2
  and R3 the route ECO's tap balance alone gave a flat tap spread of 4.2 ps
  at SS and 8.4 ps at FF
- flat timing with the sign-off modes' constraints, passing setup and hold
  at SS and FF in both modes on R6, with every unannotated driver in a
  class that has no wire (run record "Unannotated drivers in flat timing")
- the own target checks and flat timing across both levels
  (`scripts/own_checks.sh`), each seen to fail on its bad input
- power at SS and TT for every level (`signoff/*_ss.toml`,
  `scripts/power_macros.py`)
- one top from every clean build: the port registers are kept by name, since
  a sort of their handles followed the heap layout. Global placement from
  one floorplan database gave one result in six trials at three path
  lengths, with ASLR on and off and in a cleared environment, where
  release 1.0's flow gave four, two clean clones of `7e773ee` at
  different paths (R4 and R5) gave equal `3_place.odb`, `6_final.odb`,
  `6_final.v` and `6_final.def` at every level, and R6, a clean clone of
  `bea178d` at a third path, gave the same files again
  ([routing record, Section 17](runs/routing.rst))
- the clock tree path arcs of every Liberty view, written from the level's
  own timing of the routed layout, and held by the read-back check to the
  tap report and flat timing of the same corner within 10 ps, seen to fail
  on views that carry another corner's arcs
  ([integration datasheet, Sections 3 and 9](doc/integration.rst))
- the hand-off manifest names each level's run from the stamp that its last
  layout step writes, and stops when a stamp is missing or stale

Open (`signoff/pending` is empty):

- two buffers of the center (`place4751` and `place4752`) drive nets with no
  load, left by scan stitching after timing-driven placement. They serve no
  function. Removing them would change C9, so they stay, and flat timing
  names them as a class with no wire
- the arc check's 10 ps tolerance leaves 0.4 ps on R6 (9.6 ps at SS, the
  top's falling `min_clock_tree_path`, from the slew of the driven clock
  pins; 1.2 ps on R3), so a changed top may fail it. At TT a partition's arcs are held to the tap
  report's mean insertion only, and the top's minimum to the tap report as
  an upper bound
- a clean build of release 1.0's commit on another machine reported 1,128
  unannotated drivers flat and 192 in the views. Its files were not at
  hand, so the 7 above R3's, which lie in its top, are not classified
  (run record "Unannotated drivers in flat timing")
- the DRT-1231 restart has not been exercised at the top: the route and
  slew ECO of R2, R3, R4 and R6 routed clean at their first attempt
- the colouring mutant's proof starts from a permutation at the 16-port
  level's inputs. That the completion pairs every lane with one bank for
  every conflict-free grant is not proven (undecided after 25 minutes of
  k-induction and 40 minutes of PDR); the bench checks the routing of every
  access in simulation
- the locked planned sizes (`cells`) are twice the estimates of the
  requirements (38,000, 46,000 and 22,000 against 19,000, 23,000 and 11,000),
  which loosens the size check. The synthesized counts meet both
- SRAM timing and power rest on the macro's typical-only views, so the SS
  power and the SRAM paths are estimates

### Release 1.1 (current release, declared on R10)

Closed, on R10 (commit `7d7b85b`) unless named otherwise:

- the specification, the interface and the integration datasheet state the
  signed offset and the one changed outcome, and the review of the release
  1.1 plan is Table 3 of the review (ECO-1 to ECO-12), each with its test
  or run
- the RTL, model and bench patches in `eco/`. The bench keeps every
  generator in the signed range, the workload performs 40,643 lanes as in
  release 1.0.1, and the signed-index cases (`signed_window`, `signed_wrap`,
  `signed_order`) run in the `fault` run. They fail on the unpatched RTL
  (the sign-bit mutant), which the top ECO configuration lists as a fault
- the function checks of both ECO configurations on the patched copy, in CI
- the start check against R6's hashes, seen to stop on a changed database
  (`make eco-start-bad`). R7, a clean rebuild of release 1.0.1 on this
  machine, and the rebuilds inside R8 and R10 equal R4 and R6 at every
  stage and level ([routing record, Sections 17.3 to 17.5](runs/routing.rst))
- the kit check (design review, ECO-12), the first step of `make signoff`:
  every file of the asap7 platform, the flow scripts, Yosys's data folder
  and the tools' executables against `eco/kit.sha1` (660 files), which
  fails the verdict on any missing, changed or new file; seen to fail on a
  kit copy with a changed LEF, a removed and an added file (`make
  kit-check-bad`, in CI). It passed in R10. The kits of R6 to R8 were not
  hashed, and their builds are held by the start check alone
- the edit, derived before the first ECO run: 124 registers change, 548
  cells are added and 505 removed ([Signed index offsets by ECO,
  Section 1](runs/eco_signed_index.rst)). The slice ECO, with the touched
  nets repaired (6 buffers) and every new net routed, gave `SIGNOFF PASS`
  (30 passed) and `SIGNOFF PASS` at the release bars with
  `signoff/vlsu_slice_eco.toml`: 554 cells added, 505 removed, none
  resized or moved, 1,521 nets routed again, all within the goals set
  before the run, setup +64.4 ps at SS (R6: +134.1 ps), hold +6.0 ps,
  equivalence with the patched synthesis proven. The ECO slices of R8 and
  R10 equal SE7's, the development run, file for file. Six runs before SE7 failed,
  on DRT-1231 and on new nets left without global route guides ([Signed
  index offsets by ECO, Section 2](runs/eco_signed_index.rst))
- the top ECO (`signoff/vlsu_eco.toml`) gave `SIGNOFF PASS` (32
  passed) and `SIGNOFF PASS` at the release bars: the frozen check against
  the released DEF with every figure zero, the levels check on the slice's
  ECO run and the center's run, LVS and DRC on the GDS streamed again,
  setup +12.6 ps and hold +8.3 ps, power 135.8 mW at TT, and the fault
  without the sign extension failing the top's bench. The ECO slice's LEF
  equals release 1.0.1's, and the top's GDS streamed again from its DEF
  holds exactly the ECO slice's and the center's cells (`make
  eco-gds-check`, which fails on release 1.0.1's top GDS)
- in the release tree: the scan flush, the four-state check, the own
  target checks with flat timing (flat setup +10.2 ps, hold +27.9 ps at SS
  and +4.7 ps at FF, tap spread 6.7 and 7.2 ps), the power at SS (121.3 mW)
  and the hand-off with its read-back check (largest arc difference 9.5 ps
  of 10), through `eco/handoff.patch` on the tree's copy of the flow
  scripts, whose source check is first seen to refuse the slice ECO run
  under release 1.0.1's path ([Signed index offsets by ECO,
  Section 4](runs/eco_signed_index.rst))
- `make signoff` of release 1.1 from a clean clone of `7d7b85b` (R10,
  4 h 12 min), ending with `make signoff: every step passed`, with the
  release runs of both ECO levels and `signoff/pending` empty. R10's
  clone lay beside the working checkout, so the lock check ran inside
  every level's sign-off and passed (0 of 27 locked files changed). R8,
  the same run on `6bb5a19`, passed every step but its verdict counted the
  power at SS as failed, since that step could not write its status from
  inside the release tree (fixed in `62a0ce5`); R9, on `62a0ce5`, stopped
  when the machine was shut down during its partitions

Open for release 1.1:

- the kit record was written on this machine just before R10; a machine
  with another build of the same tool versions fails the kit check, and
  whether it would make the same layouts is not known
- the first runs of the top's ECO configuration on SE6 and SE7 held only
  the center in their levels check and left the slices' power out, since a
  `netlist` key made the slice a plain macro to `signoff`. Those runs are
  superseded by the runs without the key, and are listed in the ECO record
- one CI run beside R8's partition builds failed the top's function check
  once, since `signoff` could not start a mutant's bench script (`prlimit:
  ... Text file busy`); the same check passed when run again, and the next
  whole CI run passed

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
| `make equivalence` | the center without its unread registers against the frozen RTL, and the proofs for the surviving reset mutants and the colouring mutant, each with its bad input |
| `make signoff` | release 1.1 (`eco/signoff.sh`): the kit check, release 1.0.1 rebuilt by the frozen flow, the start check against R6's hashes, the slice ECO beside the top's rebuild, the top's GDS streamed again, `signoff run` on the slice ECO, the center and the top ECO, the power at SS, the scan flush, the four-state check, the own target checks and the hand-off in the release tree, and, with every step passed and nothing pending, `signoff run --release` on both ECO levels (`SIGNOFF_RUN` names the run in each level's stamp) |
| `make signoff-1.0.1` | release 1.0.1 on its own (`scripts/signoff.sh all`): every level from the RTL to GDS, then `signoff run` at each level, the power at SS, the scan flush, the four-state check, the own target checks and the hand-off views, and, with every step passed and nothing pending, `signoff run --release` at each level (`SIGNOFF_RUN` names the run in the stamp that each level's last layout step writes, from which the views' manifest takes it) |
| `make signoff-checks` | the same sign-off runs and own checks on the layouts already built |
| `make handoff` | hand-off views of every level in `build/handoff` from the routed databases and the sign-off extraction, then their read-back check (`make handoff-check`) |
| `make scan-flush` | shift simulation through every chain of the routed netlists, and its bad inputs |
| `make xcheck` | four-state simulation after reset of the routed netlists, and its bad input |
| `make center-shell` | the center bench's shell (`tb/vlsu_center_shell.sv`) against a fresh generation by `tb/center_shell.py`, and against a changed copy |
| `make -f flow/flow.mk slice-gds` | slice through synthesis, floorplan, placement, tree, routing, ECO and GDS (`center-gds` for the center) |
| `make -f flow/vlsu/top.mk top-abstract top-gds` | partition views from the routed partitions, then the top to GDS (with the floorplan check after placement, and the routed ECO stages `top-route-eco` and `top-slew-eco`) and its tap arrival report |
| `scripts/own_checks.sh all` | the targets that `signoff` does not measure, and flat timing across both levels at SS and FF in both modes |
| `make signoff-eco` | the same as `make signoff` |
| `make eco-copy` | the RTL, model, bench and tests with the `eco/` patches applied, in `build/eco/src` (`make eco-bench` runs the bench there) |
| `make eco-synth` | the patched slice synthesized with the frozen settings |
| `make kit-check` | the asap7 platform, the flow scripts, Yosys's data folder and the tools' executables against `eco/kit.sha1`; `make kit-check-bad` shows it fail on a changed kit copy (`eco/kit_check.sh --write` writes the record) |
| `make eco-start` | the final database, netlist and DEF of each level against R6's hashes; `make eco-start-bad` shows it stop on a changed database |
| `make eco-slice` | the slice ECO: edit, placement and routing of the touched nets, final report and GDS (`eco-slice-edit`, `eco-slice-route`, `eco-slice-final`) |
| `make eco-slice-views` | the ECO slice's LEF and Liberty views, the LEF compared with release 1.0.1's |
| `make eco-top-gds eco-gds-check` | the released top's DEF streamed with the ECO slice's GDS, and the partition cells of that GDS compared with the partitions' own |
| `make eco-edge2` | the address unit's edge 2 timing before and after the ECO |
| `make eco-slice-picture` | the routed ECO slice with the ECO's cells highlighted, into `doc/images/vlsu_slice_eco_final.png` (outside `make signoff`) |

CI runs `signoff run --only lock,design,bench,coverage,mutants` at each level,
lint, the unit benches, the stream at replay depths 2 and 8, the center
bench's shell check, the kit check's bad input (`make kit-check-bad`), the
slice through global placement, `signoff run --early` at each level and the
floorplan check. For release 1.1 it applies
the `eco/` patches (`make eco-copy`) and runs the same function checks with
the slice and top ECO configurations, and the patched slice unit bench. The
function runs, the ECO's function runs, the own simulations and the flow run
as four parallel groups, and the top's early run waits for both partitions.
On commit `116604d` it gave 17 passed, 0 failed in 526 s of wall time
from a clean clone with an empty `HOME`, alone on the machine, and on
`7d7b85b` 17 passed in 689 s while R10 built the partitions beside it.
A run on commit `6bb5a19`, beside R8's partition builds, failed the top's
function check once: `signoff` could not start a mutant's bench script
(`prlimit: failed to execute ... Text file busy`). That check passed when
run again on the same clone, and the whole CI passed on `427512f`.
