.. ==========================================================================
.. eco_signed_index.rst : release 1.1 signed-index ECO on the slice
.. ==========================================================================

==================================
Signed index offsets by ECO (1.1)
==================================

Release 1.1 takes the index of an indexed access as a signed offset. The
index operand of lane ``4s+j`` was ``{16'd0, index}`` in release 1.0.1 and
is ``{{16{index[15]}}, index}`` in release 1.1 (``eco/rtl.patch``). The
change is made on the routed slice of release 1.0.1 by a netlist edit,
placement of the new cells in free sites and routing of the touched nets.
The top and the center keep release 1.0.1's layouts. This record gives the
derivation of the edit before its first run, then the runs.

1 Derivation of the edit
========================

1.1 Registers that change
-------------------------

The patched RTL was synthesized with the frozen settings (``make
eco-synth``). Its netlist equals release 1.0.1's synthesis in every module
but ``vlsu_address``, after the source attributes are removed, and that
module grew from 3,633 to 3,741 cells. ``eco/derive_edit.py`` simulates the
routed slice netlist of release 1.0.1 (R6) and the patched synthesis on the
same 65,536 random states of every register, with the unit's ports taken
from the nets that feed them in the slice. The next state of 124 registers
differs, and of no other. Table 1 lists them by lane.

Table 1. Registers whose next state changes

============  ================================  ===============================
Lane          ``address_sum`` (bits)            ``address_carry`` (bits)
============  ================================  ===============================
0 to 3        16 to 31 (16 each)                17 to 31 (15 each)
============  ================================  ===============================

The carry into bit 16 comes from bit 15, where the index operand is the same
in both releases, so ``address_carry`` bit 16 keeps its function.

1.2 How synthesis left the operand
----------------------------------

In release 1.0.1 bits 16 to 31 of the index operand are constant zero, so
synthesis dropped them. At those bits each lane's first carry-save level adds
the base to the stride terms only, and these reach the level as NOR2 cells of
the inverted select and stride register outputs (``request_use_slice``,
``request_use_stride``, ``request_stride``). No net of the routed slice
carries the index operand's upper bits. ABC also merged the three (lane 0),
four (lanes 1 and 2) or five (lane 3) carry-save inputs of each bit into
trees of XNOR2 and MAJ cells, some of them shared between lanes (the XOR of
the two slice terms at bit 16 feeds lanes 0 and 1, for example).

Nets with the function of each lane's first carry-save level were looked
for by simulation. They exist for lanes 0 and 1 at bits 16 to 30, inverted
for lane 2, and for lane 3 not at bits 17 to 28, where synthesis summed the
stride terms first. The cones of the 124 registers hold 637 cells in the
routed slice (117 for lane 0, 216 each for lanes 1 and 2, 364 for lane 3,
137 of them in more than one lane's cone).

1.3 The edit
------------

An edit at the first carry-save level would add the sign bit into each
lane's operand. A sum bit then becomes the old one XOR the sign bit only
where the sign bit and the stride terms are never both set. The selects
make that so in every reachable state, but the equivalence check compares
next-state functions for every register state, so the edit must give the
patched synthesis's function exactly. A search for one or two new cells per
register over the sign bit, the base bits and the nets of each register's
cone found such an edit for lane 0 only.

The edit is therefore taken from the patched synthesis. For each of the 124
registers, ``derive_edit.py`` walks the new cone from the register's D pin.
A net whose values equal those of a net of the routed slice is taken from
the routed slice (the one with the fewest loads), so only cells whose output
exists nowhere in the routed slice are copied. Each changed register's D pin
moves to the copied cone's output, and every routed cell that then drives
nothing is removed. The edit is checked by simulation as it is made, and by
the equivalence check of the slice's ECO sign-off. None of the 124 new
functions exists in the routed slice, so no edit can have fewer than 124 new
cells. Table 2 gives the edit's size.

Table 2. Size of the edit (``derive_edit.py``, before the first run)

======================  =========  ==========
Figure                  Count      Note
======================  =========  ==========
registers changed       124
cells added             548        lane 0: 62, lane 1: 110, lane 2: 138, lane 3: 232, shared: 6
cells removed           505
nets with new pins      699        from the first placement, before routing
======================  =========  ==========

The added cells are 221 XNOR2, 102 MAJ, 34 INV, 31 NAND2, 29 AO21, 23
OAI21, 15 AO221, 15 OA21, 14 AO32, 14 OR3, 14 OA211 and 36 others (7 of
them buffers), mapped by synthesis to RVT and LVT cells. Their names are
``u_address/eco_cell_N`` and their nets ``u_address/eco_net_N``.

2 Runs of the slice ECO
=======================

Every ECO run starts from R6's slice, whose final database, netlist and DEF
equal the recorded hashes (``make eco-start``). The edit, the placement and
the global route are the same in every run, and the runs differ in the
detailed router. Table 3 lists them.

2.1 Placement and global route
------------------------------

``eco/slice_edit.tcl`` reconnected the 124 registers, added the 548 cells,
removed the 505 cells and their 505 nets (43,415 cells before, 43,458
after), and put each new cell at the mean place of the placed cells it
connects to. ``eco/slice_route.tcl`` then took out the fill, locked every
start cell, legalized the new cells, filled again and gave back the old fill
names where fill lies as before::

   ECO place: 548 new cells placed, 1250 fill cells taken out, 966 put in, 23789 kept, no start cell moved
   ECO route: 699 nets with new pins or cells
   [INFO GRT-0009] rerouting 629 nets.
   [INFO GRT-0018] Total wirelength: 6584 um

The legalizer moved the new cells from their mean places by a median of
0.70 um, 1.98 um at the 90th percentile and 3.65 um at most. The frozen
check on the placed database (``signoff run --only frozen``) counted 548
cells added, 505 removed, none resized and none moved.

2.2 Detailed route
------------------

The first run (SE1, 4 threads) stopped 19 minutes into the detailed
router's first pass::

   [ERROR DRT-1231] Pin u_lane_net/fwd_lane_data\[83\]$_DFF_P_/SE does not have access point

The flip-flop is far from every new cell, and its scan enable net was not
touched. Started again from the global route's database with that net's
wires taken off (``eco/slice_reroute.tcl``), the router went from 1,065
violations after its first pass to 436 after the second, and then stopped
on the scan enable pin of ``u_lane_queue/g_entry[2].data[23]``. Both pins
have access points in the start database. In an ECO the router computes
access points only for the pins of the nets that it must route (2,067 pins
here), so an untouched net that it rips up cannot be routed again. Neither
scan enable net has a wire over a new cell (``eco/crossing_nets.py`` finds
774 nets with a wire on M1 to M3 over one, and not these), so the cause is
not a short with the new cells.

A run from the edit with ``pin_access`` before the router (SE2), and one
that also started the router with ``-no_pin_access``, so that it takes the
access points from the database (SE3), stopped at the same pin after the
router's first pass. Taking off the wires of each such net one restart at a
time costs a router pass of about 20 minutes each. The route now takes off
the wires of every net of the scan enable tree's last level (121 nets,
4,792 pins) with the touched nets, so that the router computes their access
points and routes them again (SE4). This raised the estimate of nets routed
again from 1,204 to 1,325 before SE4 was routed, and the goal from 1,300 to
1,421.

SE4 routed with no DRT-1231. The router went from 3,712 violations after
its first pass to 718, 559, 13, 2, 2 and none, in 47 minutes at 4
threads. Its first detailed route was started with ``-no_pin_access``,
which took every pin's access points from the database. The sign-off run
of SE4 (``signoff/vlsu_slice_eco.toml``) then found 51 new nets open on M1
(``u_address/eco_cell_0/Y on M1 ... does not reach u_address/eco_cell_1/A``
and others), since the new cells' access points were not in the database
for the router, and 80 pins over the 320 ps slew limit at SS, on start
nets that the edit had given new loads (``u_address/_3312_/A1 0.3651 ns``).
Its other checks passed, equivalence with the patched synthesis, the RTL
check, the gate simulation, the bench, the frozen check (548 cells added,
505 removed, none moved), setup (+24.6 ps) and hold (+6.8 ps) among them,
and it routed 1,454 nets again against the goal of 1,421.

The route therefore lets the router compute access points again, the
detailed route became a stage of its own (``eco/slice_droute.tcl``) that
starts from the global route's database, and the nets with new pins are
repaired after the new cells are placed (``repair_design`` at the slice
flow's own margin of 20%, with only buffers allowed, so that no start cell
changes size). Footprint-kept resizing had taken flip-flops to wider cells
that overlapped their neighbours, and held start cells stopped the
buffering before their pins (RSZ-3006). In SE6 the repair found 2 slew
violations on the placement's wire and put 6 buffers on 2 nets::

   [INFO RSZ-0038] Inserted 6 buffers in 2 nets.
   ECO place: 554 new cells placed, 1268 fill cells taken out, 974 put in, 23771 kept, no start cell moved
   ECO route: 121 scan enable nets routed again
   ECO route: 826 nets with new pins or cells

Before SE6 the goals were set to 588 cells added (the edit's 548 and up
to 40 repair buffers) and 1,565 nets routed again (1,325 and up to 40
repair nets, with 200 for neighbours, where SE4 had 129).

Table 3. Slice ECO runs

====  ============================  =========================================
Run   Detailed route                Result
====  ============================  =========================================
SE1   ECO router, 4 threads         DRT-1231 on a scan enable pin; restarts
                                    with the named nets taken up stopped
                                    on a second one
SE2   ``pin_access`` first          DRT-1231 on the same pin
SE3   ``-no_pin_access``            DRT-1231 on the same pin
SE4   scan enable nets taken up,    routed clean in 47 min; 51 new nets
      ``-no_pin_access``            open, 80 pins over the slew limit
SE6   repair, router's own access   routed clean; 51 new nets open, no
      points, 8 threads             slew miss
SE7   every net with new pins       routed clean in 29 min (8 threads);
      marked for the global router  ``SIGNOFF PASS``, 29 checks
====  ============================  =========================================

SE6 routed to no violation and its sign-off run passed 26 checks, the
slew limits, the frozen check and the goals among them (554 cells added,
505 removed, none resized or moved, 1,460 nets routed again). The same 51
new nets were still open. They have no guide after the global route
(``guides 0`` in ``eco_3_grt.odb``), and the global router's report reads
``rerouting 629 nets`` of 699 with new pins in SE1. The incremental global
router routes again only the nets that change while it is open, and a
new net between two cells that the legalizer did not move is not among
them, so the detailed router never saw it. SE7 therefore takes one pin off
every net with new pins and every scan enable net before the router opens
and puts it back after, as the top's route ECO does for the nets it routes
again. Its global router then read ``rerouting 826 nets``, every net with
new pins, and its detailed router went from 3,692 violations after the
first pass to 737, 593, 15, 2, 2 and none.

SE7 (commit ``93d9285``, clean tree) gave ``SIGNOFF PASS vlsu_slice_eco: 29
passed`` (``signoff run signoff/vlsu_slice_eco.toml --record``), with
equivalence against the patched synthesis, the RTL check, the bench, the
gate simulation, routing, LVS, DRC, timing and the frozen check among them.
Table 5 gives its figures beside release 1.0.1's slice (R6), and they are
recorded in ``runs/signoff.csv``.

Table 5. Slice of release 1.1 (SE7) against release 1.0.1 (R6)

============================  ==============  ==============
Figure                        R6              SE7
============================  ==============  ==============
setup slack at SS             +134.1 ps       +64.4 ps
hold slack                    +6.5 ps         +6.0 ps
cells added, goal 588         .               554
cells removed, goal 505       .               505
cells resized                 .               0
cells moved, goal 0           .               0
nets routed again, goal 1565  .               1,521
placed cells                  17,148          17,197
static IR drop                0.47%           0.47%
power at TT                   24.17 mW        24.30 mW
LEF                           .               equal to R6's
============================  ==============  ==============

Figure 1 shows SE7's routed slice with the 554 cells that the start does
not hold highlighted (``make eco-slice-picture``, ``eco/slice_picture.tcl``;
the 974 fill cells that the route put back under new names are left out).
They lie in the address unit's corner, beside the registers of bits 16 to
31 that they feed.

.. figure:: ../doc/images/vlsu_slice_eco_final.png

   Figure 1. Slice of release 1.1 (SE7) with the ECO's cells highlighted


3 Timing at edge 2
==================

``make eco-edge2`` times the 128 address registers of bits 16 to 31 at SS
(setup) and FF (hold) on the flow's extraction. Table 4 compares release
1.0.1's slice with SE4, SE6 and SE7. SE4 and SE6 left nets open (Section
2), so only SE7's figures stand.

