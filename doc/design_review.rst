.. ==========================================================================
.. design_review.rst : review findings on the plan and their cover
.. ==========================================================================

========================
Minla-VLSU design review
========================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through
it. Each finding in Table 1 changed the specification as stated and names the
test or run that covers it. Bench runs are named by their plusargs.

Table 1. Findings

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - Lane ``i`` to bank ``(i+1) mod 16`` makes one loop through all eight
       switches of the 16-port level. A serial loop walk takes about 2.6 ns
       at SS and parallel pointer doubling 1.0 to 1.3 ns, against about
       750 ps of logic time per cycle.
     - high
     - The routing computer spends five cycles from ``grant_`` to
       ``route_``: two for the completion, two for the 16-port level and one
       for the 8-port level. The 4-port and 2-port levels follow in the
       center's own settings delay. The load latency is 17 cycles, 3 below
       the limit.
     - In run C5 the router's worst placed path (``u_complete/step`` to
       ``u_level16/window``, 723 ps of logic) has +69.3 ps at SS. In run C7
       the routed center meets setup at +9.9 ps after its ECO stage, with
       the three-cycle completion as its worst path. Bench ``+test=loops``
       with the longest loop and random full permutations, and the center's
       unit bench against a serial loop walk.
   * - DR-2
     - With the center south of the middle column, the north slices touch
       it only at a corner, and their 1,246 center nets need more than the
       577 usable tracks of a 12 um channel.
     - high
     - The center stands across the horizontal channel, so that the inner
       vertical edge of every slice faces it. Center pins lie near each
       slice's inner corner, about 1,250 on each of its west and east edges.
     - Pin density by edge and layer on the placed partitions of runs S5
       and C5 (Minla-VLSU partition floorplans, Section 3), global routing
       of the top with no overflow in run T14, and the floorplan check in
       CI (pin sides).
   * - DR-3
     - 23,000 cells at about 0.14 um2 need 6,440 um2 at 50% utilization, an
       80.3 um square, not 78 um.
     - medium
     - The center is about 81 um square. All outlines are replaced by
       figures from the first synthesis.
     - The floorplan check's utilization on the floorplan databases of
       runs S13 and C7, and the locked die-area goals of the partitions'
       sign-off (run C9).
   * - DR-4
     - ``req_ready`` and the channel register were reset on the same edge,
       so a transfer at that edge was lost. The partitions reset one cycle
       later, which cut a 16-grant store after 2 lanes.
     - high
     - The synchronizer resets ``req_ready`` directly and every other stage
       one register later at equal depth. ``req_ready`` rises one edge after
       the stages leave reset. The specification states what a reset drops
       and its minimum length of six edges, which also fills the routing
       computer's stages that have no reset.
     - Bench ``+test=reset`` with a reset in mid-traffic at every cycle of a
       conflicting store, at the minimum length, from a random start, and
       with an access in the first cycle after reset. ``make xcheck`` at the
       minimum length on the placed netlists.
   * - DR-5
     - 64 B per 943 ps is 67.87 GB/s. A figure taken from the first
       acceptance to the last response over 10,000 accesses reads 67.76 GB/s
       and fails the 67.8 goal.
     - medium
     - ``stream_gbps`` is measured over a window of at least 2,000 cycles
       inside a conflict-free stream, with fill, drain and configuration
       outside it, and ``req_ready`` must not fall in the window.
     - Bench ``+test=workload`` (``FIGURE stream_gbps`` and an assertion on
       ``req_ready``), and the same stream at replay depth 2 and 8 in
       ``make test``.
   * - DR-6
     - A store to element 0x0010 under one skew function, a change of S and
       a load of 0x0010 reads another word, so "a load returns the stored
       data" was false.
     - medium
     - Storage is addressed by bank and word, a configuration packet moves
       no data, and the reference model keeps a physical array.
     - Bench ``+test=config`` with a store, a configuration change (skew and
       window), and loads of the same and of the newly mapped elements.
   * - DR-7
     - With ``scan_en`` held at 0 in ``func`` and at 1 in ``shift``, its
       paths to every scan flip-flop and clock gate are timed nowhere, and a
       constant enable in every mode fails the constrained check.
     - medium
     - ``scan_en`` is held at 0 only in ``func``. In ``shift`` it is a
       constrained input timed at 10 ns, and it settles one shift period
       before capture.
     - Sign-off timing in ``shift`` on runs S13, C7 and T14, and
       ``make scan-flush`` on their placed netlists (every chain shifted
       with a capture cycle).
   * - DR-8
     - The macro's Liberty charges 1.345 pJ on every clock edge whatever
       ``ce_in`` is, so 32 always-clocked macros draw 46 to 91 mW against
       24 mW for 16 accessed ones.
     - medium
     - Each SRAM's clock is gated by its chip enable. The remainder up to
       1.5 mW per accessed SRAM is added in the power settings.
     - The power and IR checks of ``signoff run`` on runs S13, C7 and T14,
       with the activity of bench ``+test=workload`` and the SRAM power of
       each slice (Minla-VLSU integration datasheet, Sections 7 and 8).
       The power check's report of R10 shows each SRAM's gate open on 48.1%
       of the cycles (15.4 accesses a cycle) and the Liberty's 1.345 pJ
       charged on both clock edges, 2.69 pJ an access; the remainder of
       0.074 mW was derived with one edge an access (Minla-VLSU releases,
       Section 5.2).
   * - DR-9
     - ``vlsu_slice`` is hardened once and placed four times, and no port
       carried a slice number. A strided load with base 0 and stride 1 made
       lanes 4 to 15 repeat the addresses of lanes 0 to 3. A parameter per
       instance would need four netlists.
     - high
     - The slice has a two-bit input ``slice_id``, tied in the top, and is
       synthesized and timed with it as an ordinary input.
     - Every bench run with strided accesses (all 16 lanes checked against
       the model). The slice SDC has no case analysis on ``slice_id``.
   * - DR-10
     - Output budgets were feared to lose the whole clock insertion delay,
       leaving ``req_ready`` 7 ps late at 450 ps of insertion, and the
       request inputs to need hold delay of the full insertion.
     - low
     - No change of structure. The port budgets count from the clock
       arrival at the top's register nearest the mean arrival of its own
       registers, as the sign-off timing measures them, and the
       specification says so. The insertion then does not count against
       the outputs.
     - Sign-off timing at the top on run T14 (port budgets from that
       register, port-register skew of 17.1, 29.9 and 40.1 ps at SS, TT and
       FF in the clocks check).
   * - DR-11
     - A skew matrix carried in the index field of a configuration packet
       would reach slice 0 only, because each slice receives the indices of
       its own four lanes.
     - medium
     - The 36 row bits are carried in ``req_stride[26:0]`` and
       ``req_base[8:0]``, which every slice receives.
     - Bench ``+test=config`` with row masks that differ in every field.
   * - DR-12
     - A configuration packet followed on the next cycle by an access, or
       preceded by one, changes the bank of the wrong access if the
       configuration registers are written one stage early.
     - medium
     - The slices write ``W`` and ``R`` at edge 3, the edge at which the
       packet leaves the stage that reads them.
     - Bench ``+test=config`` with packets back to back with accesses.
   * - DR-13
     - The plan loads the next access into the scoreboard head only at the
       last grant of the one before. An idle head then waits while bank
       numbers are queued, and two back-to-back loads into an idle block
       filled the scoreboard queue to ``Q`` in the first message model.
     - medium
     - An idle head takes ``bank_`` at edge 4, and a busy head takes the
       next access at its last grant. The queue then needs ``Q - 1`` entries.
     - The Rumur message model (``make model``), the scoreboard unit bench
       (queue peak ``Q - 1``) and every bench run, which requires each load
       response on exactly the edge that the pipeline gives when no reset
       came between (two loads after an idle period respond after edges 17
       and 18).
   * - DR-14
     - A reset that catches a response in the response register left
       ``rsp_data`` non-zero with ``rsp_valid`` low, because wide data
       registers took no reset.
     - low
     - The response register's data and fault bits take the reset, as the
       specification now states.
     - Bench ``+test=reset`` and ``+test=mixed`` (zero outputs whenever
       ``rsp_valid`` is low).

