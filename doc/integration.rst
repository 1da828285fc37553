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

The layouts are those of run T18 (top), S13 (slice) and C9 (center). Both
partitions are signed off. The top is not, and its open items are listed in
Section 10. Each figure names the run that made it. The views of Section 9
are written by ``make handoff`` from the routed databases, and were last
written from T14, S13 and C7, so the figures taken from them are those of
T14.

2 Outline and pins
==================

2.1 Outline
-----------

The macro's outline and layers are listed in Table 1. The partitions lie
inside the outline as placed in T18, unchanged from T14.

Table 1. Outline (T18)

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

Table 2. Pins by edge (T18)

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

Table 3. North pin groups, west to east (T18)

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
column to a root just north of the center. In T18 the trunk from below the
center to the root is routed round the center's west edge (207 um on M6 and
M7) instead of over it. One tap feeds each partition. The top's port
registers sit beside their north pins on a port tap of their own, and the
other top registers on a tap beside the root. T18 has no lower tap, since
those two taps carry all 3,613 of the top's registers.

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
partition registers, mean behind each tap       587.1 to 604.2    457.7 to 463.4    377.1 to 390.9    tap report on T18
upper tap registers (2,020), mean               +4.9              -8.1              -15.5             tap report on T18
upper tap registers, least to greatest          584.0 to 613.8    442.4 to 464.1    360.5 to 380.4    tap report on T18
port tap registers (1,593), mean                -3.4              -12.0             -17.4             tap report on T18
port tap registers, least to greatest           574.5 to 601.3    439.0 to 459.3    358.2 to 377.9    tap report on T18
spread of the five partition taps               17.1              5.7               13.7              tap report on T18
spread of the five partition taps, flat         19.0              .                 13.1              flat timing on T18
latest flip-flop from the pin                   627.1             .                 404.3             flat timing on T18
skew over all flip-flops                        55.5              .                 46.1              flat timing on T18
skew of the port registers in ``func``          16.2              10.1              9.7               sign-off on T18
==============================================  ================  ================  ================  ====================

A dot marks a figure that was not measured, since flat timing runs at SS and
FF only. The sign-off's port skew figure of 18.2 ps is that of mode
``shift`` at SS, where all 3,613 registers count. The clock slew at the
registers is at most 46.6 ps at TT (sign-off on T18).

The Liberty views of the top carry a ``min_clock_tree_path`` and a
``max_clock_tree_path`` arc on ``clk`` that do not give the insertion delay
(285.2 and 577.8 ps at SS, 382.8 and 235.2 ps at TT in the views of T14).
The chip's tree must be balanced with Table 4 instead.

4 Port budgets
==============

The port budgets of Table 5 are those that the macro is signed off with.
They count from the mean clock arrival of the top's registers, which is
554.6 ps at SS, 422.1 ps at TT and 346.0 ps at FF (sign-off on T18). The
hand-off constraints stand in for that mean with one reference register, the
top's register nearest it at every corner, which in the views of T14 is
``u_channel/spine_index[106]$_DFF_P_``. A maximum input delay is the time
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
``shift`` keeps these budgets at its 10 ns period. At T18 every port meets
its budgets in both modes and at every corner but one. ``scan_out[65]``,
driven from ``u_slice3``, is 13.2 ps late at SS in ``func``. Hold is met
throughout, with at least +3.8 ps at FF.

The Liberty views count their arcs from the ``clk`` pin, so they hold the
insertion delay. An input's setup is then negative and its hold large
(``req_valid`` -204.2 ps and 423.9 ps at SS in the views of T14). Both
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
In four-state simulation of the placed netlists of S13, C9 and T18, no
control output is unknown after a reset of six edges.

A reset drops all accepted accesses that have not completed. A load in flight
may get no response, and a store may be partly written. The SRAM contents
are kept, and the window base and the skew rows return to their reset
values. No transfer is accepted while the logic behind the channel is in
reset. The edges of a reset are listed in Table 6, counted from the first
rising edge after ``rst_n`` changes.

Table 6. Reset edges

==========================================  =============================================
Event                                       Edges
==========================================  =============================================
``rst_n`` falls before edge 1               ``req_ready`` low after edge 3, every stage
                                            takes its reset value at edges 4 to 9
``rst_n`` rises before edge 1               last reset value at edge 3, stages run from
                                            edge 4, ``req_ready`` high after edge 4,
                                            first transfer accepted at edge 5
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
``u_slice<s>``   18 each   ``[18s+17:18s]``    265            S13
``u_center``     16        ``[87:72]``         174            C9
top              16        ``[103:88]``        226            T18
===============  ========  ==================  =============  =============

``scan_out`` bit ``n`` ends the chain that ``scan_in`` bit ``n`` starts.
Each chain shifts at its traced length before and after a capture cycle in
simulation of the placed netlists of S13, C9 and T18.

7 Supply
========

