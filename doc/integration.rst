.. ==========================================================================
.. integration.rst : Minla-VLSU hard macro datasheet for chip integration
.. ==========================================================================

==================================
Minla-VLSU integration datasheet
==================================

1 Design
========

Minla-VLSU is the vector memory port of one DSP core. It is delivered as the
hard macro ``vlsu``, built in ASAP7 for a clock of 943 ps, and holds four
copies of the slice partition (``u_slice0`` to ``u_slice3``), the center
partition (``u_center``), the top's logic and 32 ``fakeram7_256x32``
SRAMs inside the slices. The ports, the handshake and the ordering rules are
those of the Minla-VLSU interface.

The layouts are those of run R6, the release run of release 1.0.1 (commit
``bea178d``). The slice and the center equal those of release 1.0 (run R3)
and of runs S13 and C9. The top differs from that of release 1.0 only by
the order in which global placement takes the port registers, so its
placement and routing are new. Every level is signed off, at the release
bars too, and every own target is met, and the open items are listed in
Section 11. Each figure names the run that made it. The views of Section 9
are written by ``make handoff`` from R6's routed databases. Release 1.1
(commit ``7d7b85b``, run R10) takes the index of an indexed access as a
signed offset and is made as an ECO on these layouts: only the slice's
layout changes, and Section 10 gives what changes for the integrator and
release 1.1's figures. Release 1.1.1 (commit ``21a2c86``, run R11) has
release 1.1's function and layouts, which R11 rebuilt file for file; it
changes the kit check and the documents, and states the basis of every
power figure (Section 8). Release 1.1.2 (commit ``a7288e0``, run R12)
holds the sign-off's size check to the requirements' estimates, and
release 1.1.3 (commit ``ef3958a``), the current release, changes only the
documents, with R12's figures; R12 rebuilt release 1.1's layouts file for
file.

2 Outline and pins
==================

2.1 Outline
-----------

The macro's outline and layers are listed in Table 1. The partitions lie
inside the outline as placed in R6, unchanged from T14.

Table 1. Outline (R6)

=============================  ==============================================
Item                           Value
=============================  ==============================================
size                           316.926 x 233.010 um, origin at the south-west
                               corner
rows                           y = 0.27 to 231.93 um
signal and clock routing       M1 to M7
supply grid                    M1, M2, M5, M6, M7, M8 and M9
obstruction                    M1 to M9 over the whole outline
``u_slice0``, R0               (0.000, 111.168) to (105.840, 217.008) um
``u_slice1``, MY               (211.080, 111.168) to (316.920, 217.008) um
``u_slice2``, MX               (0.000, 3.120) to (105.840, 108.960) um
``u_slice3``, R180             (211.080, 3.120) to (316.920, 108.960) um
``u_center``, R0               (117.504, 69.120) to (199.314, 150.930) um
=============================  ==============================================

2.2 Pin edges
-------------

All signal pins lie on the north edge, where the vector core abuts, and
only ``clk`` enters elsewhere. Table 2 gives the pins of each edge with
their layers. The pins are 0.192 um deep. North pins take M5 on every sixth
track and M7 on every fourth, merged by position, so each keeps free tracks
of its own layer on both sides.

Table 2. Pins by edge (R6)

=======  =====  =====  ===============  =======================================
Edge     Pins   Layer  Pin width (um)   Span (um)
=======  =====  =====  ===============  =======================================
north    749    M5     0.024            x = 50.688 to 266.256, both layers
north    843    M7     0.032            merged in one row
west     1      M6     0.032            ``clk``, y = 1.664 to 1.696
=======  =====  =====  ===============  =======================================

The north pins run in lane order, as listed in Table 3. Each lane group holds
the lane's ``req_index``, ``req_wdata`` and ``req_mask`` bits and its
``rsp_data`` and ``rsp_fault`` bits.

Table 3. North pin groups, west to east (R6)