Table 4. Edge 2 of the address unit (``eco/edge2_timing.tcl``)

==========================  ==============  ==========  ==========  ==========
Figure                      Release 1.0.1   SE4         SE6         SE7
==========================  ==============  ==========  ==========  ==========
setup slack at SS           +224.4 ps       +26.6 ps    +65.8 ps    +64.4 ps
hold slack at FF            +25.9 ps        +50.3 ps    +48.6 ps    +48.2 ps
==========================  ==============  ==========  ==========  ==========

The worst path of SE4 runs from ``request_use_index`` through its
placement buffer and a start OR2 cell, whose output the edit gave new
loads (182.5 ps), then through five new cells to ``address_sum[3][18]``::

   205.2  510.4 v u_address/request_use_index$_DFF_P_/QN (SDFHx3_ASAP7_75t_R)
    93.7  604.1 v place2718/Y (BUFx5_ASAP7_75t_L)
   182.5  786.6 v u_address/_5102_/Y (OR2x2_ASAP7_75t_R)
   133.8  920.4 v u_address/eco_cell_307/Y (OA211x2_ASAP7_75t_R)
          ...
    26.6   slack (MET)

4 Top, run time and what is open
================================

The top's database is release 1.0.1's. ``make eco-top-gds`` streamed its
DEF again with the ECO slice's GDS (SE6) and the center's, and ``make
eco-gds-check`` found the slice and center cells of that GDS equal to the
partitions' own, instance by instance and layer by layer, and release
1.0.1's top GDS different from the ECO slice (37 to 375 shapes differ on
each of six layers). The ECO slice's LEF equals release 1.0.1's byte for
byte (``make eco-slice-views``), so the abstract does not change. The
top's frozen check, run alone, passed all 8 items against the released
DEF.

