.. ==========================================================================
.. releases.rst : the releases, their runs, what each closed and left open
.. ==========================================================================

=====================
Minla-VLSU releases
=====================

Each release is declared on one commit by one run of ``make signoff`` from
a clean clone of that commit, with ``build/`` empty. This record gives
each release's run, what it closed and what it left open, and the CI runs
named in earlier versions of the README. The runs themselves are listed in
"Minla-VLSU runs", and their layouts in the routing record (Sections 16
and 17) and in "Signed index offsets by ECO" (Sections 5 and 6).

1 Releases
==========

Table 1. Releases

=======  ===========  =====  ==========================================================
Release  Commit       Run    What changed and why
=======  ===========  =====  ==========================================================
1.0      ``506c62d``  R3     first release, every level signed off
1.0.1    ``bea178d``  R6     the top's port registers are kept by name, since a sort of
                             their handles followed the heap layout and a clean build
                             could make another top; the Liberty views carry clock tree
                             path arcs from each level's own timing, held to the tap
                             report and flat timing by the read-back check; the
                             hand-off manifest names the runs from stamps of the layout
                             steps; flat timing and the read-back fail on an
                             unannotated driver outside the classes that have no wire.
                             The RTL, the floorplan and every target are unchanged, and
                             only the top's layout is new
1.1      ``7d7b85b``  R10    each index of an indexed access is a signed 16-bit offset,
                             which the baseband software needs to gather on both sides
                             of a centre sample; made as an ECO on release 1.0.1's
                             layouts: the slice's address unit is edited and routed
                             again on its touched nets, the top and the center are
                             release 1.0.1's, and the top's GDS is streamed again with
                             the ECO slice. ``make signoff`` first checks the kit and
                             the tools against their record and holds the rebuild of
                             release 1.0.1 to R6's hashes
1.1.1    ``21a2c86``  R11    the same function and layouts as release 1.1. The kit
                             check leaves out what no step loads, so that a machine
                             with another build of Yosys's plugins passes it; every
                             power figure states its basis; the README is short, and
                             the run stories are in this record; the routing record
                             gains the margin and power section (Section 18)
1.1.2    ``a7288e0``  R12    the same function and layouts as release 1.1. The limits
                             files set the planned sizes to the requirements'
                             estimates, where they had been twice those figures, so
                             the size check holds each level to 1.5 times its estimate
1.1.3    ``ef3958a``  R12    documents only: the interface, the specification and the
                             datasheet state the grant edges and load latency behind
                             an access that replays, that configuration packets take
                             no grant cycle, which grants of a store a reset keeps,
                             ``req_ready`` across resets one edge apart, and the
                             datasheet's reset edges at every reset length
=======  ===========  =====  ==========================================================

Release 1.0 is rebuilt from a clone of its commit, but its top depends on
the environment's size and the checkout's path, so a rebuild may make
another top than R3's. Every later release repeats its layouts exactly
from a clean clone.

2 Release 1.0 (R3)
==================

R3 is ``make signoff`` (``SIGNOFF_RUN=R3``) on a clean clone of commit
``506c62d`` with ``build/`` empty: partitions 3,711 s, the top to GDS
9,772 s, then the sign-off runs, the power at SS, the scan flush, the
four-state check, the own checks, the hand-off views with their read-back
check, and ``signoff run --release`` at each level, with ``SIGNOFF PASS``
at ``vlsu_slice`` (28 passed), ``vlsu_center`` (27) and ``vlsu`` (29). R3
rebuilt the slice and the center exactly as S13 and C9, and its top was
identical to R2's. The run is recorded in the routing record, Section 16.

3 Release 1.0.1 (R6)
====================

R6 is ``make signoff`` on a clean clone of commit ``bea178d`` (now ``make
signoff-1.0.1``) at a path other than the working checkout's, with
``build/`` empty. It rebuilt every level from the RTL to GDS, gave
``SIGNOFF PASS`` at the slice, the center and the top, passed the power at
SS, the scan flush, the four-state check, the own target checks and the
hand-off views with their read-back check, and then gave ``SIGNOFF PASS``
in ``signoff run --release`` at each level, with every step passed and
``signoff/pending`` empty. R6's layouts are equal to those of R4 and R5,
two earlier clean builds of the same layout flow at other paths, and of
R7, R8, R10 and R11, later rebuilds, at every level to the final database,
netlist and DEF (routing record, Section 17). The slice and the center are
those of release 1.0 (S13 and C9). R6 ended with ``make signoff: every
step passed`` after 6 h 5 min. Its top's figures were then written into
``runs/signoff.csv`` by ``signoff run --record`` on R6's build (commit
``013ad33``), in place of R2's. The RTL of release 1.0.1 is frozen at
commit ``e842cea``, which removed the center's unread registers from the
RTL of commit ``40ca8ae``, with equivalence proven by ``make
equivalence``.