===========  ==================================================  ===================
Group        Pins                                                x (um)
===========  ==================================================  ===================
west lanes   lanes 0 to 7                                        50.688 to 139.392
middle       ``scan_in``, ``scan_out``, ``scan_en``, ``rst_n``,  139.520 to 177.408
             ``req_valid``, ``req_ready``, ``req_opcode``,
             ``req_base``, ``req_stride``, ``rsp_valid``
east lanes   lanes 8 to 15                                       177.408 to 266.256
===========  ==================================================  ===================

3 Clock
=======

``clk`` is the only clock. Its period is 943 ps in mode ``func`` and 10 ns
in mode ``shift``, with 30 ps setup and 8 ps hold uncertainty and a 5% OCV
derate on cells and nets. The pin enters at the south-west corner on M6.
Inside, an H-tree runs east through the south margin and north up the middle
column to a root just north of the center. The trunk from below the center
to the root runs straight up an M7 column over the center (87.9 um, R6).
One tap feeds each partition. The top's port registers sit beside their
north pins on a port tap of their own, and the other top registers on a tap
beside the root. R6 has no lower tap, since those two taps carry all 3,613
of the top's registers.

The chip's tree must deliver ``clk`` to the pin early by the macro's
insertion delay, which Table 4 gives at each corner as late arrivals with the
derate. The H-tree balances the five partitions' register arrivals to one
another, and the port budgets of Section 4 count from the mean register
arrival of the top, so the vector core's registers should be clocked at that
arrival. The rows of the top's two taps give their mean against the mean of
the five partitions.

Table 4. Insertion delay and skew (ps)

==============================================  ================  ================  ================  ====================
Figure                                          SS                TT                FF                Run
==============================================  ================  ================  ================  ====================
partition registers, mean behind each tap       516.0 to 519.0    393.8 to 398.4    323.0 to 330.9    tap report on R6
upper tap registers (2,020), mean               +13.4             -0.1              -8.4              tap report on R6
upper tap registers, least to greatest          517.6 to 547.8    385.8 to 409.3    311.2 to 331.2    tap report on R6
port tap registers (1,593), mean                +9.7              +0.5              -5.9              tap report on R6
port tap registers, least to greatest           514.6 to 547.2    387.5 to 410.0    312.9 to 334.6    tap report on R6
spread of the five partition taps               3.0               4.6               8.0               tap report on R6
spread of the five partition taps, flat         6.7               .                 6.7               flat timing on R6
latest flip-flop from the pin                   547.8             .                 343.5             flat timing on R6
skew over all flip-flops                        47.4              .                 32.3              flat timing on R6
skew of the port registers                      18.1              12.1              12.0              sign-off on R6
``min_clock_tree_path`` of the top's view       424.9 / 454.6     327.9 / 344.2     266.8 / 275.2     make handoff on R6
``max_clock_tree_path`` of the top's view       536.6 / 580.9     402.9 / 425.4     337.6 / 353.0     make handoff on R6
``min_clock_tree_path`` of the slice's view     216.2 / 241.2     167.7 / 179.9     140.2 / 145.2     make handoff on R6
``max_clock_tree_path`` of the slice's view     282.3 / 308.6     219.7 / 233.9     186.7 / 195.4     make handoff on R6
``min_clock_tree_path`` of the center's view    121.9 / 130.8     93.7 / 97.8       77.9 / 80.2       make handoff on R6
``max_clock_tree_path`` of the center's view    171.9 / 181.9     136.1 / 143.1     116.9 / 122.7     make handoff on R6
==============================================  ================  ================  ================  ====================

A dot marks a figure that was not measured, since flat timing runs at SS and
FF only. The tap report takes each partition's mean insertion whatever the
slew at its clock pin, which flat timing does not, so their spreads differ.
The port skew is the same in modes ``func`` and ``shift``. The clock slew at
the registers is at most 31.4 ps at TT (sign-off on R6).

