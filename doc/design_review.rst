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
     - Pin density by edge and layer of each partition (Minla-VLSU
       partition floorplans, Section 3), global route of the top (Minla-VLSU
       top placement runs) and the floorplan check in CI (pin sides).
   * - DR-3
     - 23,000 cells at about 0.14 um2 need 6,440 um2 at 50% utilization, an
       80.3 um square, not 78 um.
     - medium
     - The center is about 81 um square. All outlines are replaced by
       figures from the first synthesis.
     - Utilization in the floorplan check on the placed partitions.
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
     - Sign-off timing in ``shift``, and the scan shift simulation through
       every chain with a capture cycle.
   * - DR-8
     - The macro's Liberty charges 1.345 pJ on every clock edge whatever
       ``ce_in`` is, so 32 always-clocked macros draw 46 to 91 mW against
       24 mW for 16 accessed ones.
     - medium
     - Each SRAM's clock is gated by its chip enable. The remainder up to
       1.5 mW per accessed SRAM is added in the power settings.
     - Power and IR runs at each level on the workload, with the SRAM power
       per macro.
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
     - No change of structure. The port budgets count from the mean clock
       arrival at the port registers, as the sign-off timing measures them,
       and the specification says so. The insertion then does not count
       against the outputs, and input hold needs only the registers' skew.
     - Sign-off timing at the top (port budgets against the mean arrival,
       port register skew in the clocks check).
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