3.1 Closed by release 1.0.1
---------------------------

- the specification, the interface and the review table in ``doc/``, with
  the later architecture changes reviewed (DR-15 to DR-21)
- the Rumur models of the scoreboard and credit rules (``make model``)
- the full-size RTL of every level, with replay depth 8 chosen from the
  synthesis counts (record "Replay depth from the counts"), frozen at
  commit ``e842cea``, in which no register is left unread
- the self-checking top-level bench with its reference model, passing every
  run, including a reset of exactly the minimum 6 edges from a random start
  state, alone and in mid-traffic, and an access in the first cycle after it
- coverage and mutants at every level in CI, and proofs under the reset
  rules that the surviving reset mutants and one inverted 8-port
  destination bit change no port (``make equivalence``)
- the mutant that survives at the top's level (bit 0 of entry 3 of lane
  6's window inverted at one compare of the 16-port colouring): ``make
  equivalence`` proves that for every lane to bank permutation no window
  holds both lanes of one switch, and that with this rule the mutant
  changes no setting at any of its five compares, each step with a bad
  input that fails (specification, Section 4.3)
- ``make signoff`` end to end from a clean clone: release 1.0 (R3, commit
  ``506c62d``) and release 1.0.1 (R6, commit ``bea178d``), every level
  rebuilt and signed off (``SIGNOFF PASS``, each within the record of
  ``runs/signoff.csv``), every own check passed, the hand-off views read
  back, and ``signoff run --release`` passing at every level
- sign-off runs side by side in ``make signoff``, then the hand-off views
  and, with every step passed and nothing pending, ``signoff run
  --release`` at each level in folders of its own
- the center's own bench (the top-level bench around the center in a shell
  generated from the top's RTL, ``make center-shell``), which takes the
  center's control mutants to the release bar
- the scan flush and the four-state check on the routed netlists, so that
  the tree's and the ECO stages' cells are simulated
- an ECO's detailed router started again from the database written before
  it when it stops with DRT-1231 (a pin without access point): twice with
  the named pins' nets unrouted, then with every signal net, seen through
  all three attempts on a copy of the slice
- hand-off views of every level with a read-back check (``make handoff``),
  and the integration datasheet
- at the top: every register that a ``req_`` input feeds or that drives
  ``rsp_`` or ``req_ready`` (1,593) placed under its pins and checked
  within 30 um (``make -f flow/vlsu/top.mk top-check``), on a port tap of
  its own