A whole run of the top's ECO configuration on SE6's slice
(``signoff run signoff/vlsu_eco.toml``, 1,400 s, most of it in DRC) passed
31 checks: the bench with the patched RTL, model and bench, equivalence,
timing, DRC and LVS of the streamed GDS, the levels check (which held
only the center, see below), the frozen check against the released DEF
with its goals (cells added, removed, resized and moved and nets routed
again all zero), and the
fault that takes the sign extension out of the RTL patch, which made the
top's bench fail. Only the record check failed, since ``runs/signoff.csv``
had no row for the new level yet. SE6's slice still had its 51 open nets,
so this run checks the configuration, not the release.

On SE7's slice, with the top's GDS streamed again from it, the top's ECO
configuration gave ``SIGNOFF PASS vlsu_eco: 31 passed`` (``--record``, so
its figures are in ``runs/signoff.csv``). The frozen check passed with every
figure zero (cells added, removed, resized and moved, nets routed again),
LVS and DRC passed on the new GDS, and the fault without the sign extension
failed the top's bench. Setup is +12.6 ps at SS (R6: +12.8 ps) and hold
+8.3 ps, since only the slice's Liberty views changed. Its power figure
read 38.6 mW against R6's 135.3 mW, and its levels check held one item,
the center: the slice's ``[[macro]]`` carried a ``netlist`` key beside its
``report``, and with it ``signoff`` took the slice as a plain macro. The
levels check then skipped it, and the power counted each slice with what
its Liberty states, which is nothing. The slice's run was therefore not
checked by that run, although the configuration named it.