The Liberty view of each level carries on ``clk`` a ``min_clock_tree_path``
and a ``max_clock_tree_path`` arc at its corner, given in the last rows of
Table 4 for the rising edge (``cell_rise``) and the falling one
(``cell_fall``). The minimum is the earliest flip-flop clock arrival from the
pin with the early derate, the maximum the latest with the late derate, as in
sign-off: the committed constraints with the propagated clock and the
sign-off extraction of the level. The top's arcs count the partitions'
flip-flops too, at the arrival at each partition's clock pin plus that
partition's own arcs. The arcs are timed with an edge at the pin and no
driver on it, so that they leave out the chip's own driver. The tap report
and flat timing count from the clock edge at the input of the sign-off's
``BUFx4_ASAP7_75t_R`` on ``clk``, so they hold its delay to the pin's load
(5.5 ps at SS, 3.0 ps at FF) and its slew. With that delay taken off, their
figures lie up to 9.6 ps after the arcs, from the slew, and at most 0.4 ps
before them (Section 9). The SRAMs' clock pins are not counted, as in the
sign-off's clock latency, and are reached up to 6.1 ps before the earliest
flip-flop (the slice's falling edge at SS).

4 Port budgets
==============

The port budgets of Table 5 are those that the macro is signed off with.
They count from the mean clock arrival of the top's registers, which is
494.9 ps at SS, 371.7 ps at TT and 301.2 ps at FF (sign-off on R6). The
hand-off constraints stand in for that mean with one reference register, the
top's register nearest it at every corner, which in the views of R6 is
``u_channel/spine_index[160]$_DFF_P_``. A maximum input delay is the time
after that arrival at which the chip's data reaches the pin. A maximum output delay is the time
that the chip needs after the pin, setup included. Each input is driven by
a ``BUFx4_ASAP7_75t_R`` and each output carries 10 fF.

Table 5. Top-level port budgets (ps, against 943)

=========  ================================================  ===  =========  =========
Group      Ports                                             Dir  Max delay  Min delay
=========  ================================================  ===  =========  =========
request    ``req_valid``, ``req_opcode``, ``req_base``,      in   380        0
           ``req_stride``, ``req_index``, ``req_wdata``,
           ``req_mask``
scan in    ``scan_en``, ``scan_in``                          in   380        0
ready      ``req_ready``                                     out  470        0
response   ``rsp_valid``, ``rsp_data``, ``rsp_fault``        out  425        0
scan out   ``scan_out``                                      out  425        0
reset      ``rst_n``                                         in   470        none
=========  ================================================  ===  =========  =========

``rst_n`` is bounded from the pin to the first synchronizer stage with the
clock's latency left out, and has no hold relation (Section 5). The mode
``shift`` keeps these budgets at its 10 ns period. In R6 every port meets
its budgets in both modes and at every corner. The worst setup slack of the
top is +12.8 ps at SS and its worst hold slack +8.3 ps at FF (sign-off).

The Liberty views count their arcs from the ``clk`` pin, so they hold the
insertion delay. An input's setup is then negative and its hold large
(``req_valid`` -165.1 ps and 348.5 ps at SS in the views of R6). Both
setup and hold are single values, valid for the input edge that the
``BUFx4_ASAP7_75t_R`` drive gives.

5 Reset
=======

``rst_n`` is asynchronous at the pin and active low. It is synchronized
inside by two flip-flops, and the other stages take it through one more
register, so that all stages enter and leave reset on the same edge. It must
stay low for at least six rising edges of ``clk``. A shorter reset from
power-up leaves the networks' valid bits unknown for as many cycles as it
falls short of six edges, which is two cycles after a reset of four edges.
In four-state simulation of the routed netlists of R6, no
control output is unknown after a reset of six edges.

A reset drops all accepted accesses that have not completed. A load in flight
may get no response, and a store may be partly written (which of its grants
are written is given in the Minla-VLSU interface, Section 5, Table 5). The
SRAM contents are kept, and the window base and the skew rows return to
their reset values. No transfer is accepted while the logic behind the channel is in
reset. The edges of a reset are listed in Table 6, counted from the first
rising edge after ``rst_n`` changes.

Table 6. Reset edges

==========================================  =============================================
Event                                       Edges
==========================================  =============================================
``rst_n`` falls before edge 1               ``req_ready`` low after edge 3, every stage
                                            takes its reset value from edge 4 to the
                                            second edge after ``rst_n`` is first sampled
                                            high (edge 9 for a reset of six edges)
``rst_n`` rises before edge 1, still high   last reset value at edge 3, stages run from
at edge 2                                   edge 4, ``req_ready`` high after edge 4,
                                            first transfer accepted at edge 5
``rst_n`` rises before edge 1, low again    ``req_ready`` stays low
at edge 2
release missing the synchronizer's setup    each of the above one edge later
==========================================  =============================================

6 Scan
======

The macro has 104 scan chains, each inside one partition or the top, with at
most 300 flip-flops. They are listed in Table 7. Chains shift in mode
``shift`` at 10 ns (100 MHz). ``scan_en`` must settle one shift period before
a capture edge, and must be held at 0 in functional operation, where the
clock gates' test enable also takes it. ASAP7 scan flip-flops have only an
inverted output, so the chains invert between cells.

Table 7. Scan chains

===============  ========  ==================  =============  =============
Level            Chains    ``scan_in`` bits    Longest chain  Run
===============  ========  ==================  =============  =============
``u_slice<s>``   18 each   ``[18s+17:18s]``    265            R6
``u_center``     16        ``[87:72]``         174            R6
top              16        ``[103:88]``        226            R6
===============  ========  ==================  =============  =============

``scan_out`` bit ``n`` ends the chain that ``scan_in`` bit ``n`` starts.
Each chain shifts at its traced length before and after a capture cycle in
simulation of the routed netlists of R6.

7 Supply
========

VDD and VSS are supplied on the top's M8 and M9 straps, which run over the
whole outline. The top's grid is listed in Table 8. The partitions carry
a grid on M1, M2, M5 and M6 with supply pins on M6, which the top's
M7 straps take up to the mesh.

Table 8. Top supply grid (R6)

=====  ==========================  ============  ==============
Layer  Use                         Width (um)    Pitch (um)
=====  ==========================  ============  ==============
M1     rails                       0.018         0.54
M2     rails                       0.018         0.54
M5     straps, top rows only       0.12          5.4
M6     straps, top rows only       0.288         5.4
M7     straps                      0.544         10.8
M8     horizontal straps           2.0           10.8 per rail
M9     vertical straps             2.0           10.8 per rail
=====  ==========================  ============  ==============

The chip feeds the M9 straps from bumps at a 43.2 um pitch per rail, on
every fourth strap of each rail, with the two rails' bumps alternating. Each
bump is taken as three feed points 8 um apart along its strap, for a pad of
about 16 um. The bump centres that the macro is analysed with are given in
Table 9, and chip integration must provide feed points at least this dense.
In the LEF abstract each M9 strap is a shape of its supply pin.

Table 9. Bump centres (um)

=====  ==============================  ==============================
Rail   x                               y
=====  ==============================  ==============================
VDD    7.2 + 43.2 k, k = 0 to 7        16.47 + 43.2 j, j = 0 to 4
VSS    25.6 + 43.2 k, k = 0 to 6       34.87 + 43.2 j, j = 0 to 4
=====  ==============================  ==============================

The static IR drop limit of 3% per rail is split between the levels as 2%
for the top and 1% for each partition, with the supply taken as ideal at
the feed points. The chip's grid up to the bumps therefore lies outside
that share. Table 10 gives the drop of each level at the workload's power.

Table 10. Static IR drop at TT

==========  =====  ========  ========  =====
Level       Limit  VDD       VSS       Run
==========  =====  ========  ========  =====
top         2%     1.72%     1.51%     R6
slice       1%     0.47%     0.40%     R6
center      1%     0.65%     0.66%     R6
==========  =====  ========  ========  =====

The slice's drop is an estimate, because its SRAM current comes from the
typical-only SRAM model.

8 Power
=======

All power figures in this section come from the power check of ``signoff
run`` on each level, in mode ``func`` on the workload test
(``+test=workload``, 2,494 ns at 943 ps): the full sign-off runs of R6 at
TT, and ``--only power`` runs of ``signoff/*_ss.toml`` at SS on R6. The
macro draws 135.3 mW at TT and 120.9 mW at SS, split as in Table 11. At the
top's SS run the partitions count with their own SS figures
(``scripts/power_macros.py``). Release 1.1's figures, from R10, follow
Table 11.

Basis of every power figure. The power check counts each clock pin at its
own toggle rate in the workload's simulation, so clock gating counts. Each
SRAM's clock is gated by its enable and toggles on 48.1% of the cycles:
the workload makes 15.4 SRAM accesses a cycle of at most 16 (the bench's
40,729 performed lanes in 2,645 cycles of the power check's run, each lane
one SRAM access). The SRAM's Liberty charges 1.345 pJ on the rising and
again on the falling edge of its clock pin, so each access counts 2.69 pJ.
The power settings add 0.074 mW to each of the 32 SRAMs, accessed or not.
The SRAM column of Table 11 is thus the SRAMs' internal power (11.06 mW a
slice: the two-edge clock energy at 48.1% of the cycles and the other
pins' energy), leakage (1.03 mW), switching (0.11 mW) and the added
0.59 mW. The SRAM has a typical-only Liberty model, so its share is the
same at both corners and every figure that holds it is an estimate. The
lane queues' gated entry registers are clocked on 4.9% of the cycles and
the scoreboard's slot registers on 5.2%, and their clock power is counted
at those rates.

Table 11. Power on the workload (mW)

================  ======  ==========  ==========  ===========  ===========  ===========  ================
Part              Copies  Each, TT    Each, SS    Of it, SRAM  Total, TT    Total, SS    Run
================  ======  ==========  ==========  ===========  ===========  ===========  ================
slice             4       24.17       22.34       12.80        96.69        89.37        R6
center            1       20.28       16.58       0            20.28        16.58        R6
top-level cells   1       18.32       14.98       0            18.32        14.98        R6
macro             .       .           .           51.20        135.29       120.93       R6
================  ======  ==========  ==========  ===========  ===========  ===========  ================

SS draws less than TT, since its supply is 0.63 V against 0.7 V, and only
leakage rises (slice 1.06 to 1.32 mW, center 0.02 to 0.18 mW). Of the
top-level cells, 2.91 mW at TT is clock power and 0.02 mW leakage. Glitch
power is left out, because the activity comes from a simulation without cell
delays.

In release 1.1 (R10, on the same basis) the ECO slice draws 24.30 mW at TT
and 22.45 mW at SS, of which the SRAMs' 12.80 mW is unchanged, the center
20.28 and 16.58 mW, and the top-level cells 18.29 and 14.96 mW: 135.8 mW at
TT and 121.3 mW at SS for the macro.

9 Views
=======

``make handoff`` writes one folder per level in ``build/handoff``, with the
files of Table 12, and a manifest that names each file, the commit and the
run that made each level's layout. The run name comes from the stamp that
the level's last layout step writes beside its database, with the run name
of ``SIGNOFF_RUN``, the commit and the database's digest, and ``make
handoff`` stops when a stamp is missing or was written for another database.
Each Liberty view is written in a session with its corner alone, from
constraints without input drivers, so that the fast view keeps the fast
clock-to-output. The SPEF files are the sign-off's extraction of each level,
one OpenRCX run with the platform's rules and the via resistances that the
rules lack. The rules hold one model, so the files of SS, TT and FF are
the same.

Table 12. Files of each level

=================================  ===============================================
File                               Content
=================================  ===============================================
``<level>.gds``                    layout, with both partitions in ``vlsu.gds``
``<level>.lef``                    abstract
``<level>_<corner>.lib``           timing view of one corner (SS, TT or FF),
                                   with the clock tree path arcs of Table 4
``<level>.v``                      final netlist
``<level>_<corner>.spef``          parasitics
``<level>_<mode>.sdc``             constraints of mode ``func`` or ``shift``, with
                                   the port budgets in the partitions' files
                                   (Minla-VLSU specification, Section 9)
``vlsu_taps.rpt``                  tap arrivals at SS, TT and FF
``flow/vlsu/htree.tcl``            the H-tree script
``flow/vlsu/clock_balance.tcl``    the tap balance that the H-tree script sources
=================================  ===============================================

The SRAM has no layout in the platform. Its 32 cells in ``vlsu.gds`` are
empty and must be filled from the SRAM's GDS. The constraints give times
in ps and loads in fF.

The read-back check of ``make handoff`` times the top twice at SS and FF in
mode ``func``, once from the partitions' Liberty views and once from every
level's netlist and SPEF. Table 13 gives its results on the views of R6.

Table 13. Worst slack of the top from the views and flat (ps, ``make handoff`` on R6)

======  ======  ==========  ==========  ==============
Corner  Check   Views       Flat        Views - flat
======  ======  ==========  ==========  ==============
SS      setup   +28.4       +10.2       +18.2
SS      hold    +28.6       +27.9       +0.7
FF      setup   +154.4      +160.8      -6.4
FF      hold    +8.3        +4.7        +3.6
======  ======  ==========  ==========  ==============

The views are within 18.2 ps of flat timing. The worst flat setup path at
SS and the worst flat hold path at FF lie inside the center, at +10.2 ps
and +4.7 ps as in the center's sign-off. A view does not time a
partition's internal paths, so the views' worst slacks there come from
other paths. The top's hold repair keeps 8 ps against the views. Both loads
read the hand-off SDC, whose reference register is the top's. The flat
timing of the own checks reads the project's SDC, which picks its reference
register in the flat design, and gives on R6 setup +10.2 ps at SS and
hold +4.7 ps at FF.

The check also compares each view's clock tree path arcs with figures of
the same corner: with the tap report at SS, TT and FF (the top's latest
register, each partition's mean insertion between its two arcs), and with
the flat timing of the read-back at SS and FF (the top's earliest and latest
flip-flop, and each partition instance's, from its clock pin). TT has no
flat run, so TT is compared with the tap report only. Each figure must lie
within 10 ps, and each arc must fall from SS to TT to FF. On R6 the largest
difference is 9.6 ps at SS (the top's falling ``min_clock_tree_path``),
0.4 ps inside the tolerance, and 4.5 ps at FF. The references lie after
the arcs, from the slew of the driven pins, except for the earliest rising
arrival in ``u_slice1`` and ``u_slice2`` at FF, which lies 0.1 and 0.4 ps
before the slice's arc. On every run the check also reads copies of the
views in which one view carries another corner's arcs, and each must fail.

A few drivers have no parasitics in either load, because their layout has
no wire: 190 in the views and 1,126 flat on R6. Each is the open output of
one of the tree builder's dummy clock loads or one of two center buffers
whose net has no load. The check fails on any other unannotated driver.

10 Release 1.1
==============

Release 1.1 changes one rule of the interface. Each 16-bit index of an
indexed access is a signed offset, sign-extended to 32 bits before the add,
so lane ``i`` addresses ``base + sext(index[i])``, modulo 2^32, with the
index from -32,768 to +32,767 (Minla-VLSU interface, Section 3). Strided
accesses, configuration packets, the window rule, the bank and word
mapping, the ordering rules, the load latency of 17 cycles and the
throughput are those of release 1.0.1.

The release is made as an ECO on the layouts of R6. Only the slice's address
unit changes, at edge 2, where the index operand of lane ``4s + j`` becomes
``{{16{index[15]}}, index}`` in place of ``{16'd0, index}``. No register,
port, pin, memory, clock or scan path is added or removed. The top and the
center are unchanged, and so is the slice's abstract. The macro therefore
keeps its ports, its outline and pins (Section 2), its abstract and its port
budgets (Section 4), and no pin of the views and no timing arc of the top is
expected to change.

One outcome changes. Indices 16'h8000 to 16'hFFFF reached ``base + 32,768``
to ``base + 65,535`` in release 1.0.1, and reach ``base - 32,768`` to
``base - 1`` in release 1.1. Indices 16'h0000 to 16'h7FFF address as before.
A lane that falls below the window base is faulted like any other lane
outside the window. Addresses wrap modulo 2^32, so with the window at
0xFFFF_E000 a lane from base 0x0000_0010 with index 16'hFFE0 reaches
0xFFFF_FFF0 and is performed, where release 1.0.1 faulted it. Software that used indices of 32,768 or more must
rebase. Adding 32,768 to the base and inverting bit 15 of every index gives
release 1.0.1's addresses for every index.

Table 14 follows one lane of an indexed access through both releases, with
the window base at 0x0001_0000 (elements 0x0001_0000 to 0x0001_1FFF), the
base at 0x0001_0020 and the lane's index 16'hFFF0, which is -16 in
release 1.1.

Table 14. One indexed lane in both releases

=======  =============  ============  ===========================
Release  Index operand  Address       Outcome
=======  =============  ============  ===========================
1.0.1    0x0000_FFF0    0x0002_0010   outside the window, faulted
1.1      0xFFFF_FFF0    0x0001_0010   in the window, performed
=======  =============  ============  ===========================

Release 1.1 is declared on commit ``7d7b85b`` by run R10, ``make
signoff`` from a clean clone, which ended with every step passed. R10
rebuilt release 1.0.1 equal to R6 at every level, and its slice ECO gave
``SIGNOFF PASS`` at its level and at the release bars, with setup
+64.4 ps at SS (release 1.0.1: +134.1 ps) and hold +6.0 ps, 554 cells
added, 505 removed and none moved, and a LEF equal to release 1.0.1's. The
top, whose layout is release 1.0.1's, gave ``SIGNOFF PASS`` at its level
and at the release bars with the ECO slice's views: setup +12.6 ps and
hold +8.3 ps, power 135.8 mW at TT and 121.3 mW at SS (on the basis of
Section 8). Flat timing across
the three levels gave setup +10.2 ps at SS and hold +27.9 ps at SS and
+4.7 ps at FF, insertion delay 547.8 ps at SS and 346.0 ps at FF, skew
46.6 and 34.9 ps and a tap spread of 6.7 and 7.2 ps. The hand-off views of
release 1.1 were written by R10 from the ECO slice and read back, the
largest arc difference being 9.5 ps of 10; their manifest names R10 at
every level. The views were written again at every level; the slice's
Liberty views carry its new timing, and its LEF is unchanged. The other
figures in this datasheet are release 1.0.1's, from R6; where release 1.1
differs, this section gives its figure.

11 Open items
=============

Every level is signed off on the layouts of R6 (each ``SIGNOFF PASS``, and
``SIGNOFF PASS`` in ``signoff run --release``), and every own target is met.
Since release 1.0.1 the top's port registers are placed in the order of
their names, so every clean build makes the same top. Two clean builds of
the same layout flow at different paths (runs R4 and R5) gave equal
databases, netlists and DEF files at every level. The items of Table 15
are still open.

Table 15. Open items (R6)

===========================  ==================================================
Item                         State
===========================  ==================================================
arc check tolerance          the largest difference between a clock tree path
                             arc and its reference, 9.6 ps at SS (9.5 ps in
                             release 1.1, R10), leaves 0.4 ps of the 10 ps
                             tolerance of the read-back check, so a changed
                             top may fail it (Section 9)
routing completion           the proof that the one surviving mutant (a
                             colouring compare) changes no setting starts from
                             a lane to bank permutation; that the completion
                             gives one for every conflict-free grant is
                             checked in simulation, not proven
SRAM layout                  not in the platform, see Section 9
===========================  ==================================================