2 Later architecture changes
============================

The architecture changes made after design work began were reviewed in the
same way. Each change is listed in Table 2 with the case worked through it.
A change whose case did not fail has the severity none and the reason. The
figures of run T17 come from its tree step, on placement parasitics, since
it was stopped in detailed routing.

Table 2. Findings on the later changes

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-15
     - Port registers under the north pins. A request input reaches its
       register in about 15 ps. Its hold is checked from the reference
       register's early clock arrival to the port register's late arrival,
       over two clock paths that share nothing past the root, so the 5%
       derates of both paths count against it. In run T17 the reference
       (``u_scoreboard/g_slot[15].bank[16]``) arrives at 293.8 ps early and
       a request register at 343.8 ps late, so with 8 ps of uncertainty and
       6.2 ps of hold time the check asks for about 50 ps beyond the
       input's own 15 ps. The tree step found 1,426 hold misses and put in
       5,210 hold buffers, 4,354 of them on the request inputs, against
       2,397 in T14's tree step, whose top ended with a hold-buffer share
       of 10.00% against under 10%.
     - high
     - The top's hold repair may use the kit's hold cells (``HB1xp67`` to
       ``HB4xp67``), which give more delay per area (``HB4xp67`` 38 ps at
       FF in 0.102 um2, ``BUFx2`` 17 ps in 0.073 um2). The minimum input
       delay stays 0, since the locked limits allow none above it, and the
       derates stay at 5%. The specification now states the derate term
       (Section 9.1).
     - Run T18 (hold-buffer share in ``scripts/own_checks.sh``, the top's
       hold at FF in ``signoff run``).
   * - DR-16
     - Area of the north strip. The 1,593 port registers (``SDFHx1``,
       1.35 x 0.27 um) on every other row at a 1.566 um pitch take
       1,347 um2 of the strip's 316.926 x 13.842 um (4,387 um2). A
       lane's 82 registers get 7 columns of 25 places under its 11.1 um of
       pins, and the middle group's 281 get 24 columns under 37.9 um. The
       farthest register then lies about 11 um along and 15 um below its
       pin, within the 30 um limit (21.0 um at most in runs T16 to T18).
     - none
     - The strip holds the registers with room left for their port
       buffers and hold cells (T17's 5,210 ``BUFx2`` take 380 um2).
     - Run T17 (1,593 port registers in 17 groups), and the floorplan
       check on the placed top (``make -f flow/vlsu/top.mk top-check``),
       which must fail on a copy with one register moved 100 um south.
   * - DR-17
     - Two top taps. In run T17 the top's 2,093 registers split into 1,593
       on the port tap and 500 on the upper tap, none south of the center's
       middle, so no lower tap was built. T14's lower side, 48.8 ps before
       the partitions' mean at FF and the cause of its -16.8 ps hold into
       ``u_slice2``, is gone. After the tree the upper tap stood at +5.9 ps
       (SS) and -13.9 ps (FF) against the partitions' mean, and the port
       tap at -0.0 and -9.9 ps, outside the 3 ps tolerance at FF. The
       grant register on the upper side is then clocked 7.7 ps before the
       center's registers (center tap at -6.2 ps). The center's hold
       budget takes its inputs as changing at its own clock arrival, and an
       ``SDFHx1`` alone takes 28.5 ps from clock to ``QN`` at FF.
     - none
     - No path was shown to fail. A register left south of the center's
       middle would bring the lower tap and its FF error back, and the tap
       report then lists it.
     - Run T17 (tap sinks and balance), the tap report
       (``make -f flow/vlsu/top.mk top-taps``) and the top's hold at FF in
       ``signoff run`` on run T18.
   * - DR-18
     - The trunk over the center on M7. The router's gcells are 0.57 um
       wide (run T17), which hold 8 or 9 M7 tracks at the 64 nm pitch, and
       the column's adjustment of 0.85 leaves one, which the trunk takes
       as a clock net routed first. The column, x = 157.89 to 158.46 um over
       the center's middle (158.409 um), lies clear of the top's M7 straps,
       whose nearest pairs span 153.20 to 154.38 um and 164.00 to
       165.18 um. With M7 open over whole partitions, nets dropped to M6
       inside the slices' inner edges and left 1,771 overflows (run T16),
       and a 10 um band over the center drew about 350 spine nets.
     - none
     - The trunk has its track, and the closed M7 over the partitions
       keeps other nets out of it. T14's detour round the center took
       60 ps.
     - Global routing of the trunk alone on T14's tree database, straight
       up M7 (91 um, against 178 um round the center without M8 in the
       range), and on run T18 the tap report's routed length per layer of
       each H-tree segment and the flat insertion delay.
   * - DR-19
     - Clock buffer behind each SRAM gate. An ``ICGx1`` driving the
       macro's 25 fF clock pin reached 0.46 ns of slew at SS (run S12),
       and the tree builder delayed the other branches to match it. The
       ``BUFx4f`` sits after the gate, so it switches only on accessed
       cycles and the SRAM clock power of the specification (Section 8.3)
       still holds. The later SRAM clock counts against hold at the SRAM
       inputs, which the center's ``fwd_bank_`` registers drive through
       stages 5 and 6.
     - none
     - In run S13 the worst slew is 0.282 ns, the mean insertion fell from
       359.5 to 268.4 ps at SS, the slice's hold is +6.5 ps at FF, and flat
       center-to-slice hold is +23.0 ps at FF (run T14).
     - ``signoff run`` on run S13 (``SIGNOFF PASS``), and flat timing on
       run T14.
   * - DR-20
     - Minimum reset. The specification split the six edges into two for
       the synchronizer, one for the distribution register, one for the
       capture and two for the fill. The synchronizer and the distribution
       register delay the reset without shortening it, so every stage is
       in reset for ``H - L`` edges, and the split would grow with a deeper
       synchronizer. The count that holds is the grant register's first
       reset at ``L + 3``, its idle grant through the five routing stages
       without reset by ``L + 8``, and the settings registers' first capture
       at ``H + 3``, not before ``L + 9``. The "up to two" unknown cycles
       stated for a shorter reset hold only for four or five edges. A
       three-edge reset leaves the 4-port settings unknown at ``H + 3`` to
       ``H + 5``.
     - low
     - The specification derives the six edges from the fill and gives
       the unknown cycles as the edges by which a reset falls short of six
       (Section 6). The RTL is unchanged.
     - ``make xcheck`` at 6 edges on the placed netlists of every level,
       and its bad input of 4 edges (two unknown cycles).
       ``make equivalence``, which proves that the reset mutants surviving
       the bench (run C9) change no port after a reset of 6 edges, and
       finds the difference of the delay-line mutant after 2 edges. Bench
       ``+test=start`` (a reset of 6 edges from a random start).
   * - DR-21
     - Removal of the center's 116 unread flip-flops. They had no reader,
       and the floorplan step had already removed them from every layout,
       so the outline (2,768 flip-flops at the floorplan, Minla-VLSU
       partition floorplans, Section 1), the chains and the timing stay as
       they were. Run C8, the first layout of the new RTL, missed the
       0.32 ns slew limit at scan-enable pins (21 at SS, up to 0.345 ns at
       FF). The specification still named ``40ca8ae`` as the last change to
       the RTL.
     - low
     - Repair aims 20% below the slew limit in the center as in the slice,
       and run C9 signs off with +10.2 ps of setup, +4.7 ps of hold and
       3,473.5 um2 of cells (C7: +9.9 ps, +4.8 ps and 3,477.6 um2). The
       specification names the change and its proof (Section 1).
     - ``make equivalence`` (the new center against the frozen RTL at every
       port, and a copy with one inverted output bit that must fail), and
       ``signoff run`` on run C9 (``SIGNOFF PASS``).
   * - DR-22
     - Repairs on the routed top. The trunk of run T18 went round the
       center after all (DR-18), since signal nets filled its one track,
       and 36 long nets between the south margin and the north strip,
       routed round the center on M2 to M5, missed the slew limit. The
       routed ECO (runs T19a to T19) guides the trunk straight up M7 over
       the center, routes those nets again with M7 open over the center,
       and blocks M3, M5 and M7 beside the partition sides while detailed
       routing runs, then removes the blockages. It also resizes the
       branch, tap and chain cells of the H-tree, which moves every
       partition's clock arrival by up to a few ps.
     - medium
     - T19 signs off with no router marker and no slew miss, and the flat
       insertion delay falls from 627.1 to 558.8 ps at SS. The tap balance
       leaves out the slew at each partition's clock pin, which the
       resized east taps made 4 ps worth at SS, so a last stage moves the
       west slice taps to RVT, found by flat timing, and the paths it made
       critical one threshold down: tap spread 8.1 ps at SS and 10.8 ps at
       FF in flat timing.
     - ``signoff run`` on run T19 (``SIGNOFF PASS``), flat timing and the
       tap report on T19, and the hand-off read-back (views within 7 ps of
       flat timing).

3 Release 1.1 plan
==================

The plan of release 1.1, an ECO on the layouts of release 1.0.1 that takes
the index of an indexed access as a signed offset, was reviewed like the
first plan, against the requirements and the plan only. Its findings are
listed in Table 3. The first four were found with the plan, the others in
its review. Each cover is the test or run that the plan adds for it.

Table 3. Findings on the release 1.1 plan

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - ECO-1
     - The ECO leaves the top's database as it is. A top ECO configuration
       whose frozen start is the released top's database then names the
       final layout itself as the start, and the frozen check cannot run.
     - high
     - The top's frozen start is the released top's final DEF.
     - The top's ECO sign-off run (``signoff/vlsu_eco.toml``) with its
       frozen check passing, and its figures (cells added, removed,
       resized and moved, nets rerouted) all zero in the ECO run record.
   * - ECO-2
     - A top sign-off that keeps the released macro paths and RTL list
       passes on release 1.0.1's slice. The levels check finds the old
       slice run by its GDS, the top's bench simulates the unsigned slice
       against the unsigned model, and DRC and LVS read the old GDS. With
       the window at 0x0001_0000, base 0x0001_0020 and index 16'hFFF0,
       release 1.1 performs the lane at 0x0001_0010, where the old bench
       expects a fault. Reading the new slice GDS into the released top's
       GDS overlays both slices in one cell.
     - high
     - The top's ECO configuration names the patched RTL, model and bench,
       the ECO slice's GDS, LEF and Liberty, and the report of the slice's
       ECO run. The top's GDS is streamed again from its DEF with the new
       slice GDS alone.
     - A signed-index case in the top's bench run that fails on the
       unpatched RTL, and the levels check of the top's ECO run naming
       the slice's ECO run.
   * - ECO-3
     - The bench's placed-access generator sets ``base = W - lift``, with a
       lift of up to 57,344, and ``index = lift + offset``. With signed
       indices every lane whose ``lift + offset`` is 32,768 or more falls
       below the window. About 32% of these accesses then fault in every
       lane, and about 37% of their lanes fault. The model agrees, so
       nothing fails, but the one-bank, replay, longest-loop, mid-store
       reset, mixed and start tests lose about a third of their work, and
       the workload's power reads about 15% low.
     - high
     - The bench patch keeps every generator in the signed range (a lift
       of at most 24,576), adds cases with the base above the window and
       negative indices into it, keeps separate cases below the window,
       and compares the workload's performed-lane count with release
       1.0.1's.
     - The workload's performed-lane figure equal to release 1.0.1's, the
       new directed cases, and the sign-bit mutant (the index zero-extended
       again) killed.
   * - ECO-4
     - The stream-out writes the date into every GDS, so a rebuilt GDS
       never equals R6's. A comparison of GDS hashes would fail on every
       start and tell nothing, and a result that is only recorded stops
       nothing, so in either case a start that is not release 1.0.1's
       would go unnoticed.
     - medium
     - The final database, netlist and DEF of each level are compared with
       the hashes recorded for R6, and the ECO stops on a mismatch.
     - The start comparison in make (``make eco-start``), seen to stop
       once on a changed database.
   * - ECO-5
     - The top's ECO configuration names the ECO slice's GDS, LEF and
       Liberty but not its netlist, and the top's database is unchanged. The
       top's netlist checks, the flat timing, the scan flush and the
       hand-off netlist and SPEF could then read release 1.0.1's slice. With
       the window at 0x0001_0000, base 0x0001_0064 and index 16'hFFFF,
       release 1.1 performs the lane at 0x0001_0063 and release 1.0.1
       faults it.
     - high
     - The top's sign-off reads a hardened slice by its LEF, Liberty, GDS
       and RTL, and the slice's run by the report that the configuration
       names; a ``netlist`` key there made ``signoff`` take the slice as a
       plain macro, which left it out of the levels check and counted no
       power for it, so the key was taken out again. The netlists are read
       where they matter: the own checks with flat timing, the scan flush,
       the four-state check, the power runs and the hand-off of release
       1.1 run in a tree (``eco/release_tree.sh``) whose slice is the ECO
       slice, with its sign-off extraction, and whose sources are the
       patched copy.
     - The top's ECO run, whose levels check names the slice's ECO run, and
       the own checks, the scan flush and ``make handoff`` in the release
       tree, whose manifest names the slice's ECO run.
   * - ECO-6
     - A signed-off layout is filled, so the routed slice has no free site.
       New cells can be placed only where fill is taken out, and fill that
       is put back under new names counts as removed and added start cells.
     - medium
     - The ECO takes out the fill, places the new cells with every start
       cell locked, fills again, and gives each new fill cell that lies
       exactly where an old one lay the old one's name. The fill counts are
       written down beside the logic counts, and the goals bound both.
     - The slice's ECO run, with its frozen figures and the fill counts in
       the ECO run record.
   * - ECO-7
     - The sign bit of each lane feeds every operand bit from 16 to 31, and
       a repair buffer added after the estimate was set would break the
       goal on the added cells.
     - medium
     - The estimate is the edit that the derivation gives, with the
       repair that the touched nets need stated as an allowance of its own
       before the run. Repair adds cells in free sites and resizes no
       register.
     - The slice's ECO run, its timing at edge 2 in the ECO run record,
       and its goals.
   * - ECO-8
     - The top's levels check also needs a run of the center, which the
       plan's two ECO configurations do not give, and a release build that
       runs release 1.0.1's sign-off again at every level takes longer than
       a session.
     - medium
     - ``make signoff`` signs off the center with its release 1.0.1
       configuration (its layout proven equal to R6's) and the two ECO
       levels, and leaves out release 1.0.1's own slice, top and release
       runs, which the hash comparison makes redundant.
     - ``make signoff`` of release 1.1 and its step times in the ECO run
       record.
   * - ECO-9
     - The top's frozen check compares its DEF with the database written
       from it and passes whatever GDS the stream read. A top GDS streamed
       with release 1.0.1's slice would pass that check.
     - medium
     - The top's GDS is streamed only by ``make eco-top-gds``, with the ECO
       slice's GDS as the one slice source. ``eco/gds_compare.py`` then
       compares the slice and center cells of the streamed GDS with the
       partitions' own GDS, instance by instance and layer by layer.
     - ``make eco-gds-check``, which also fails on release 1.0.1's top GDS
       against the ECO slice.
   * - ECO-10
     - The window test is made modulo 2^32. With the window at
       0xFFFF_E000, base 0x0000_0010 and index 16'hFFE0, the lane reaches
       0xFFFF_FFF0 and is performed, although a negative index took it
       below its base. A rule that says a negative index below the window
       faults would be wrong here.
     - medium
     - The specification, the interface and the integration datasheet say
       that addresses wrap modulo 2^32 and give this case.
     - The bench case ``signed_wrap``, with windows at the top and the
       bottom of the address space.
   * - ECO-11
     - CI runs the function checks of every level. The ECO levels' sources
       exist only once ``make`` has applied the patches, so a CI that does
       not apply them first fails.
     - medium
     - CI applies the patches (``make eco-copy``) before the ECO levels'
       function checks and the patched slice unit bench.
     - The CI run of the landing that adds the ECO configurations.
   * - ECO-12
     - The start comparison covers the databases, netlists and DEFs, but
       not the tools, the kit or the thread counts that made them. Another
       machine with another kit checkout could pass it and still stream
       another GDS.
     - low
     - The thread counts are set in the committed make files. The first
       step of ``make signoff`` (``eco/kit_check.sh``) hashes every file of
       the asap7 platform (the macros' views among them), the flow scripts,
       Yosys's data folder and the tools' executables against the record
       ``eco/kit.sha1``, and a missing, changed or new file fails the
       verdict, while the rebuild goes on so that the start check still
       judges the layouts. The record was written on this machine just
       before R10 started; the kits of R6, R7 and R8 were not hashed, and
       those builds are held by the start check alone.
     - ``make kit-check`` in R10, and ``make kit-check-bad`` in CI, which
       fails on a copy of the kit with a changed LEF, a removed and an
       added file.
