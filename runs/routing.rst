.. ==========================================================================
.. routing.rst : partitions and top through routing to GDS
.. ==========================================================================

==============================
Routing and sign-off runs
==============================

These runs take the RTL of commit ``40ca8ae`` (the settings-register reset)
through clock trees, routing, fill and GDS. Every run is at the slow corner
(SS, 0.63 V, 100 C) for setup and at both the slow and the fast corner for
hold repair, with 943 ps, 5% derates and 30 ps and 8 ps of uncertainty.
The slice runs on 8 threads, the center on 6 and the top on 8.

1 Track phase of the mirrored slices
====================================

In T5 the 616 M4 pins of each south slice lay between the top's M4 tracks.
A pin at height y of a slice at origin o lies at o + H - y in a mirrored copy.
With the platform's track offsets (M4 12 nm, M6 16 nm) the M4 and M6 pins
of a mirrored copy cannot both be on track. ``flow/common/tracks.tcl`` moves
the M4 tracks to an offset of 24 nm at every level, and the difference of
8 nm survives the mirroring.

The first runs of this set (C6 and S6 to S10) set ``MAKE_TRACKS`` in
``flow/common/config.mk``. The platform sets that variable after the design
settings, so those runs still had the platform's tracks, and a trial top
floorplan from their views found no aligned origin for the mirrored slice
(``No aligned y origin for vlsu_slice MX``). ``flow/flow.mk`` now passes
``MAKE_TRACKS`` on the command line. The top floorplan then reports every
pin on track:

::

  u_center  R0    at ( 117.504,   69.120)  M4 0/710 off track  M5 0/117 off track  M6 0/534 off track
  u_slice0  R0    at (   0.000,  111.168)  M4 0/616 off track  M5 0/1 off track  M6 0/463 off track
  u_slice1  MY    at ( 211.080,  111.168)  M4 0/616 off track  M5 0/1 off track  M6 0/463 off track
  u_slice2  MX    at (   0.000,    3.120)  M4 0/616 off track  M5 0/1 off track  M6 0/463 off track
  u_slice3  R180  at ( 211.080,    3.120)  M4 0/616 off track  M5 0/1 off track  M6 0/463 off track

2 Slice hold repair
===================

The slice's first tree step (S6) stopped with ``[ERROR RSZ-0060] Max buffer
count reached`` after 3,586 hold buffers, with hold still at -15.3 ps. The
repair log's first endpoints were input registers (``u_address/request_base``)
and, in the last rounds, scan inputs of the lane queue
(``u_lane_queue/g_entry[0].data[6]$_DFF_P_/SI``).

S7 took the partners' 30 ps output hold as the slice's minimum input delay
and raised the buffer cap. The step finished, but with 5,032 hold buffers
(+6.1% of the area with the SRAMs). A hold path at the fast corner showed the
cause. The launching flop sits on the free clock (arrival 217.8 ps), and the
capturing lane queue flop sits behind its entry's clock gate (257.9 ps). The
tree builder balances the gated branches against the free ones only to about
40 ps, and a scan link from ``QN`` to ``SI`` across that skew took three
buffers:

::

  217.8 ^ u_address/entry_data[80]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  246.3 v u_address/entry_data[80]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  260.3 v hold6193/Y (BUFx2_ASAP7_75t_R)
  271.6 v hold2864/Y (BUFx2_ASAP7_75t_R)
  283.2 v hold6194/Y (BUFx2_ASAP7_75t_R)
  257.9 ^ u_lane_queue/g_entry[0].data[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

S8 lowered the hold margin from 10 to 5 ps and still took 3,889 buffers.
``flow/common/scan_stitch.tcl`` now orders the flops by clock group (the free
clock first, then each gate's flops), each group in the usual serpentine, so
that only a few links cross a gate's skew. S9 (5 ps margin) took 291 hold
buffers, and S10 with the margin back at 10 ps took 549 in the tree step and
190 more at global route. S12, the final slice, took 513 and 160.

Table 1. Slice hold repair

=====  ==============  ===========  ===========  ========================
Run    Scan order      Hold margin  Input hold   Hold buffers (tree step)
=====  ==============  ===========  ===========  ========================
S6     location        10 ps        0            3,586, stopped (RSZ-0060)
S7     location        10 ps        30 ps        5,032
S8     location        5 ps         30 ps        3,889
S9     clock group     5 ps         30 ps        291
S10    clock group     10 ps        30 ps        549
=====  ==============  ===========  ===========  ========================

S7 to S10 were stopped after the tree step or during routing, since a later
change replaced them.

3 First center pass
===================

C6 took the center through routing to GDS with the platform's tracks. The
tree step added 268 hold buffers and global routing 205, with no overflow.
Detailed routing ended with no violation. The final report, from the
extracted parasitics, missed setup by 5.1 ps on the three-cycle completion
path of the routing computer:

::

  185.15 ^ u_complete/half_idle_q[4]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
  342.13 v u_complete/half_idle_q[4]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
  ...
  1053.11 v u_complete/step[118]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  -5.06   slack (VIOLATED)

The launching flop is an RVT cell that drives 17 loads (157 ps). The ECO stage
``flow/common/eco.tcl`` moves each cell of a path under 5 ps from RVT to the
LVT cell of the same footprint, which changes no wire. It moved 17 cells in
two passes, and setup went to +6.3 ps (hold +5.4 ps). ``signoff run`` on C6
then passed every check but ``record`` (no row in ``runs/signoff.csv`` yet).
C6 was replaced by C7 for the track phase.

4 Final partitions
==================

C7 and S11 are the first runs with the shared track phase. C7 routed with no
marker, missed setup by 3.4 ps in the final report and met it at +9.9 ps after
the ECO stage (11 cells to LVT).

S11 kept four router markers after 57 iterations of detailed routing, all of
the same kind at the lower edge of each column's upper SRAM:

::

  violation type: Metal Spacing
    srcs: inst:g_bank\[1\].u_bank.g_sram\[0\].u_sram/u_ram net:g_bank\[1\].u_bank.sram_data\[0\]
    bbox = (20.7760, 43.1160) - (20.8000, 43.1640) on Layer M4

The macro's ``rd_out[0]`` pin lies 48 nm above its lower edge, and the macro
below abutted it with its M4 obstruction. ``flow/vlsu_slice/macros.tcl`` now
leaves 0.48 um (ten M4 pitches) between the two SRAMs of a column. S12 routed
with no marker in 33 minutes and met setup at +14.7 ps with no ECO swap.

Table 2. Final partitions (slow corner setup, worst hold of the slow and fast
corners, from the final report on extracted parasitics)

==========================  ==============  ==============
Figure                      S12 slice       C7 center
==========================  ==============  ==============
placed cells (placement)    15,853          27,179
setup WNS at placement      +202.7 ps       +69.1 ps
hold buffers, tree step     513             273
hold buffers, global route  160             266
global route overflow       0               0
router markers              0               0
detailed route time         33 min          23 min
setup WNS, final            +14.7 ps        +3.4 ps
setup WNS after ECO         +14.7 ps        +9.9 ps
hold WNS after ECO          +2.1 ps         +4.8 ps
mean register insertion     359.5 ps (SS)   155.1 ps (SS)
==========================  ==============  ==============

``signoff run`` on C7 (with ``--record``) ends in ``SIGNOFF PASS vlsu_center``.
Its figures include an IR drop of 0.70% (limit 1%), a clock skew of 14.8 ps
and 20.2 mW on the workload.

``signoff run`` on S12 fails ``electrical``, with slew over the 0.32 ns limit
on 61 pins at SS, 53 at TT and 56 at FF:

::

  fail slew/func/SS: 61 pins over; worst g_bank[0].u_bank.g_sram[1].u_sram/u_clock_gate.u_icg/GCLK 0.4597 ns (at most 0.32)
  fail slew/func/FF: 56 pins over; worst u_bank_net/_1755_/A1 0.3658 ns (at most 0.32)

Each SRAM's clock gate (ICGx1) drives the macro's clock pin with no buffer,
and the tree builder does not size the gate. The misses at TT and FF lie
under the limit at SS, since repair met the slew at the slow corner only.
Both stand in ``signoff/pending``. Every other check of the slice passes.

5 Top
=====

The top is placed and routed with the partitions as blocks, from their routed
views of S12 and C7 (T8 on), each view written in a session with its corner
alone. The H-tree script runs ahead of the tree builder (``PRE_CTS_TCL``).

T6 ran with the views of S11. Its tree step missed setup by 234.6 ps from
``rst_n`` to the first synchronizer stage, since the pin's input delay counted
from the mean register arrival and so took in the 658 ps of insertion under
a 470 ps bound. ``rst_n`` now counts from the clock source. Hold repair at
the tree step added 6,169 buffers. Global routing then stopped:

::

  [WARNING GRT-0281] Net scan_en has a large fanout of 3638 terminals.
  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (269, 266) usage=65447 limit=3300

The top holds ``scan_en`` at 0 by case analysis, which kept repair off the
net. ``flow/vlsu/place_repair.tcl`` now lifts the case while
``repair_design`` buffers it. T7, a probe of placement and global routing
with the S11 views, then had no overflow and +42.8 ps of setup with ideal
clocks.

T8 (views of S12 and C7) balanced the five partition arrivals to within
1.5 ps in the H-tree script (estimated parasitics, SS):

::

  Tap htree_tap_u_slice0     u_slice0   0 delay buffers, arrival   639.3 ps, target   639.4 ps
  Tap htree_tap_u_slice1     u_slice1   0 delay buffers, arrival   638.8 ps, target   639.4 ps
  Tap htree_tap_u_slice2     u_slice2   0 delay buffers, arrival   639.4 ps, target   639.4 ps
  Tap htree_tap_u_slice3     u_slice3   0 delay buffers, arrival   638.8 ps, target   639.4 ps
  Tap htree_tap_u_center     u_center  10 delay buffers, arrival   640.3 ps, target   639.4 ps

After the top's own tree, ``cts_post.tcl`` put seven delay buffers in front
of the top's tap to bring its registers to the same arrival. Setup was met
after the tree, and hold repair added 6,254 buffers. Global routing stopped
again with ``GRT-0228`` at the north strip. On T8's tree, global routing
passed with the non-default rules removed (from the trunk and the tree's
roots), and also with the clock layers widened to M2 to M7, and failed with
neither. The H-tree now takes no non-default rule.

T9 routed T8's tree globally with no non-default rule, first with clock nets
on M6 and M7 and then on the platform's layers (M4 up). Both times the
repair at global route stalled on scan links of the top's own flops, at
-120 and -142.8 ps of hold:

::

  Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
          0 |       0 |       0 |            0 |    +0.0% | -142.793 | -8550.125 | u_channel/spine_mask[11]$_DFF_P_/SI

The capture flop's leaf buffer had 90 ps of delay at FF with the placement
estimate, behind a long level-4 branch. The top's own registers lie in the
north strip, in the middle column above and below the center and in the
channels, and one tree from a tap at the root spans all of them. That tree
must be rebuilt, with one tap for each register group. T10 routes T8's tree
without the repair at global route to complete the first pass.

T10 routed T8's tree globally with no overflow and no repair. Detailed
routing did not converge and was stopped after 23 iterations with 129
markers, between 129 and 176 for the last eight iterations:

::

  [INFO DRT-0195] Start 22nd optimization iteration.
  [INFO DRT-0199]   Number of violations = 129.

All of them lie in the east vertical channel (x from 200 to 211 um), most on
M6 and most against VSS (70 metal spacing, 46 shorts, 21 end-of-line). The
top's M6 VSS straps there end at x = 210.936 um, 0.144 um from the east
slices' inner edge (211.08 um), while in the west channel they stop 2.4 um
from the west slices' edge. The wires into the east slices' M6 pins meet
those strap ends. ``flow/vlsu/trim_straps.tcl`` (``PRE_GLOBAL_ROUTE_TCL``)
now cuts each M6 strap end, with its M5 vias, back to 1 um from every
partition, and ``check_power_grid`` still finds both nets connected.

T11 routed T8's tree again with the trimmed straps. Global routing had no
overflow, and detailed routing ended with no marker after four iterations in
8 minutes. The final report missed setup by 104.4 ps on the reset
distribution, which had no repair at global route, and the ECO stage moved
90 cells to LVT for -75.8 ps (TNS -474.1 ps) and -43.3 ps of hold. The tap
report on the routed top gives these register arrivals at SS:

::

  tap            pin_ps insertion_ps register_ps
  u_slice0        355.4      359.5      715.0
  u_slice1        364.3      359.5      723.8
  u_slice2        344.8      359.5      704.4
  u_slice3        359.1      359.5      718.6
  u_center        556.6      155.1      711.7
  top                 -          -      675.6
  spread of the five partition taps 19.5 ps

The spread is 31.5 ps at TT and 43.5 ps at FF. The balance ran on placement
estimates at SS, where it came to 1.5 ps. The routed trunk put the south
slices up to 19.5 ps ahead of the north ones, and the center's ten-buffer
chain scales less than the slices' trees from SS to FF.

Table 3. Top runs

==========================  ============  ============  ============  ============  ============
Figure                      T6            T8            T9            T10           T11
==========================  ============  ============  ============  ============  ============
views                       S11, C7       S12, C7       S12, C7       S12, C7       S12, C7
top cells after the tree    .             18,719        .             .             .
hold buffers, tree step     6,169         6,251         .             .             .
setup after the tree        -234.6 ps     met           .             .             .
global route                GRT-0228      GRT-0228      no overflow   no overflow   no overflow
hold at global route        .             .             -142.8 ps     no repair     no repair
router markers              .             .             .             129           0
setup, final after ECO      .             .             .             .             -75.8 ps
hold, final after ECO       .             .             .             .             -43.3 ps
==========================  ============  ============  ============  ============  ============

T9, T10 and T11 restart from T8's tree.

6 Own checks
============

``scripts/own_checks.sh all`` on S12, C7 and T11 passes every partition
target and fails the top's hold-buffer share and, in flat timing, the top's
timing and clock targets:

::

  PASS vlsu_slice.outline_utilization_pct                 53.2      53.0+-2.0
  PASS vlsu_slice.hold_buffer_area_pct                    1.48          <10.0
  PASS vlsu_center.outline_utilization_pct                50.4      50.0+-2.0
  PASS vlsu_center.hold_buffer_area_pct                   1.13          <10.0
  PASS vlsu.west_channel_um                              11.66           12.0
  PASS vlsu.east_channel_um                              11.77           12.0
  FAIL vlsu.hold_buffer_area_pct                         16.64          <10.0
  PASS vlsu.scan_chain_flops                               226            300
  FAIL flat.slow_func.setup_slack_ps                    -192.8              0
  FAIL flat.slow_func.insertion_delay_ps                 799.9          600.0
  FAIL flat.slow_func.clock_skew_ps                      161.6          100.0
  FAIL flat.slow_func.tap_spread_ps                       18.7           12.0
  FAIL flat.fast_func.hold_slack_ps                      -43.3              0
  FAIL flat.fast_func.center_to_slice_hold_ps             -1.3              0
  N/A clock slew: no clock-path slew limit in the SDC

The flat setup miss of -192.8 ps runs from the top's ``scan_in`` ports to the
slices' first scan flops, which the func mode times although the enable is
held at 0. The worst functional path is the reset distribution (-75.8 ps),
as in the top's own sign-off timing. Table 4 lists the four flat runs.

Table 4. Flat timing on T11

===========  ==========  ===========  ==========  ==================  ==================
Run          Setup       TNS          Hold        Slice to center     Center to slice
===========  ==========  ===========  ==========  ==================  ==================
SS, func     -192.8 ps   -2,860.4 ps  -9.8 ps     +108.2 ps           +90.8 ps
SS, shift    +421.1 ps   0            -45.3 ps    +108.2 ps           +90.8 ps
FF, func     +47.3 ps    0            -43.3 ps    +77.9 ps            -1.3 ps
FF, shift    +443.8 ps   0            -43.3 ps    +77.9 ps            -1.3 ps
===========  ==========  ===========  ==========  ==================  ==================

One set of extraction rules serves both corners, so the same SPEF is read at
SS and FF. ``make scan-flush`` passes on the placed netlists of S12, C7 and
T8 (104 chains, each shifted at its traced length before and after a capture
cycle). ``make xcheck`` passes the slice and the center alone and fails at
the top, as listed in ``signoff/pending``.

7 Not run
=========

``make signoff`` ran end to end once, from a clean clone of commit
``01c37a0`` (run E1, Section 10). The runs after it (S13 and the top runs
from T12 on) ran stage by stage, as recorded here. The top's record row was
not written. The
layout pictures in ``doc/images`` were written by
``make -f flow/flow.mk slice-picture center-picture`` and
``make -f flow/vlsu/top.mk top-picture`` and scaled with ``convert -resize``.

8 Top sign-off
==============

``signoff run signoff/vlsu.toml`` on T11 ends in ``SIGNOFF FAIL``. DRC, LVS,
routing, the grid, equivalence, the function checks and power pass, and
``levels`` is open because the slice is. The failures:

::

  fail setup/func/SS: -0.075836 ns (at least 0), u_reset.stage_rst_n$_DFF_P_/QN to u_response/rsp_data[292]$_SDFF_PN0_/D; 18 of 10964 endpoints miss
  fail hold/func/FF: -0.043259 ns (at least 0), u_channel/spine_index[166]$_DFF_P_/QN to u_channel/spine_mask[11]$_DFF_P_/SI; 118 of 10963 endpoints miss
  fail hold/shift/SS: -0.083992 ns (at least 0), scan_en to u_response/rsp_data[193]$_SDFF_PN0_/SE; 77 of 14600 endpoints miss
  fail slew/func/SS: 354 pins over; worst place4090/A 0.8514 ns (at most 0.32)
  fail port_skew/func/SS/clk: 0.11615 ns (at most 0.04715), u_channel/spine_base[100]$_DFF_P_/CLK at 0.7478, mean 0.6317
  fail drop/VDD: 2.4689 % (at most 2), 17.3 mV at u_center (158.409, 108.897)
  fail unlisted/shift: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset.u_sync.stage1 (clk)

The reset crossing now has an entry for the shift mode, and
``signoff run --only crossings`` passes with it (6 of 6 items). The other
failures stand in ``signoff/pending``. Their causes are the top's single
clock tree over register groups far apart, the missing repair at global
route, and a grid that is fed as the specification assumes but drops 2.5%
where the limit is 2%.

9 Slice clock buffers (S13)
===========================

S12's slew misses came from the SRAM clock gates. An ICGx1 drove each
macro's 25 fF clock pin with no buffer, and reached 0.46 ns at SS. The same
slow gate also set the slice's insertion. The tree builder counts the gate's
delay as the macro's own insertion and put four delay buffers in front of the
lane queue's clock gates and seven in front of the free registers, all to
match it. A placement-stage trial with the tree builder alone showed it:

::

  S12 settings:          entry registers 401 to 425 ps, free 409 to 424 ps, SRAM clocks 400 to 420 ps
  buffer behind gates:   entry registers 320 to 331 ps, free 310 to 326 ps, SRAM clocks 311 to 331 ps

``flow/vlsu_slice/sram_clock.tcl`` now puts a BUFx4f behind each SRAM gate
before the tree is built, since the tree builder skips single-sink nets.
Repair also aims 20% below the slew limit (``SLEW_MARGIN``), because
S12's bank network nets that repair left just under 0.32 ns at global
route came out at up to 0.35 ns once routed. S13 is S12 with these two
changes, from placement on.

Table 5. Slice before and after the SRAM clock buffers

==============================  ==============  ==============
Figure                          S12             S13
==============================  ==============  ==============
hold buffers, tree step         513             354
hold buffers, global route      160             119
router markers                  0               0
setup WNS after ECO (flow)      +14.7 ps        +57.7 ps
mean register insertion, SS     359.5 ps        268.4 ps
mean register insertion, FF     228.9 ps        175.0 ps
sign-off setup, SS              +23.0 ps        +134.1 ps
sign-off hold, FF               +2.1 ps         +6.5 ps
worst slew, SS                  0.460 ns        0.282 ns
IR drop, VDD                    0.54%           0.47%
==============================  ==============  ==============

``signoff run --record`` on S13 ends in ``SIGNOFF PASS vlsu_slice``, with a
clock skew of 24.7 ps, a port skew of 13.7 ps and 24.2 mW on the workload.
The slice's row in ``signoff/pending`` is gone.

10 End-to-end run (E1)
======================

E1 is ``make signoff`` on a clean clone of commit ``01c37a0`` (the RTL
freeze, before S13 and the new top tree), with ``build/`` empty. It took
8,700 s: 3,174 s for both partitions side by side, 143 s for the views,
2,557 s for the top to GDS, 57 s for the pictures, 380, 509 and 1,296 s
for the three ``signoff run`` calls, and 211, 51 and 322 s for the scan
flush, the four-state check and the own checks. Its summary:

::

  == signoff-vlsu_slice
     SIGNOFF OPEN vlsu_slice (not signed off): 26 passed; open: electrical
  == signoff-vlsu_center
     SIGNOFF PASS vlsu_center: 26 passed
  == signoff-vlsu
     SIGNOFF OPEN vlsu (not signed off): 23 passed; open: ir, slack, clocks, electrical, levels, record
  == scan-flush
     passed in 211 s
  == xcheck
     passed in 51 s
  == own-checks
     FAILED in 322 s
  make signoff: 1 failed: own-checks

The partitions came out as S12 and C7. The top is a new layout of the T11
flow, not a copy of T11, whose stages had run one by one. Its misses are
those of T11 with other figures: a drop of 2.47% on VDD, port skew of
164.8 ps, 376 pins over the slew limit at SS, hold -83.3 ps in shift and
-77.0 ps at FF, and in flat timing an insertion delay of 869.8 ps, skew of
218.7 ps, a tap spread of 23.3 ps at SS and 50.2 ps at FF, and
center-to-slice hold of -8.2 ps at FF. In the clone, ``signoff run``
reported the ``lock`` check as not applicable.

11 Top clock rebuilt (T12 to T14)
=================================

T11's top had one tree for all of its own registers, from a tap at the
root, and its trunk crossed the center through the west channel on M3 and
M4. The routed trunk reached the slice taps at 345 to 364 ps at SS, of which
95 ps was the run from below the center to the root:

::

  htree_lower   in   90.3 out  113.7    (T11, SS, extracted)
  htree_root    in  209.0 out  261.3

The top now has these changes, each in the flow of commit ``ca10e86``:

* Two top taps. The upper one, beside the root, serves the registers north
  of the center's middle, and the lower one, on the trunk south of the
  center, the rest (1,784 and 309 sinks).
* Clock nets that drive no register route on M6 and M7, ahead of the
  signals (``MIN_CLK_ROUTING_LAYER``).
* A leaf balance behind the top taps. The tree builder left the upper
  side's registers spread from 538 to 592 ps at placement. A BUFx2 goes in
  front of each leaf driver that is more than 10 ps early (497 buffers in
  T14), which left 465 to 484 ps behind the tap.
* Tap chains that pick each cell's type for the smaller of the SS and FF
  errors (specification, Section 7). The center's chain
  came to +9.1 ps at SS and -9.1 ps at FF at placement.
* The top's scan chains ordered by tap side, then by clock gate, then by
  location. The old chains ran in bands across the whole die and joined
  registers of every branch.
* A hold pass in shift mode after the tree, a port buffer on ``scan_en``,
  repair at global route, M8 and M9 straps of 2.0 um at a 10.8 um pitch, and
  the tap ECO on the routed top (``flow/vlsu/tap_eco.tcl``).

T12 (two taps, new chain cells) and T13 (with the leaf balance) kept the old
scan order, and their tree steps each inserted about 5,000 hold buffers. A
path report showed why: a scan link from a register behind a scoreboard
slot's clock gate to a free register, with 116 ps and 145 ps of divergent
clock path at FF, took two hold buffers. The derates on those paths alone
cost 14 ps. T12 was stopped in the repair at global route and T13 after the
tree step. T14 adds the new scan order.

Table 6. Top tree step and global route

==============================  ============  ============  ============
Figure                          T11           T13           T14
==============================  ============  ============  ============
hold buffers, tree step         6,251         5,038         2,397
hold buffers, shift pass        .             19            3
hold buffers, global route      .             .             11
setup WNS, global route         .             .             +1.5 ps
global route overflow           0             .             0
router markers                  0             .             0
setup WNS, final (before ECO)   -104.4 ps     .             -31.4 ps
==============================  ============  ============  ============

The trunk's crossing is still not straight. In T14 the net from the buffer
below the center to the root went west along the center's lower edge, up
M7 at x = 117 um beside the center and back east on M6, and took 60 ps,
against 95 ps in T11. M7 over the center was not taken, and the cause is
not known.

T14 routed with no overflow and no router marker. The final report missed
setup by 31.4 ps (TNS -654.8 ps); the ECO stage moved 109 cells to LVT and
left -4.3 ps and -16.8 ps of hold in the flow's own view. The tap ECO then
swapped two cells of the partition taps and nine of the lower tap's chain:

::

  Tap ECO partitions  2 swaps in 13 cells: spread SS 13.1 to 9.4 ps, FF 18.2 to 15.6 ps
  Tap ECO upper       0 swaps in  4 cells: slow  +10.6 to  +10.6 ps, fast  -17.5 to  -17.5 ps
  Tap ECO lower       9 swaps in 10 cells: slow  -57.0 to  +12.1 ps, fast  -74.8 to  -54.2 ps

The tap arrival report of the routed T14, one corner a session:

::

  corner slow
  tap            pin_ps insertion_ps register_ps
  u_slice0        316.8      268.4      585.2
  u_slice1        319.7      268.4      588.1
  u_slice2        317.3      268.4      585.7
  u_slice3        319.6      268.4      588.0
  u_center        439.6      155.1      594.7
  top_upper           -          -      598.9
  top_lower           -          -      600.5
  spread of the five partition taps 9.4 ps
  corner fast
  spread of the five partition taps 14.2 ps
  top lower registers against the partition mean -48.8 ps
  corner typical
  spread of the five partition taps 7.0 ps

The lower tap hangs on the trunk below the center's crossing. That run is
mostly wire, which takes the same time at every corner, so a chain that
balances the lower side at SS leaves it early at FF.

``signoff run`` on T14 gives ``SIGNOFF FAIL`` only because the pending rows
for clocks and IR drop no longer have a miss behind them. Those rows are
gone now, and ``signoff run --only clocks,ir`` on T14 passes both. DRC, LVS, routing, the grid, IR drop (1.71% on VDD, 1.51% on
VSS), clocks (port skew 17.1, 29.9 and 40.1 ps at SS, TT and FF, clock
slew 49.7 ps at TT), ``levels`` and the function checks pass. Open:

::

  fail output_setup/func/SS: -0.002909 ns (at least 0), u_slice3/scan_out[10] to scan_out[64]; 1 of 634 endpoints miss
  fail hold/func/FF: -0.016823 ns (at least 0), u_channel/spine_stride[94]$_DFF_P_/QN to u_slice2/spine_stride[30]; 230 of 10963 endpoints miss
  fail hold/shift/SS: -0.030312 ns (at least 0), scan_en to u_channel/spine_wdata[215]$_DFF_P_/SE; 30 of 14600 endpoints miss
  fail slew/func/SS: 255 pins over; worst u_channel/spine_base[75]$_DFF_P_/D 0.6379 ns (at most 0.32)

The worst slew is on a request input that reaches a channel register in the
south region: one BUFx16f near the north strip drives 51 fF of wire round
the center to two registers 150 um away.

Table 7. Top before and after the rebuilt tree (flat timing and the own
checks on T11 and T14)

==============================  ================  ================
Figure                          T11               T14
==============================  ================  ================
insertion delay, SS             799.9 ps          617.9 ps
insertion delay, FF             555.7 ps          403.7 ps
skew, SS and FF                 161.6, 147.3 ps   48.3, 74.5 ps
tap spread, SS and FF (flat)    18.7, 43.0 ps     12.2, 13.0 ps
hold, FF (func)                 -43.3 ps          -23.9 ps
hold, SS (shift)                -45.3 ps          -42.4 ps
center-to-slice hold, FF        -1.3 ps           +23.0 ps
hold-buffer share, top          16.64%            10.00%
IR drop, VDD (sign-off)         2.47%             1.71%
port skew, SS (sign-off)        116.2 ps          17.1 ps
==============================  ================  ================

T15 tried to mend the lower side's FF error by feeding the lower tap back
across the center from a buffer beside the root, with a BUFx16f root, from
T14's placement. The tree step balanced the lower side to +7.9 ps at SS and
-9.6 ps at FF (against +13.0 and -16.1 ps in T14), but repair at global
route met 512 hold misses, led by the request inputs into the south spine
registers:

::

  Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
          0 |       0 |       0 |            0 |    +0.0% | -109.231 | -6002.304 | u_channel/spine_index[178]$_DFF_P_/D
         20 |       2 |      50 |            0 |    +0.0% | -64.827 | -5233.529 | u_channel/spine_index[178]$_DFF_P_/D

It was stopped there and the change withdrawn. The cause was not traced.
The likely one is that the return run, routed round the center like the
trunk, came out later than its placement estimate, so that the south
registers were clocked well after the mean arrival that the request
inputs' hold counts from.

``make scan-flush`` passes on the placed netlists of S13, C7 and T14, and
``make xcheck`` passes at every level.

12 Port registers, trunk on M7 and center C9 (T16 to T18, C8, C9)
=================================================================

12.1 Center without its unread registers
----------------------------------------

C8 is the first center built from the RTL without the 116 flip-flops that
nothing read (commit ``e842cea``, proven equal at every port by
``make equivalence``). It met timing after the ECO (setup +9.7 ps, hold
+6.1 ps) but sign-off failed it on slew, all in the scan enable tree:

::

  fail slew/func/FF: 22 pins over; worst ret_lane_data[382]$_DFF_P_/SE 0.3449 ns (at most 0.32)

Moving the tree's driver one threshold down changed nothing, since the slew
is the wire's. C9 repeats C8 with repair aiming 20% below the slew limit, as
the slice does, and the ECO stage now also moves the drivers of any pin
over its limit one threshold down. C9 passes every sign-off check
(``SIGNOFF PASS``, setup +10.2 ps, hold +4.7 ps, cell area 3,473.5 um2).

12.2 Trunk over the center
--------------------------

The trunk's run from below the center to the root went round the center's
edge in every top run. Global routing of that one net alone, on T14's tree
database with every other net removed, showed the cause. With M7 as the top
routing layer the router blocks M7 over every hard block whose obstructions
reach M6, so the net still took 178 um round the center's east edge with
the top's M7 straps removed and with no layer reserve. With M8 in the range
the same net went straight up M7 (91 um). Table 8 gives M7's resources in
the global router.

Table 8. M7 in the global router (top, T14's tree database)

==================================================  ==============  ==============
Layer range                                         M7 resources    trunk route
==================================================  ==============  ==============
M2 to M7                                            551,780         178 um, round
M2 to M8, M8 at no capacity                         1,088,693       91 um, straight
M2 to M8, M7 closed over partitions but one column  374,514         91 um, straight
==================================================  ==============  ==============

``flow/vlsu/global_route_pre.tcl`` therefore gives the global router M8 at
no capacity, and ``global_route_post.tcl`` sets the range back to M7 for
detailed routing. M7 over all partitions could not stay open. In T16, nets
that came down on M7 over a slice turned to M6 inside its edge, where M6 is
blocked, and global routing ended with 1,771 overflows. With M7 closed
over the slices and open over the whole center (T16b), ten overflows were
left at the center's side edges for the same reason, and a 10 um band over
the center's middle (T16c) drew about 350 spine nets at the first pass. The
router now keeps one M7 gcell column over the center's middle at one track,
which the trunk takes, since clock nets are routed first.

12.3 Port registers in the north strip
--------------------------------------

In T14 the channel registers of the south slices sat in the south region,
so 255 request inputs crossed the die on one buffer each (slew up to
0.638 ns). ``flow/vlsu/port_registers.tcl`` finds every register that a
``req_`` input feeds or that drives ``rsp_`` or ``req_ready`` (1,593) by
tracing the port nets through logic, groups them by the lane of their pins,
and holds them fixed in columns under their pins while global placement
runs. They are released before legalization, and
``scripts/check_floorplan.tcl`` now requires each within 30 um of its
nearest pin (every one was within 21.0 um in T16 to T18; it fails T14's
placement and a copy of T18's with one register moved 100 um south). The
port registers hang on a port tap of their own in the strip's middle, and
the lower tap disappears, since no top register is left south of the
center.

The south slices' spine and lane nets now leave the strip and run down the
vertical channels with repeaters there (325 cells in the channels in T17,
against 117 in T14), and global routing needed 21 extra iterations to clear
the channels' M6 in T16c (the stock limit is 30, and T16b stopped there).
Repair at global route, whose incremental routes iterate as often, then
stalled, and T16c was stopped. With a 15% reserve on the vertical layers
instead of 25%, T17 converged in 13 iterations (145 s) and repaired
normally.

The tree step of T17 inserted 5,210 hold buffers, 4,354 of them on the
request inputs (5.7 BUFx2 each on ``req_wdata`` and ``req_index``). A
register beside its pin gets its data about 15 ps after the pin, and the
input's hold check runs against the register nearest the top's mean
arrival, along a clock path that shares only the trunk with the capture
register's. With 5% derates each way on about 300 ps of clock, the check
asks for about 50 ps:

::

  293.8 ^ u_scoreboard/g_slot[15].bank[16]$_DFF_P_/CLK   (reference, early)
  343.8 ^ u_channel/spine_wdata[100]$_DFF_P_/CLK          (capture, late)
    8.0   clock uncertainty
    6.2   library hold time

T18 lets hold repair at the top use the kit's hold cells (HB1xp67 to
HB4xp67, 38 ps at FF in 0.102 um2 for the largest, against 17 ps in
0.073 um2 for BUFx2), which the platform's list bars with every ``xp``
cell.

12.4 Center tap chain
---------------------

The center tap's chain of small buffers could not meet both corners: T16's
tree step ended at +15.2 ps at SS and -15.6 ps at FF against the partitions'
mean. A chain cell's FF delay is 0.52 of its SS delay for BUFx2 RVT and
0.62 for BUFx24 LVT, while the partitions' trees, all BUFx24 LVT stages with
wire between them, give 0.65. The chain now repeats that stage, BUFx24
cells (BUFx12f and BUFx4 for the last steps) each with 0 to 30 um of wire to
the next, chosen for the larger of the two corners' errors. T16b ended at
+3.0 ps and -4.4 ps, and T18 at +4.5 ps and -4.8 ps.

12.5 Result of T18
------------------

T18 is the top with all of the above, on the views of S13 and C9. Its tree
step inserted 2,120 hold buffers (5,210 in T17, 2,397 in T14), global
routing converged after 12 extra iterations with no overflow, and detailed
routing ended after its 64 iterations (2,736 s) with 14 markers, all at
the center's east edge and the north-west slice's inner edge, where spine
nets run beside the partitions' pin shapes:

::

  fail rules/Short/M6: 9 ... inst:u_center and u_channel/net8491 at 199.203 122.448 um
  fail rules/Metal_Spacing/M2: 2 ... inst:u_center and u_channel/net8502 at 199.320 81.765 um

Two of the section's aims were not met in T18. The trunk from below the
center to the root was routed round the west channel again (207 um, 98.8 um
of it on M6), although the same net alone goes straight up the reserved
column. In the full run the column's one track is also wanted by signal
nets, and the router's overflow passes moved the trunk. And the tap chains'
wire, balanced with placement estimates, came out different once routed:
before the tap ECO the partitions' spread was 29.9 ps at SS and 30.2 ps at
FF, and after it 17.1 and 14.7 ps (tap report 17.1, 5.7 and 13.7 ps at SS,
TT and FF). Table 9 compares T18 with T14.

Table 9. Top before and after (own checks and flat timing on T14 and T18)

==============================  ================  ================
Figure                          T14               T18
==============================  ================  ================
flat setup, SS (func)           -127.3 ps         -3.1 ps
flat hold, SS (shift)           -30.3 ps          +12.5 ps
flat hold, FF (func)            -23.9 ps          -2.4 ps
insertion delay, SS             617.9 ps          627.1 ps
insertion delay, FF             403.7 ps          404.3 ps
skew, SS and FF                 48.3, 74.5 ps     55.5, 46.1 ps
tap spread, SS and FF (flat)    12.2, 13.0 ps     19.0, 13.1 ps
hold-buffer share, top          10.00%            8.10%
port registers from their pin   up to 250 um      up to 22.0 um
router markers                  0                 14
==============================  ================  ================

The T14 flat figures in the first three rows are those of the current flat
timing script on T14's layouts (Section 11 gives the older script's). The
next steps are a trunk routed before the signals, the tap chains balanced
on routed parasitics by the tap ECO with delay cells as well as threshold
swaps, and the 14 markers mended by a routed ECO.

13 Routed ECO on T18 (T19)
==========================

T19 is T18's routed database repaired in place by three scripted stages,
``flow/vlsu/route_eco.tcl``, ``flow/vlsu/slew_eco.tcl`` and
``flow/vlsu/tap_flat_eco.tcl`` (``make -f flow/vlsu/top.mk top-route-eco
top-slew-eco top-tap-flat-eco``, all part of ``top-final``). The first two
read the extracted parasitics of the final report, write the filled
database again, and are followed by the final report, the threshold swaps
of ``eco.tcl`` and ``tap_eco.tcl``, and the GDS. The third changes
thresholds only. The trials T19a to T19c ran the route ECO's earlier
versions on copies of T18's database in a scratch work folder, and T19d
the tap stage's first version.

13.1 Long nets round the center
-------------------------------

The 36 pins over the slew limit in T18 sat on nets between the south margin
and the north strip. With M7 closed over the partitions, the global router
took them round the center through the vertical channels on M2 to M5, where
the detailed router zigzagged them. ``net7689`` joins two buffers 128 um
apart with 248 um of wire (59 um of it on M2) and gave 0.516 ns at
``place7689/A``. Repair at placement saw a third of that wire: with a 50%
margin it found 26 of the 36 nets, and the worst not at all. The route ECO
therefore routes those nets again with M7 open over the center and M8 in the
global router's range at no capacity (the same means as the trunk's column),
and buffers them too. In T19b this left no pin over the limit in the flow's
own extraction, and setup at SS went from -10.8 ps to +12.1 ps.

13.2 Trunk
----------

The trunk from ``htree_lower`` to ``htree_root`` went round the center's west
side in T18 (207 um). The route ECO replaces its guides with a straight M7
column over both buffers' gcells, with the via stacks at its ends, and the
detailed router follows it (89.4 um, 88.6 um of it on M7). Every register
arrival fell by about 60 ps at SS: the flat insertion delay went from 627.1
to 558.8 ps (T19 before the slew ECO).

13.3 Router markers
-------------------

T18's 14 markers were channel wires touching a partition's obstruction or
its side pins. Routing the marked nets again from their old guides gave 42
markers (T19a). With M2, M4 and M6 closed to the global router in the gcell
columns on each partition side, 15 were left (T19b), now on nets that the
ECO itself made. Their cause was vias on the vertical layers' first tracks
beside a side: an M3 wire 18 nm from the center with a via whose M2 reaches
its obstruction, M7 wires across or just inside a side dropping to M6. T19c
blocked M3, M5 and M7 within 0.1 um of each side and routed the 345 nets with
wire there again through the global router: 7 markers, M7 wires up to
0.22 um inside the center. T19 blocks M7 from 0.1 um outside each side to
1 um inside, leaves the wires in the strips to the detailed router, and
removes the blockages after routing: no marker after 15 iterations.

13.4 Partition taps
-------------------

Before routing, the route ECO lets the two branch buffers, the slice taps
and the center's tap and chain take any buffer size and threshold, one cell
at a time, while that lowers the larger of the SS and FF spreads of the
five partitions' register arrivals. The center's own tree is 114 ps shorter
than the slices' at SS, and its chain's RVT cells slow down more between FF
and SS than the slices' LVT trees, so the center came 16 ps late at SS and
10 ps early at FF. Six cells changed, and the estimate went from 17.1 and
14.7 ps to 11.2 and 11.4 ps. Kit hold cells added as candidates changed
nothing. Routed, the tap report gives 10.6, 4.1 and 11.8 ps at SS, TT and
FF, and flat timing 12.5 ps at SS and 10.8 ps at FF (before the slew ECO),
so the SS figure still missed by 0.5 ps (Section 13.6).

13.5 Slew ECO
-------------

The detailed router moved some wires round the side blockages, and two new
pins came over the limit at SS (``rsp_data[455]`` 0.339 ns,
``u_channel/place8533/A`` 0.330 ns), both at the far end of single buffers
driving 190 to 196 um. ``slew_eco.tcl`` first stepped each driver up in
drive (BUFx3 to BUFx8) and routed its nets again. With the stock layers they
went through the channel on the lower layers and rose to 0.438 and
0.404 ns. With the route ECO's layers and blockages one passed and
``rsp_data[455]`` was still at 0.372 ns over 222 um of wire. The stage now
puts a repeater of the driver's own cell halfway along each net whose load
lies more than 60 um from its driver, legalizes it (the one over the center
moved 42.6 um to the nearest row), and routes both halves with the route
ECO's layers and blockages. A shorter net would have its driver upsized.

13.6 West slice taps
--------------------

Flat timing after the two stages above left the tap spread at 12.5 ps at SS
and 10.8 ps at FF, with the west slices earliest and the center latest at
SS. The partitions' flat register arrivals show why the tap ECOs missed it:
the route ECO gave the east slices' taps BUFx4f, whose slower edge
lengthens those slices' own trees by 4.1 ps at SS (269.7 against
265.6 ps), while the tap ECOs take every slice's insertion as the block's
mean whatever the slew at its pin. Two threshold swaps were tried in flat
timing on that netlist and its parasitics, as Table 10 shows.