VDD and VSS are supplied on the top's M8 and M9 straps, which run over the
whole outline. The top's grid is listed in Table 8. The partitions carry
a grid on M1, M2, M5 and M6 with supply pins on M6, which the top's
M7 straps take up to the mesh.

Table 8. Top supply grid (T18)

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
top         2%     1.72%     1.51%     T18
slice       1%     0.47%     0.40%     S13
center      1%     0.65%     0.66%     C9
==========  =====  ========  ========  =====

The slice's drop is an estimate, because its SRAM current comes from the
typical-only SRAM model.

8 Power
=======

All power figures in this section come from the power report of the
sign-off run of each level (T18, S13 and C9), at TT in mode ``func`` on the
workload test (``+test=workload``, 2,494 ns at 943 ps). The macro draws
135.3 mW there, split as in Table 11. Figures marked as estimates rest on the
SRAM's typical-only Liberty model, with 0.074 mW added to each SRAM for its
access energy beyond the clock.

Table 11. Power on the workload at TT (mW)

================  ======  ==================  ===========  ===========  =====
Part              Copies  Each                Of it, SRAM  Total        Run
================  ======  ==================  ===========  ===========  =====
slice             4       24.17 (estimate)    12.80        96.69        S13
center            1       20.28               0            20.28        C9
top-level cells   1       18.32               0            18.32        T18
macro             .       .                   51.20        135.30       T18
                                                           (estimate)
================  ======  ==================  ===========  ===========  =====

Of the top-level 18.32 mW, 2.85 mW is clock power and 0.02 mW leakage. Glitch
power is left out, because the activity comes from a simulation without cell
delays.

9 Views
=======

``make handoff`` writes one folder per level in ``build/handoff``, with the
files of Table 12, and a manifest that names each file, the commit and the
runs. Each Liberty view is written in a session with its corner alone, from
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
``<level>_<corner>.lib``           timing view of one corner (SS, TT or FF)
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
level's netlist and SPEF. The hand-off was last written from T14, S13 and
C7 and has not been rewritten from T18 and C9, so its results in Table 13
are those of T14.

Table 13. Worst slack of the top from the views and flat (ps, ``make handoff`` on T14)

======  ======  ==========  ==========  ==============
Corner  Check   Views       Flat        Views - flat
======  ======  ==========  ==========  ==============
SS      setup   -1.5        -128.7      +127.2
SS      hold    +3.0        +3.0        0.0
FF      setup   +136.7      +72.2       +64.5
FF      hold    -16.8       -23.9       +7.1
======  ======  ==========  ==========  ==============

The setup gap comes from one path, ``scan_in[58]`` into the first scan
flip-flop of ``u_slice3``. A top buffer drives 69 fF of wire to the slice's
pin, which the edge reaches with 904 ps of slew at SS. The slice's view has
a single setup value at that pin, so it cannot show the slower first stage
behind it. The hold figures from the views match those of the sign-off on
T14 at FF. Both loads read the hand-off SDC, whose reference register is the
top's. The flat timing in the run record reads the project's SDC, which
picks its reference register in the flat design, and the flow's extraction,
so it gives other figures (setup -110.9 ps at SS on T14 and -3.1 ps on
T18).

10 Open items
=============

The top is not signed off. Sign-off on T18 passes 26 checks, fails routing
and leaves slack, slew and the record open. The items of Table 14 are open
at T18.

Table 14. Open items (T18)

===========================  ==================================================
Item                         State
===========================  ==================================================
routing                      14 router markers at the center's east edge and
                             the north-west slice's inner edge after 64
                             iterations of detailed routing
slew                         36 pins over 0.32 ns at SS (worst 0.516 ns), on
                             nets from the south slices to the response
                             registers in the north strip
insertion delay              627.1 ps at SS against 600 ps (flat timing),
                             since the trunk is routed round the center's west
                             edge (Section 3)
tap spread                   19.0 ps at SS and 13.1 ps at FF in flat timing,
                             against 12 ps, because the tap chains' wire was
                             balanced on placement estimates and came out
                             longer once routed
output setup                 ``scan_out[65]`` 13.2 ps late at SS in sign-off
                             and 3.1 ps in flat timing
flat hold                    -2.4 ps at FF on one ``scan_in`` path into the
                             center
sign-off record              the top's row is written once it is signed off
end-to-end run               ``make signoff`` has not run on the present flow
mutant                       one mutant of the top's level is undecided, the
                             inverted window bit of the 16-port colouring's
                             compare, which 3 million random grants did not
                             tell apart in simulation
planned sizes                the locked planned sizes are twice the estimates,
                             which loosens the size check, while the
                             synthesized counts meet both
placed cells                 the placed-cell count has not been taken again
                             on C9 and T18
hand-off views               last written from T14, S13 and C7 (Section 9)
SRAM layout                  not in the platform, see Section 9
top's clock tree path arcs   not the insertion delay, see Section 3
===========================  ==================================================