Without the ``netlist`` key (commit ``8d8bda8``), ``signoff run
signoff/vlsu_eco.toml --only levels,macros,lvs,power`` on the same SE7
slice and top GDS passed: the levels check holds both partitions
(``build/signoff/vlsu_slice_eco/report.json says PASS`` and the center's),
each slice counts with the 24.3 mW of its ECO run, the top's power is
135.8 mW at TT (R6: 135.3 mW), the macro views of both partitions equal
their LEFs, and LVS traces all 20,263 nets and 1,595 port labels. The
power figure was recorded again with ``--only power,levels --record``. A
whole run of the configuration on the same layouts then gave ``SIGNOFF
PASS vlsu_eco: 32 passed``, the record check among them (19 figures within
the record).

The slice ECO of SE7 took about 0.5 minutes for the edit, 4 for
placement, repair and global route, 29 for the detailed route and 2 for
the final report and GDS at 8 threads, against 73 minutes for the slice's
whole build in R6 (4,362 s, 57 minutes of it in the detailed route). The
detailed router walks the whole slice even for an ECO. SE7 shared the
machine with a sign-off run.

The release tree (``eco/release_tree.sh``) served the frozen scan flush
(``scripts/scan_flush.sh full``) and four-state check (``scripts/xcheck.sh``)
unchanged, and both passed on SE6's slice and again on SE7's. The own
target checks with flat timing across release 1.1's three levels
(``scripts/own_checks.sh`` in the tree, on SE7 and the top run above)
passed: flat setup +10.2 ps at SS, hold +27.9 ps at SS and +4.7 ps at FF,
insertion delay 547.8 ps, skew 46.6 ps at SS and a flat tap spread of
6.7 ps at SS and 7.2 ps at FF (R6: 47.4, 6.7 and 6.7 ps), with every
unannotated driver in a class that has no wire.

Power at SS runs in the tree as in release 1.0.1: each partition's
``--only power`` run with ``signoff/*_ss.toml``, then
``scripts/power_macros.py`` and the top's. The tree's ``signoff/`` is a
folder of links with the generated ``vlsu_power_ss.toml`` copied, so that
the script writes release 1.1's partition figures there and not over
release 1.0.1's committed file. On SE7 and the released top it gave
22.45 mW for the slice (R6: 22.34 mW), 16.58 mW for the center (equal) and
121.3 mW for the top (R6: 120.9 mW).

The hand-off (``make handoff``) first failed in the tree: its source check
binds each level's views to the sign-off run that extracted them by the
database's digest under the path ``build/flow/LEVEL/.../base/6_final.odb``.
The slice ECO run read its database as
``build/eco/flow/vlsu_slice/results/asap7/vlsu_slice/eco/6_final.odb``, and
under the slice's own path it records its frozen start, release 1.0.1's
slice, so the check refused it, rightly. ``eco/handoff.patch``, applied by
``eco/release_tree.sh`` to the tree's copy of ``flow/``, lets the check take
a level's path from ``HANDOFF_SIGNOFF_DB``, and still compares the digest
of the present database. The hand-off step of ``eco/signoff.sh`` runs the
patched check without that setting first and requires it to fail, then
makes the views with it. The tree's ECO views also lacked the center's
insertion files, which the tap report reads; ``make eco-top-gds`` now
copies them with the center's LEF and Liberty. With both, the hand-off of
release 1.1 on SE7 and the released top passed with its read-back check:
the views of every level written, the largest difference of a clock tree
path arc from its reference 9.5 ps at SS (the top's falling minimum; 10 ps
tolerance), every bad input rejected, in 7 minutes.


5 Release run R8
================

R8 is ``make signoff`` of release 1.1 (``eco/signoff.sh``,
``SIGNOFF_RUN=R8``) on a clean clone of commit ``6bb5a19`` under
``/var/cache``, a path other than the working checkout's, with ``build/``
empty. It started on 2026-12-27 at 17:56 UTC and ended at 21:42 UTC
(3 h 46 min), on the machine of R7 (OpenROAD 26Q2, Yosys 0.69, KLayout
0.30.8, Verilator 5.046, Icarus Verilog 13.0, ``signoff`` 1.6d), beside
two CI runs and development runs during its first two hours. Table 6 lists
its steps.

Table 6. Steps of R8

=========================  ========  ==================================================
Step                       Time (s)  Result
=========================  ========  ==================================================
partitions                 3,063     slice and center to GDS by the frozen flow
top-abstract               370       partition views
top-gds                    7,723     top to GDS by the frozen flow
signoff-vlsu_center        545       ``SIGNOFF PASS vlsu_center: 27 passed``
eco-slice                  1,815     edit, placement and route, final report and GDS;
                                     detailed route 21.9 min, no DRT-1231
eco-slice-views            52        LEF equal to release 1.0.1's
signoff-vlsu_slice_eco     236       ``SIGNOFF PASS vlsu_slice_eco: 29 passed``
release-vlsu_slice_eco     288       ``SIGNOFF PASS`` at the release bars
eco-start                  1         all 9 files equal release 1.0.1 (R6)
eco-top                    60        top GDS streamed again; GDS check passed
eco-release-tree           1         release tree written
signoff-vlsu_eco           1,123     ``SIGNOFF PASS vlsu_eco: 31 passed``
power-slow                 339       slice 22.45 mW, center 16.58 mW, top 121.3 mW at SS;
                                     status not written (see below)
scan-flush                 220       every chain shifts at its traced length
xcheck                     42        no control output unknown after reset
own-checks                 258       every own target met, flat timing passed
handoff                    624       views of every level, read-back check passed
release-vlsu_eco           1,201     ``SIGNOFF PASS`` at the release bars
=========================  ========  ==================================================

Every level of the rebuilt release 1.0.1 equals R6 at every file of the
routing record's Table 18, and R8's ECO slice equals SE7's in its final
database, netlist and DEF (sha1 ``3998dfc1``, ``46171206`` and
``e8c6010d``), so the ECO repeats exactly from its start. Every figure
of Table 5 and of Section 4 is therefore R8's as well: slice setup
+64.4 ps and hold +6.0 ps, top setup +12.6 ps and hold +8.3 ps, power
135.8 mW at TT and 121.3 mW at SS, flat setup +10.2 ps, hold +27.9 ps at
SS and +4.7 ps at FF, insertion delay 547.8 ps, skew 46.6 ps, tap spread
6.7 and 7.2 ps, and a largest arc difference in the read-back of 9.5 ps
of 10. The hand-off manifest names R8 for every level and the commit
``6bb5a19`` with a clean working tree.

Every step passed, but ``make signoff`` ended with ``make signoff: failed
or not run: power-slow`` and exit 1. The step ran in the release tree
(``cd build/eco/release``) in the shell that then wrote its status into
``build/signoff-logs``, a path relative to the checkout, which did not
exist in the tree; the step's log shows its three runs passed, but its
status file was never written, and the verdict counts a step without one
as failed. Commit ``62a0ce5`` makes the status folder absolute and runs
the step in a subshell; a small harness that runs the step function with
stubbed commands shows the old script counting the passed step as failed
and the new one counting it as passed. Release 1.1 is not declared on R8,
since its ``make signoff`` did not pass. R9, the same run on commit
``62a0ce5``, was started on 2026-12-27 at 21:43 UTC and stopped when the
machine was shut down during its partitions, before any later step; R10
(Section 6) is the run that declares the release.

R8's clone had no lock folder beside it, so its runs report the lock check
as not applicable. ``signoff lock`` on a clean clone of ``6bb5a19`` beside
the working checkout gave ``LOCK PASS`` (0 of 27 locked files missing or
changed), and ``signoff run --only lock`` passed with the slice ECO, the
top ECO and the center configurations there.



6 Release run R10
=================

R10 is ``make signoff`` of release 1.1 (``eco/signoff.sh``,
``SIGNOFF_RUN=R10``) on a clean clone of commit ``7d7b85b`` in a folder of
its own beside the working checkout, with ``build/`` a link to an empty
folder under ``/var/cache``. Its code differs from ``62a0ce5``'s only by
the kit check (``eco/kit_check.sh`` with its record ``eco/kit.sha1``), which
is now the first step of ``make signoff`` and a step of the verdict, and by
that check's bad input in CI. It started on 2026-12-27 at 22:15 UTC and
ended on 2026-12-28 at 02:27 UTC (4 h 12 min), on the machine of R7 and R8
with the same tool versions, beside one CI run of 12 minutes during its
partitions.
Table 7 lists its steps.

Table 7. Steps of R10

=========================  ========  ==================================================
Step                       Time (s)  Result
=========================  ========  ==================================================
kit                        0         all 660 files of ``eco/kit.sha1`` equal
partitions                 3,328     slice and center to GDS by the frozen flow
top-abstract               215       partition views
top-gds                    9,108     top to GDS by the frozen flow
signoff-vlsu_center        396       ``SIGNOFF PASS vlsu_center: 28 passed``
eco-slice                  2,008     edit, placement and route, final report and GDS
eco-slice-views            52        LEF equal to release 1.0.1's
signoff-vlsu_slice_eco     319       ``SIGNOFF PASS vlsu_slice_eco: 30 passed``
release-vlsu_slice_eco     352       ``SIGNOFF PASS`` at the release bars (30 passed)
eco-start                  0         all 9 files equal release 1.0.1 (R6)
eco-top                    54        top GDS streamed again; GDS check passed
eco-release-tree           1         release tree written
signoff-vlsu_eco           1,185     ``SIGNOFF PASS vlsu_eco: 32 passed``
power-slow                 363       slice 22.45 mW, center 16.58 mW, top 121.3 mW at SS
scan-flush                 211       every chain shifts at its traced length
xcheck                     36        no control output unknown after reset
own-checks                 271       every own target met, flat timing passed
handoff                    647       source check refused the unpatched pairing;
                                     views of every level, read-back check passed
release-vlsu_eco           1,210     ``SIGNOFF PASS`` at the release bars (32 passed)
=========================  ========  ==================================================

R10's clone lay beside the working checkout, so its runs found the lock
folder and ran the lock check: it passed at every level (0 of 27 locked
files missing or changed), which adds one passed check to each level
against R8. Every file of the routing record's Table 18 equals R6's in
R10 (routing record, Section 17.5), and R10's ECO slice equals R8's and
SE7's (sha1 ``3998dfc1``, ``46171206`` and ``e8c6010d`` for its final
database, netlist and DEF). Every figure therefore equals R8's: slice
setup +64.4 ps and hold +6.0 ps at FF, 554 cells added, 505 removed, none
resized or moved, 1,521 nets routed again; center setup +10.2 ps and hold
+4.7 ps; top setup +12.6 ps and hold +8.3 ps, power 135.8 mW at TT and
121.3 mW at SS, IR drop 1.72%; flat setup +10.2 ps, hold +27.9 ps at SS
and +4.7 ps at FF, insertion delay 547.8 and 346.0 ps, skew 46.6 and
34.9 ps, tap spread 6.7 and 7.2 ps, crossings +53.4 and +25.9 ps at FF;
and a largest arc difference in the read-back of 9.5 ps of 10 (the top's
falling minimum at SS). The hand-off manifest names R10 at every level and
the commit ``7d7b85b`` with a clean working tree. ``signoff/pending`` was
empty, and ``make signoff`` ended with ``make signoff: every step
passed``. Release 1.1 is declared on ``7d7b85b`` by this run.

7 Make targets of the ECO
=========================

``make signoff`` runs the ECO's targets in order (``eco/signoff.sh``), and
each can be run alone on a build that holds its inputs. Table 8 lists them.

Table 8. Make targets of the ECO

===================================  ==========================================================
Target                               What it does
===================================  ==========================================================
``make signoff-eco``                 the same as ``make signoff``
``make eco-copy``                    the RTL, model, bench and tests with the ``eco/`` patches
                                     applied, in ``build/eco/src`` (``make eco-bench`` runs the
                                     bench there)
``make eco-synth``                   the patched slice synthesized with the frozen settings
``make kit-check``                   the asap7 platform, the flow scripts, Yosys's data folder
                                     (without its plugins and headers) and the tools'
                                     executables against ``eco/kit.sha1``; ``make
                                     kit-check-bad`` shows it fail on a changed kit copy, ``make
                                     kit-check-unread`` pass on a copy that differs only in what
                                     no step loads (``eco/kit_check.sh --write`` writes the
                                     record)
``make eco-start``                   the final database, netlist and DEF of each level against
                                     R6's hashes; ``make eco-start-bad`` shows it stop on a
                                     changed database
``make eco-slice``                   the slice ECO: edit, placement and routing of the touched
                                     nets, final report and GDS (``eco-slice-edit``,
                                     ``eco-slice-route``, ``eco-slice-final``)
``make eco-slice-views``             the ECO slice's LEF and Liberty views, the LEF compared with
                                     release 1.0.1's
``make eco-top-gds eco-gds-check``   the released top's DEF streamed with the ECO slice's GDS,
                                     and the partition cells of that GDS compared with the
                                     partitions' own
``make eco-edge2``                   the address unit's edge 2 timing before and after the ECO
``make eco-slice-picture``           the routed ECO slice with the ECO's cells highlighted, into
                                     ``doc/images/vlsu_slice_eco_final.png`` (outside ``make
                                     signoff``)
===================================  ==========================================================