Table 10. Threshold swaps tried in flat timing before the tap stage (ps)

=====================================  ===========  ===========  ==========  =========
Swap                                   Spread, SS   Spread, FF   Setup, SS   Hold, FF
=====================================  ===========  ===========  ==========  =========
none                                   12.5         10.8         +10.2       +4.7
west slice taps BUFx8, LVT to RVT      8.1          10.8         +5.2        +3.7
center chain BUFx24, RVT to LVT        5.0          13.5         +10.2       +4.7
=====================================  ===========  ===========  ==========  =========

The west taps' swap moves the west slices 11.9 ps later at SS and 3.6 ps
at FF and meets the spread at both corners. Made alone on the routed
database (T19d), it failed ``signoff run``: the output path from
``u_slice2/scan_out[10]`` to ``scan_out[46]``, on three LVT buffers that the
setup ECO leaves, came 4.6 ps late at SS. ``flow/vlsu/tap_flat_eco.tcl``
(``top-tap-flat-eco``, after the slew ECO) therefore makes the swap and then
moves every cell on a path under 8 ps of setup slack one threshold down.
It moved those three buffers to SLVT, and the flow's worst setup went from
-2.3 to +17.4 ps. Wires and vias stay, so only the GDS is written again.
The stage stops if the two taps are not the LVT cells that the flat run
saw. The tap report, which keeps the mean-insertion model, gives 8.7, 7.8
and 12.1 ps at SS, TT and FF after it, while flat timing, by which the
target is measured, passes.