- the hold-buffer share at the top (8.1%, with the kit's hold cells) and
  hold in shift (a delay line at the head of the ``scan_en`` tree)
- the routed ECO stages at the top (``top-route-eco``, ``top-slew-eco``,
  routing record, Section 13): the long nets between the south margin and
  the north strip routed on M7 over the center, the trunk guided straight
  up an M7 column (insertion delay 627.1 to 558.8 ps at SS), hold repaired
  to 8 ps against the views, the vertical layers blocked beside the
  partition sides during detailed routing (14 router markers to none), and
  repeaters on the last long nets over the slew limit. On R2 and R3 the
  route ECO's tap balance alone gave a flat tap spread of 4.2 ps at SS and
  8.4 ps at FF
- flat timing with the sign-off modes' constraints, passing setup and hold
  at SS and FF in both modes on R6, with every unannotated driver in a
  class that has no wire (record "Unannotated drivers in flat timing")
- the own target checks and flat timing across both levels
  (``scripts/own_checks.sh``), each seen to fail on its bad input
- power at SS and TT for every level (``signoff/*_ss.toml``,
  ``scripts/power_macros.py``)
- one top from every clean build: the port registers are kept by name,
  since a sort of their handles followed the heap layout. Global placement
  from one floorplan database gave one result in six trials at three path
  lengths, with ASLR on and off and in a cleared environment, where release
  1.0's flow gave four; two clean clones of ``7e773ee`` at different paths
  (R4 and R5) gave equal ``3_place.odb``, ``6_final.odb``, ``6_final.v``
  and ``6_final.def`` at every level, and R6, a clean clone of ``bea178d``
  at a third path, gave the same files again (routing record, Section 17)
- the clock tree path arcs of every Liberty view, written from the level's
  own timing of the routed layout, and held by the read-back check to the
  tap report and flat timing of the same corner within 10 ps, seen to fail
  on views that carry another corner's arcs (integration datasheet,
  Sections 3 and 9)
- the hand-off manifest names each level's run from the stamp that its last
  layout step writes, and stops when a stamp is missing or stale

3.2 Open after release 1.0.1
----------------------------

These stay open in every later release (``signoff/pending`` is empty):

- two buffers of the center (``place4751`` and ``place4752``) drive nets
  with no load, left by scan stitching after timing-driven placement. They
  serve no function. Removing them would change C9, so they stay, and flat
  timing names them as a class with no wire
- the arc check's 10 ps tolerance leaves 0.4 ps on R6 (9.6 ps at SS, the
  top's falling ``min_clock_tree_path``, from the slew of the driven clock
  pins; 1.2 ps on R3), so a changed top may fail it. At TT a partition's
  arcs are held to the tap report's mean insertion only, and the top's
  minimum to the tap report as an upper bound
- a clean build of release 1.0's commit on another machine reported 1,128
  unannotated drivers flat and 192 in the views. Its files were not at
  hand, so the 7 above R3's, which lie in its top, are not classified
  (record "Unannotated drivers in flat timing")
- the DRT-1231 restart has not been exercised at the top: the route and
  slew ECO of R2, R3, R4 and R6 routed clean at their first attempt
- the colouring mutant's proof starts from a permutation at the 16-port
  level's inputs. That the completion pairs every lane with one bank for
  every conflict-free grant is not proven (undecided after 25 minutes of
  k-induction and 40 minutes of PDR); the bench checks the routing of every
  access in simulation
- the locked planned sizes (``cells``) are twice the estimates of the
  requirements (38,000, 46,000 and 22,000 against 19,000, 23,000 and
  11,000), which loosens the size check. The synthesized counts meet both
  (closed by release 1.1.2, Section 6)
- SRAM timing and power rest on the macro's typical-only views, so the SS
  power and the SRAM paths are estimates

4 Release 1.1 (R10)
===================

R10 is ``make signoff`` on a clean clone of commit ``7d7b85b`` beside the
working checkout, at a path of its own, with ``build/`` empty. It checked
the kit, the flow scripts and the tools against their record
(``eco/kit.sha1``, 660 files), rebuilt release 1.0.1 by its frozen flow and
found every level's final database, netlist and DEF equal to R6's, edited
and routed the slice again (equal to R8's and SE7's ECO slice), streamed
the released top's DEF with the ECO slice's GDS, gave ``SIGNOFF PASS`` at
the slice ECO (``signoff/vlsu_slice_eco.toml``), the center and the top
ECO (``signoff/vlsu_eco.toml``), each with the lock check passed, passed
the power at SS, the scan flush, the four-state check, the own target
checks with flat timing and the hand-off with its read-back check on
release 1.1, and gave ``SIGNOFF PASS`` in ``signoff run --release`` at
both ECO levels, with ``signoff/pending`` empty. It ended with ``make
signoff: every step passed`` after 4 h 12 min ("Signed index offsets by
ECO", Section 6). R8, the same run on commit ``6bb5a19``, passed every
step too, but its verdict counted the power at SS as failed, since that
step could not write its status from inside the release tree; commit
``62a0ce5`` fixed the script, and R9 on that commit stopped when the
machine was shut down during its partitions. The commits on main after
``7d7b85b`` up to release 1.1.1 change only the documents and the run
records.

The frozen RTL, bench, model and flow of release 1.0.1 stay as they are.
The RTL, model and bench changes are patches in ``eco/``, which ``make
eco-copy`` applies to a copy under ``build/eco/src``. The slice edit is
derived from the patched synthesis (``eco/derive_edit.py``), made on the
routed slice (``eco/slice_edit.tcl``) and routed on the touched nets alone
(``eco/slice_route.tcl``, ``eco/slice_droute.tcl``). The own checks, the
power at SS and the hand-off of release 1.1 run in a tree of their own
(``eco/release_tree.sh``), whose sources are the patched copy and whose
slice is the ECO slice, with ``eco/handoff.patch`` on its copy of the flow
scripts.

4.1 Closed by release 1.1
-------------------------

On R10 (commit ``7d7b85b``) unless named otherwise:

- the specification, the interface and the integration datasheet state the
  signed offset and the one changed outcome, and the review of the release
  1.1 plan is Table 3 of the review (ECO-1 to ECO-12), each with its test
  or run
- the RTL, model and bench patches in ``eco/``. The bench keeps every
  generator in the signed range, the workload performs 40,643 lanes as in
  release 1.0.1, and the signed-index cases (``signed_window``,
  ``signed_wrap``, ``signed_order``) run in the ``fault`` run. They fail on
  the unpatched RTL (the sign-bit mutant), which the top ECO configuration
  lists as a fault
- the function checks of both ECO configurations on the patched copy, in CI
- the start check against R6's hashes, seen to stop on a changed database
  (``make eco-start-bad``). R7, a clean rebuild of release 1.0.1 on this
  machine, and the rebuilds inside R8 and R10 equal R4 and R6 at every
  stage and level (routing record, Sections 17.3 to 17.5)
- the kit check (design review, ECO-12), the first step of ``make
  signoff``: every file of the asap7 platform, the flow scripts, Yosys's
  data folder and the tools' executables against ``eco/kit.sha1`` (660
  files), which fails the verdict on any missing, changed or new file;
  seen to fail on a kit copy with a changed LEF, a removed and an added
  file (``make kit-check-bad``, in CI). It passed in R10. The kits of R6 to
  R8 were not hashed, and their builds are held by the start check alone
- the edit, derived before the first ECO run: 124 registers change, 548
  cells are added and 505 removed ("Signed index offsets by ECO",
  Section 1). The slice ECO, with the touched nets repaired (6 buffers) and
  every new net routed, gave ``SIGNOFF PASS`` (30 passed) and ``SIGNOFF
  PASS`` at the release bars with ``signoff/vlsu_slice_eco.toml``: 554
  cells added, 505 removed, none resized or moved, 1,521 nets routed again,
  all within the goals set before the run, setup +64.4 ps at SS (R6:
  +134.1 ps), hold +6.0 ps, equivalence with the patched synthesis proven.
  The ECO slices of R8 and R10 equal SE7's, the development run, file for
  file. Six runs before SE7 failed, on DRT-1231 and on new nets left without
  global route guides ("Signed index offsets by ECO", Section 2)
- the top ECO (``signoff/vlsu_eco.toml``) gave ``SIGNOFF PASS`` (32
  passed) and ``SIGNOFF PASS`` at the release bars: the frozen check
  against the released DEF with every figure zero, the levels check on the
  slice's ECO run and the center's run, LVS and DRC on the GDS streamed
  again, setup +12.6 ps and hold +8.3 ps, power 135.8 mW at TT, and the
  fault without the sign extension failing the top's bench. The ECO slice's
  LEF equals release 1.0.1's, and the top's GDS streamed again from its DEF
  holds exactly the ECO slice's and the center's cells (``make
  eco-gds-check``, which fails on release 1.0.1's top GDS)
- in the release tree: the scan flush, the four-state check, the own
  target checks with flat timing (flat setup +10.2 ps, hold +27.9 ps at SS
  and +4.7 ps at FF, tap spread 6.7 and 7.2 ps), the power at SS
  (121.3 mW) and the hand-off with its read-back check (largest arc
  difference 9.5 ps of 10), through ``eco/handoff.patch`` on the tree's
  copy of the flow scripts, whose source check is first seen to refuse the
  slice ECO run under release 1.0.1's path ("Signed index offsets by ECO",
  Section 4)
- ``make signoff`` of release 1.1 from a clean clone of ``7d7b85b`` (R10,
  4 h 12 min), ending with ``make signoff: every step passed``, with the
  release runs of both ECO levels and ``signoff/pending`` empty. R10's
  clone lay beside the working checkout, so the lock check ran inside
  every level's sign-off and passed (0 of 27 locked files changed)

4.2 Open after release 1.1
--------------------------

- the kit record was written on this machine just before R10; a machine
  with another build of the same tool versions failed the kit check on
  Yosys's GHDL plugin, which no step loads (closed by release 1.1.1,
  Section 5.1), and whether such a machine makes the same layouts is not
  known
- the first runs of the top's ECO configuration on SE6 and SE7 held only
  the center in their levels check and left the slices' power out, since a
  ``netlist`` key made the slice a plain macro to ``signoff``. Those runs
  are superseded by the runs without the key, and are listed in the ECO
  record
- one CI run beside R8's partition builds failed the top's function check
  once, since ``signoff`` could not start a mutant's bench script
  (``prlimit: ... Text file busy``); the same check passed when run again,
  and the next whole CI run passed (Section 8)

5 Release 1.1.1 (R11)
=====================

Release 1.1.1 changes nothing in the RTL, the bench, the flow or the
layouts of release 1.1. It mends three faults of the hand-off: the kit
check failed on a second machine with the same tools, the power documents
explained their SRAM figure wrongly, and the README had grown to 377
lines. It also adds the margin and power section of the routing record
(Section 18), the input to the next change of the design.

5.1 Kit check
-------------

Before any change, ``eco/kit_check.sh`` of release 1.1 was run on this
machine on commit ``a760519`` (2026-12-28, 03:05 UTC): ``PASS kit: all 660
files equal eco/kit.sha1``. The tools on this machine are OpenROAD 26Q2,
OpenSTA 3.1.0, Yosys 0.69+post (git sha1 v0.69), KLayout 0.30.8, Verilator
5.046, Icarus Verilog 13.0, SBY v0.68, Yices 2.7.0, Z3 4.13.3, Python
3.11.7 and ``signoff`` 1.6d.

On a second machine with the same installed tools, a clean checkout of
``a760519`` failed the check on one entry, ``yosys-share
plugins/ghdl.so``, while every other entry, the tools and every file of
the platform and the flow scripts among them, was equal. A plugin is
loaded only by ``yosys -m`` or ``plugin -i``, and no step does either:
``read_slang`` is built into Yosys, and eqy, whose plugins lie in the same
folder, is not run.

The check now leaves out what no step loads, with the reason in the
script: Python's byte-code caches (as before), Yosys's ``plugins`` folder
and its ``include`` folder (C++ headers, read only to compile a plugin).
The rest of Yosys's data folder stays in, since synthesis reads its
techmap and cell models and ``sby`` its Python modules. The tools are now
every executable that a step runs: ``openroad``, ``yosys``, ``yosys-abc``,
``sta``, ``klayout``, ``verilator``, ``verilator_bin``, ``iverilog``,
``vvp``, ``sby``, ``yosys-smtbmc``, ``yices-smt2`` and ``z3``. The record
(``eco/kit.sha1``, written by the script) has 603 entries: 62 left out
(57 headers, 5 plugins), 5 tools added, and every kept hash equal to
release 1.1's record. After the change the check gives ``PASS kit: all 603
files equal eco/kit.sha1`` on this machine (commit ``ed868aa``).

``make kit-check-bad`` now also changes Yosys's ``techmap.v`` in a copy of
the data folder, and fails with all four faults named. ``make
kit-check-unread`` copies the data folder, changes ``plugins/ghdl.so``
(as on the second machine), adds a plugin, changes a header and adds a
byte-code cache, and passes; with the two folders counted again (a copy of
the script without the exclusion), it fails naming the plugins. Both run
in CI.

5.2 Power basis
---------------

The integration datasheet gave each slice 12.80 mW of SRAM power, which
is 1.60 mW for each of its 8 SRAMs. The specification explained this as
the SRAM Liberty's clock energy of 1.345 pJ taken once per access, and
that is not what the power check counts. The power check's own report of
R10 (``build/signoff/vlsu_slice_eco/activity/activity.tcl`` and
``power/instances.tsv``) shows:

- the clock gates close. Each SRAM's gated clock (``u_icg.GCLK`` and the
  macro's ``clk``) toggles at 1.02e9 transitions per second on average,
  0.481 of the 2.12e9 of ``clk``, so each SRAM is clocked on 48.1% of the
  cycles. Its enable is high for 0.481 of the time. The lane queue's gated
  entry clocks toggle at 0.049 of ``clk`` and the scoreboard's slot clocks
  at 0.052, and the registers behind them draw their clock power at that
  rate (the internal power of an entry register is 0.39 uW, that of an
  ungated register of the same cell 1.76 uW)
- the SRAM accesses per cycle on the workload are 15.4 of at most 16: the
  bench's workload run inside the power check performed 40,729 lanes in
  2,645 cycles (its own print, ``performed lanes``, and its edge count),
  and the clock gates' enables add up to 3.85 SRAMs per cycle in a slice,
  15.4 for four. Each performed lane accesses one SRAM. The RTL bench
  gives 40,643 lanes in 2,649 cycles, also 15.3 per cycle
- the SRAM's Liberty charges 1.345 pJ on both the rising and the falling
  edge of its clock pin (``rise_power`` and ``fall_power`` of the ``clk``
  pin's internal power), so each access counts 2.69 pJ. At 48.1% of the
  cycles this is 1.37 mW for each SRAM; with the power of its other pins,
  the SRAM's internal power is 1.38 mW (11.06 mW for 8), its leakage
  0.129 mW, its switching 0.014 mW, and the settings add 0.074 mW to each
  instance whether accessed or not. That is 12.80 mW a slice
- the coincidence with 1.426 mW, one edge's energy on every cycle, comes
  from the enables' rate of about one half

The power check therefore counts each clock pin at its own toggle rate, and
the gates close on the workload: neither the check nor the design is at
fault, and the figures stand. The specification (Section 8.3), the
datasheet (Section 8) and the README now state this basis beside the power
figures: the SRAM share is the SRAM Liberty's energy on both edges of the
gated clock at the workload's 15.4 accesses per cycle, its leakage, and
the 0.074 mW added to each instance. The derivation of the 0.074 mW took
one edge per access and is left as it was, so that the figures remain
R6's and R10's; it is listed as open. Nothing in this section replaces a
figure of the power check.

5.3 README
----------

The README is cut to what the requirements ask of it: what the design is,
one picture, the current release with its commit and run, the targets of
the current release, one line for each release and each open item, the
tools and the main commands. The run stories, the closed lists and the CI
history moved into this record (Sections 2 to 4 and 6); the ECO's make
targets moved into "Signed index offsets by ECO", Section 7.

5.4 Release run R11
-------------------

R11 is ``make signoff`` of release 1.1.1 (``eco/signoff.sh``,
``SIGNOFF_RUN=R11``) on a clean clone of commit ``21a2c86`` in a folder of
its own beside the working checkout, with ``build/`` a link to an empty
folder under ``/var/cache``. ``21a2c86`` holds the kit check of Section 5.1
and the margin scripts of the routing record's Section 18, which no step
of ``make signoff`` runs; its RTL, bench, flow and sign-off settings are
release 1.1's but for a comment in ``signoff/vlsu_slice_eco.toml``. It
started on 2026-12-28 at 03:10 UTC and ended at 08:08 UTC (4 h 58 min), on
the machine and tool versions of R10, beside one CI run of 11 minutes
during its partitions. Table 3 lists its steps.

Table 3. Steps of R11

=========================  ========  ==================================================
Step                       Time (s)  Result
=========================  ========  ==================================================
kit                        0         all 603 files of ``eco/kit.sha1`` equal
partitions                 3,947     slice and center to GDS by the frozen flow
top-abstract               233       partition views, equal to R10's
signoff-vlsu_center        509       ``SIGNOFF PASS vlsu_center: 28 passed``
eco-slice                  2,094     edit, placement and route, final report and GDS
eco-slice-views            81        LEF equal to release 1.0.1's
signoff-vlsu_slice_eco     333       ``SIGNOFF PASS vlsu_slice_eco: 30 passed``
release-vlsu_slice_eco     352       ``SIGNOFF PASS`` at the release bars (30 passed)
top-gds                    10,457    top to GDS by the frozen flow
eco-start                  1         all 9 files equal release 1.0.1 (R6)
eco-top                    85        top GDS streamed again; GDS check passed
eco-release-tree           1         release tree written
xcheck                     61        no control output unknown after reset
scan-flush                 333       every chain shifts at its traced length
power-slow                 530       slice 22.45 mW, center 16.58 mW, top 121.3 mW at SS
signoff-vlsu_eco           1,597     ``SIGNOFF PASS vlsu_eco: 32 passed``
own-checks                 352       every own target met, flat timing passed
handoff                    812       views of every level, read-back check passed
release-vlsu_eco           1,563     ``SIGNOFF PASS`` at the release bars (32 passed)
=========================  ========  ==================================================

Every file of the routing record's Table 18 equals R6's in R11 (routing
record, Section 17.6), so this machine's rebuild does not differ from R6.
R11's ECO slice equals R10's (sha1 ``3998dfc1``, ``46171206`` and
``e8c6010d`` for its final database, netlist and DEF), and so do the
partition views. Every figure of the sign-off reports of the slice ECO,
the center and the top ECO equals R10's, the bench's simulation time
alone differing; the power at SS (22.45, 16.58 and 121.32 mW), the own
checks' logs, the flat timing reports and the hand-off's read-back report
(largest arc difference 9.5 ps of 10) are equal to R10's, and the worst
paths of Section 18 of the routing record, listed again from R11's
sign-off runs by ``scripts/margin_paths.tcl``, are equal to R10's at every
level and corner. The hand-off manifest names R11 at every level and the
commit ``21a2c86`` with a clean working tree. ``signoff/pending`` was
empty, and ``make signoff`` ended with ``make signoff: every step
passed``. Release 1.1.1 is declared on ``21a2c86`` by this run.

5.5 Open after release 1.1.1
----------------------------

- the 0.074 mW added to each SRAM was derived as the remainder of 1.5 mW
  beyond one clock edge's energy per access, while the Liberty charges two
  edges; it is kept so that the figures stay those of the signed-off runs
- the kit record was written on this machine; the kits of R6 to R8 were
  not hashed, and whether a machine with other builds of the kit makes the
  same layouts is not known. The second machine's kit was not at hand, so
  the check was not run there after the change
- ``signoff`` failed once more to start a mutant's bench script
  (``prlimit: ... Text file busy``) in the CI run of ``a8cf820``, this time
  with the machine otherwise idle; a rerun passed. The fault lies in the
  command's start of its scripts, and can fail a CI run at random
- the open items of Sections 3.2 and 4.2 that are not closed here

6 Release 1.1.2 (R12)
=====================

Release 1.1.2 holds the size check to the requirements' estimates. The
limits files of the three levels now set the planned size (``cells``) to
19,000 for ``vlsu_slice``, 23,000 for ``vlsu_center`` and 11,000 for
``vlsu``, the figures of the specification's Table 3, where they had been
twice those figures. With the size check's ratio of 1.5, the bars are
28,500, 34,500 and 16,500 cells. Nothing else in the limits files
changed, and the RTL, bench, flow, settings and layouts are release
1.1.1's.

6.1 Lock and size checks
------------------------

``signoff run --only lock,size`` was run with its own ``--out`` on each
configuration that includes the limits files, on the synthesized netlists
of R12 (clone of commit ``a7288e0``). Table 4 gives the figures. The size
check counts the synthesized cells with buffers and ties aside; its
figure ``synth_cells`` counts them all. The ECO configurations read the
synthesis of the patched RTL (slice) and release 1.0.1's top synthesis
(top).

Table 4. Lock and size checks of release 1.1.2

==================  ====  =====  ============  =========  ===========  =======
Configuration       Lock  Size   Counted       Bar        synth_cells  Planned
==================  ====  =====  ============  =========  ===========  =======
``vlsu_slice``      pass  pass   14,053        28,500     15,099       19,000
``vlsu_slice_ss``   pass  pass   14,053        28,500     15,099       19,000
``vlsu_slice_eco``  pass  pass   14,141        28,500     15,207       19,000
``vlsu_center``     pass  pass   22,988        34,500     24,795       23,000
``vlsu_center_ss``  pass  pass   22,988        34,500     24,795       23,000
``vlsu``            pass  pass   8,604         16,500     9,104        11,000
``vlsu_ss``         pass  pass   8,604         16,500     9,104        11,000
``vlsu_eco``        pass  pass   8,604         16,500     9,104        11,000
==================  ====  =====  ============  =========  ===========  =======

Every level meets its bar, so ``signoff/pending`` stays empty. At the top
(``vlsu``, ``vlsu_ss``, ``vlsu_eco``) the check counts the top's own cells
and notes that the cells inside ``vlsu_center`` and ``vlsu_slice`` are not
counted; each partition is held to its own bar. The center has the least
room: 22,988 counted cells against a planned 23,000 and a bar of 34,500,
and 28,031 placed cells in its sign-off run, a figure that the size check
does not judge.
The whole sign-off runs of R12 at the slice ECO, the center and the top
ECO, and at their release bars, give the same size figures (Section
6.2).

6.2 Release run R12
-------------------

R12 is ``make signoff`` of release 1.1.2 (``eco/signoff.sh``, started
without ``SIGNOFF_RUN``) on a clean clone of commit ``a7288e0`` in a folder of
its own beside the working checkout, with ``build/`` a link to an empty
folder under ``/var/cache``. ``a7288e0`` is release 1.1.1 with the three
limits files changed. It started on 2026-12-28 at 16:24 UTC and ended at
21:16 UTC (4 h 52 min), beside one CI run of 12 minutes during its
partitions and the lock and size checks of Section 6.1. Table 5 lists its
steps.

Table 5. Steps of R12

=========================  ========  ==================================================
Step                       Time (s)  Result
=========================  ========  ==================================================
kit                        0         all 603 files of ``eco/kit.sha1`` equal
partitions                 4,025     slice and center to GDS by the frozen flow
top-abstract               228       partition views
signoff-vlsu_center        413       ``SIGNOFF PASS vlsu_center: 28 passed``
eco-slice                  1,988     edit, placement and route, final report and GDS
eco-slice-views            70        LEF equal to release 1.0.1's
signoff-vlsu_slice_eco     288       ``SIGNOFF PASS vlsu_slice_eco: 30 passed``
release-vlsu_slice_eco     367       ``SIGNOFF PASS`` at the release bars (30 passed)
top-gds                    10,478    top to GDS by the frozen flow
eco-start                  0         all 9 files equal release 1.0.1 (R6)
eco-top                    75        top GDS streamed again; GDS check passed
eco-release-tree           2         release tree written
xcheck                     54        no control output unknown after reset
scan-flush                 258       every chain shifts at its traced length
power-slow                 383       slice 22.45 mW, center 16.58 mW, top 121.3 mW at SS
signoff-vlsu_eco           1,410     ``SIGNOFF PASS vlsu_eco: 32 passed``
own-checks                 351       every own target met, flat timing passed
handoff                    683       views of every level, read-back check passed
release-vlsu_eco           1,335     ``SIGNOFF PASS`` at the release bars (32 passed)
=========================  ========  ==================================================

Every file of the routing record's Table 18 equals R6's in R12 (routing
record, Section 17.7). R12's ECO slice equals R10's and R11's (sha1
``3998dfc1``, ``46171206`` and ``e8c6010d`` for its final database,
netlist and DEF). The lock check passed in each of R12's sign-off runs,
and the size check gave the figures of Table 4: 14,141 counted cells of
28,500 at the slice ECO, 22,988 of 34,500 at the center and 8,604 of
16,500 at the top ECO. Every figure that ``runs/signoff.csv`` records for
the slice ECO, the center and the top ECO equals R12's at the precision
recorded (setup +64.4, +10.2 and +12.6 ps, hold +6.0, +4.7 and +8.3 ps,
power 24.30, 20.28 and 135.77 mW at TT). The earlier runs' reports were
not at hand on this machine, so R12's reports were compared with that
record and with the figures of the README, not file by file with R11's.
The hand-off manifest names the commit ``a7288e0`` with a clean working
tree at every level and each level's run as "unnamed", since the run was
started without ``SIGNOFF_RUN``; this record and the runs table name it
R12. ``signoff/pending`` was empty, and
``make signoff`` ended with ``make signoff: every step passed``. Release
1.1.2 is declared on ``a7288e0`` by this run.

7 Release 1.1.3
===============

Release 1.1.3 changes only the documents of release 1.1.2, so that a
reader of the interface can predict five outcomes at the ports that the
design already gave; its figures are R12's. Each rule now stands in one
place, and the other documents refer to it.

Table 6. Rules stated in release 1.1.3

=====================================  ============================  ==================================================
Rule                                   Where                         What checks it
=====================================  ============================  ==================================================
an access's first grant is registered  interface, Section 2          the top-level bench predicts each grant edge by
at edge 5 after acceptance, or at the                                this rule and fails a load whose ``rsp_valid``
edge after the last grant of the                                     is not high after edge ``g + 12``, where no reset
access ahead if that is later; a                                     came between acceptance and response
load's ``rsp_valid`` is high after
edge ``g + 12``
configuration packets take no credit,  specification, Section 5.4    the same prediction, in which a packet moves no
no queue entry and no grant cycle                                    grant edge
a reset writes the grants of a store   interface, Section 5,         the bench's reset sweep (30 reset edges over a
registered at or before edge           Table 5                       16-grant store) accepts any whole-grant prefix
``L - 5``, and none later                                            of the store; the edge ``L - 5`` is not checked
                                                                     by any test
``req_ready`` stays low when           interface, Section 7,         read from ``rtl/vlsu_credit.sv``: ``req_ready``
``rst_n`` is sampled low again at      under Table 8                 is cleared by the synchronizer output and set
edge ``H + 1``                                                       only with the distribution register high; no
                                                                     bench case places two resets one edge apart
every stage takes its reset value      integration datasheet,        the interface's Table 8; the bench checks that
from edge 4 to the second edge after   Section 5, Table 6            ``req_ready`` stays low while the stages are in
``rst_n`` is first sampled high                                      reset, at reset lengths of 6 to 9 edges
=====================================  ============================  ==================================================

The specification (Sections 6 and 11) and the datasheet (Section 5) refer
to the interface's Table 5 for the store, and the specification's Section 6
to the interface's Table 8 for the resets one edge apart, which the
datasheet's Table 6 lists in its own edge numbers.

7.1 Open after release 1.1.3
----------------------------

- no test checks the edge ``L - 5`` at which a reset cuts a store, nor
  ``req_ready`` across two resets one edge apart; both rules are stated
  from the pipeline's edges and the RTL, not from a run

8 CI
====

CI (``.ci/run``, ``scripts/ci.sh``) runs ``signoff run --only
lock,design,bench,coverage,mutants`` at each level, lint, the unit benches,
the stream at replay depths 2 and 8, the center bench's shell check, the
kit check's bad and unread inputs, the margin splitter's check, the slice
through global placement, ``signoff run --early`` at each level and the
floorplan check. For release 1.1 it applies the ``eco/`` patches (``make
eco-copy``) and runs the same function checks with the slice and top ECO
configurations, and the patched slice unit bench. The function runs, the
ECO's function runs, the own simulations and the flow run as four parallel
groups, and the top's early run waits for both partitions.

Table 7. CI runs named in the README

===========  ================================  ==========  ===========================================
Commit       Result                            Wall time   Note
===========  ================================  ==========  ===========================================
``6bb5a19``  1 failed                          .           beside R8's partition builds: ``signoff``
                                                           could not start a mutant's bench script
                                                           (``prlimit: failed to execute ... Text file
                                                           busy``); the check passed when run again on
                                                           the same clone
``427512f``  passed                            .           the next whole run
``7d7b85b``  17 passed, 0 failed               689 s       beside R10's partitions
``116604d``  17 passed, 0 failed               526 s       alone on the machine
``21a2c86``  19 passed, 0 failed               649 s       beside R11's partitions; the kit check's
                                                           unread input and the margin check added
``a8cf820``  18 passed, 1 failed               607 s       alone on the machine: the slice ECO's function
                                                           check failed once, since ``signoff`` could not
                                                           start a mutant's bench script (``prlimit: ...
                                                           Text file busy``), the fault seen on
                                                           ``6bb5a19``; the same check passed when run
                                                           again on the same clone (4 passed)
``c1d3b08``  passed                            755 s       the CI run of the landing of release 1.1.1
``ef3958a``  19 passed, 0 failed               732 s       beside R12's partitions; the limits files
                                                           with the estimates as planned sizes
``ab9a252``  19 passed, 0 failed               619 s       alone on the machine; the records of
                                                           releases 1.1.2 and 1.1.3
===========  ================================  ==========  ===========================================