13.7 Result of T19
------------------

T19 is T18's database after the three stages. ``signoff run`` gives
``SIGNOFF PASS`` on it (29 checks passed, recorded in ``runs/signoff.csv``):
no router marker, setup +15.1 ps at SS, hold +8.1 ps at FF, no pin over the
slew limit, DRC and LVS clean, IR drop 1.72%, port skew 18.4 ps. Flat timing
across both levels and every own target check pass. Table 11 compares T19
with T18.

Table 11. Top before and after the routed ECO (sign-off and flat timing)

================================  ================  ================
Figure                            T18               T19
================================  ================  ================
sign-off verdict                  FAIL              PASS
router markers                    14                0
setup, SS (sign-off)              -13.2 ps          +15.1 ps
hold, FF (sign-off)               +3.8 ps           +8.1 ps
pins over the slew limit, SS      36                0
flat setup, SS (func)             -3.1 ps           +10.2 ps
flat hold, FF (func and shift)    -2.4 ps           +3.7 ps
insertion delay, SS and FF        627.1, 404.3 ps   558.8, 349.5 ps
skew, SS and FF                   55.5, 46.1 ps     50.1, 45.2 ps
tap spread, SS and FF (flat)      19.0, 13.1 ps     8.1, 10.8 ps
hold-buffer share, top            8.10%             8.11%
SLVT share, top                   1.03%             1.08%
cells added by the ECO stages     .                 56
power at TT                       135.3 mW          135.2 mW
================================  ================  ================

``make signoff`` has not been run end to end on this flow, so T19 is the
product of stage runs on T18's database, each from the committed scripts.
