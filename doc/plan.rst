.. ==========================================================================
.. plan.rst : Minla-VLSU specification, floorplan and clocking
.. ==========================================================================

=============================
Minla-VLSU specification
=============================

1 Design
========

Minla-VLSU is the vector memory port of one DSP core in a 16-core baseband
SoC. It holds 32 KB in 16 banks of 512 words and serves one 16-lane access
per cycle at 1.06 GHz (943 ps) when no two lanes of the access meet in a
bank. That is 64 bytes per cycle, or 67.87 GB/s. A lane element is one 32-bit
complex sample (16-bit I and Q, which the port does not interpret).

An access passes these steps in order:

1. The request is registered at the north edge (channel register).
2. Each slice forms the element address of its four lanes, checks it against
   the window, computes bank and word, and writes every lane element into that
   lane's replay queue.
3. The scoreboard grants, once per cycle, every pending lane of the head
   access whose bank no lower-numbered pending lane of the same access uses.
   The other lanes stay pending for the next cycle.
4. The routing computer turns each grant into the 56 switch settings of a
   16-port Benes network by the looping algorithm.
5. Granted elements cross the forward network to the banks. Load data returns
   through the mirrored network, which applies the same settings in reverse.
6. Each slice collects the returned lanes of an access, and the top registers
   the 16 lanes as one response.

The block has one clock (``clk``) and one reset (``rst_n``). It is built in
ASAP7 with 32 ``fakeram7_256x32`` macros.

The RTL is frozen at commit ``40ca8ae``, the last change to ``rtl/``. After
the freeze, an RTL change needs a reason from a report, a review finding or a
failing test, and gets a run record in ``runs/``.

2 Operation
===========

2.1 Opcodes
-----------

The request opcode is decoded as listed in Table 1. Bit 0 selects indexed
addressing, bit 1 a store and bit 2 a configuration packet, so every code has
a meaning.

Table 1. Opcodes

==============  =====================  =========================
``req_opcode``  Operation              Response
==============  =====================  =========================
3'b000          strided load           one ``rsp_valid`` pulse
3'b001          indexed load           one ``rsp_valid`` pulse
3'b010          strided store          none
3'b011          indexed store          none
3'b1xx          configuration packet   none
==============  =====================  =========================

2.2 Addresses, window, bank and word
------------------------------------

Lane ``i`` (0 to 15) forms a 32-bit element address, modulo 2^32:

* strided: ``A(i) = base + i * stride``, with ``stride`` signed
* indexed: ``A(i) = base + index[i]``, with ``index[i]`` unsigned, 16 bits

The window holds 8,192 elements starting at the configured window base
``W``, whose low 13 bits are zero. A lane is *in the window* when
``A(i)[31:13] == W[31:13]``. A lane is *performed* when its mask bit is set
and it is in the window. A lane whose mask bit is set and that is outside the
window is *faulted*. A lane whose mask bit is clear is neither.

For a performed lane the element offset is ``a = A(i)[12:0]``, and

* bank ``b = a[3:0] XOR S(a[12:4])``
* word ``w = a[12:4]`` (9 bits) within the bank
* SRAM ``w[8]`` of the bank's two SRAMs, row ``w[7:0]``

The skew function ``S`` maps the nine middle bits ``m = a[12:4]`` to four
bits. Bit ``k`` of ``S(m)`` is the XOR of the bits of ``m`` selected by the
9-bit row mask ``R[k]``:

``S(m)[k] = ^(m & R[k])``

The reset rows are ``R[0] = 9'h111``, ``R[1] = 9'h022``, ``R[2] = 9'h044``
and ``R[3] = 9'h088``, which give ``S(m) = m[3:0] ^ m[7:4] ^ {3'b000, m[8]}``.
With these rows every power-of-two stride from 1 to 512 maps the 16 lanes of
an access in the window to 16 different banks.

2.3 Configuration packet
------------------------

A configuration packet sets ``W`` and ``R[0..3]`` for every access accepted
after it, and for none accepted before it. Its fields are listed in Table 2.
The other request fields are ignored. The 36 row bits are split over the
stride and the low base bits because the index and store-data fields are
delivered to each slice for its own lanes only.

Table 2. Configuration packet fields

=====================  ===========================
Request bits           Field
=====================  ===========================
``req_base[31:13]``    window base ``W[31:13]``
``req_stride[8:0]``    row mask ``R[0]``
``req_stride[17:9]``   row mask ``R[1]``
``req_stride[26:18]``  row mask ``R[2]``
``req_base[8:0]``      row mask ``R[3]``
=====================  ===========================

The reset window base is 0.

2.4 Storage and ordering
------------------------

The storage is addressed by bank and word. A configuration packet moves no
data, so after a change of ``S`` or ``W`` a load returns what its new bank
and word hold. The reference model keeps a physical array of 16 banks of 512
words.

These ordering rules are exact and the testbench checks each:

* Accesses take effect in acceptance order.
* Lanes of one access that meet in one bank are served in lane order, one
  grant cycle each. For a store in which several lanes write one word, the
  highest-numbered lane's data remains.
* A load of a word written by an earlier store returns that store's data.
  Several lanes of one load may read one word, and all return its data.
* ``rsp_valid`` pulses once for each load, in acceptance order, with no
  back-pressure. ``rsp_data`` lane ``i`` holds the element read for a
  performed lane and zero for any other lane. ``rsp_fault[i]`` is set for a
  faulted lane.
* An access with no performed lane still takes one scoreboard cycle, and a
  load of that kind still gets its response (data zero).
* Stores produce no response, and their faulted lanes are dropped without a
  report.

3 Partitions and units
======================

The block is split into three sign-off levels. Their contents are listed in
Table 3. Each unit is one module in one file. SRAMs, clock gates and
synchronizers are used only through ``vlsu_sram``, ``vlsu_clock_gate`` and
``vlsu_sync``.

Table 3. Partitions

=================  ======  ===============================================  ==========
Partition          Copies  Contents                                         Planned
=================  ======  ===============================================  ==========
``vlsu_slice``     4       lanes 4s to 4s+3 (address, replay queues,        19,000
                           collection), banks 4s to 4s+3 (two SRAMs
                           each), forward stages 0, 1, 5 and 6 and their
                           return mirrors
``vlsu_center``    1       routing computer, four forward and four return   23,000
                           4-port subnetworks (stages 2 to 4)
``vlsu``           1       channel registers, credit counter, scoreboard,   11,000
                           reset synchronizer and distribution, response
                           register, spine
=================  ======  ===============================================  ==========

The instances in the top are ``u_slice0`` to ``u_slice3`` and ``u_center``.
One ``vlsu_slice`` netlist serves all four positions. Its two-bit input
``slice_id`` is tied in the top to the slice number ``s``, and the slice
forms the lane numbers ``4s + j`` from it. The slice is synthesized and timed
with ``slice_id`` as an ordinary input.

4 Network
=========

4.1 Switch
----------

Every stage is built from 2x2 switches with inputs ``in0``, ``in1`` and
outputs ``out0``, ``out1``. Setting 0 (straight) passes ``in0`` to ``out0``
and ``in1`` to ``out1``. Setting 1 (cross) passes ``in0`` to ``out1`` and
``in1`` to ``out0``. The return network applies each switch backwards with
the same setting.

4.2 Topology
------------

The 16-port network has seven stages of eight switches. Lanes enter at
stage 0 and banks leave stage 6. Its recursive halves are the upper and lower
8-port subnetworks (U, L), and inside each the upper and lower 4-port
subnetworks, which gives four middle subnetworks ``q`` = 0 (UU), 1 (UL),
2 (LU) and 3 (LL).

Slice ``s`` holds these switches, with ``j`` the local lane and bank number:

=============  ========  ==========================  ==============================
Switch         Stage     Inputs (in0, in1)           Outputs (out0, out1)
=============  ========  ==========================  ==============================
``a0``         0         lanes 4s, 4s+1              ``bU.in0``, ``bL.in0``
``a1``         0         lanes 4s+2, 4s+3            ``bU.in1``, ``bL.in1``
``bU``         1         ``a0.out0``, ``a1.out0``    middle q=0 port s, q=1 port s
``bL``         1         ``a0.out1``, ``a1.out1``    middle q=2 port s, q=3 port s
``fU``         5         middle q=0, q=1 port s      ``g0.in0``, ``g1.in0``
``fL``         5         middle q=2, q=3 port s      ``g0.in1``, ``g1.in1``
``g0``         6         ``fU.out0``, ``fL.out0``    banks 4s, 4s+1
``g1``         6         ``fU.out1``, ``fL.out1``    banks 4s+2, 4s+3
=============  ========  ==========================  ==============================

Each middle subnetwork ``q`` in the center is a 4-port Benes network with
ports ``p`` = 0 to 3, where port ``p`` faces slice ``p`` on both sides:

=============  ========  ==========================  ==============================
Switch         Stage     Inputs (in0, in1)           Outputs (out0, out1)
=============  ========  ==========================  ==============================
``c0``         2         ports 0, 1                  ``d0.in0``, ``d1.in0``
``c1``         2         ports 2, 3                  ``d0.in1``, ``d1.in1``
``d0``         3         ``c0.out0``, ``c1.out0``    ``e0.in0``, ``e1.in0``
``d1``         3         ``c0.out1``, ``c1.out1``    ``e0.in1``, ``e1.in1``
``e0``         4         ``d0.out0``, ``d1.out0``    ports 0, 1
``e1``         4         ``d0.out1``, ``d1.out1``    ports 2, 3
=============  ========  ==========================  ==============================

4.3 Routing computer
--------------------

For each grant the routing computer first completes the partial permutation
by assigning the k-th lane that is not granted (in lane order) to the k-th
bank that no granted lane uses (in bank order). It then sets the network by
the looping algorithm, level by level. At the 16-port level the constraint graph
joins the two lanes of each stage-0 switch and the two lanes whose banks
share a stage-6 switch. Every loop is two-coloured, the lowest-numbered lane
of the loop taking the upper subnetwork. The routing computer finds each
lane's loop minimum by pointer doubling over the map
``f(i) = P^-1(P(i XOR 1) XOR 1)``, which steps two lanes along the loop, so
every loop is coloured in parallel. The 8-port, 4-port and 2-port levels repeat
the rule on the subnetwork permutations.

Any setting that routes every granted lane to its bank is correct. The
testbench checks the routing through the function only, including the longest
loop (lane ``i`` to bank ``(i+1) mod 16``) and random full permutations.

5 Pipeline
==========

5.1 Conflict-free load
----------------------

Every partition output is driven directly by a flip-flop. From the grant
onwards no stage ever stalls, so each partition matches switch settings to
data by fixed delays. Cycles are counted from the accepting edge (edge 0),
and cycle ``n`` ends at edge ``n``. The pipeline of a conflict-free load is
given in Table 4.

Table 4. Conflict-free load pipeline

=====  ==========  ===========================================================
Edge   Partition   Registered at this edge
=====  ==========  ===========================================================
0      top         channel register, drives ``spine_``
1      slice       spine input register
2      slice       lane addresses in carry-save form, bits 5:0 resolved
3      slice       bits 12:6, window check, bank and word, queue write,
                   configuration update, ``bank_`` outputs
4      top         head access of the scoreboard (performed vector, conflict
                   matrix, banks)
5      top         grant register, drives ``grant_``
6      center      lane ranks of the grant and counts of the free banks
7      center      completed permutation, its inverse and the first loop step
8      center      pointer doubling over the 16-port loops
9      center      16-port colours, stage 0 and 6 settings, 8-port
                   subnetwork permutations
10     center      8-port level, stage 1 and 5 settings, ``route_`` outputs
11     slice       queue read under the launch mask, stages 0 and 1,
                   ``fwd_lane_`` outputs, head advance on the last grant
12     center      stages 2 to 4, ``fwd_bank_`` outputs
13     slice       stages 5 and 6 drive the SRAM pins, and the SRAM and
                   its registered read-valid capture
14     slice       SRAM read data, return stages 6 and 5, ``ret_bank_``
15     center      return stages 4 to 2, ``ret_lane_``
16     slice       return stages 1 and 0, lane collection, ``lane_``
17     top         response register, ``rsp_valid``
=====  ==========  ===========================================================

``rsp_valid`` of a conflict-free load rises 17 cycles after its accepting
edge, against the limit of 20. The split of the routing computer over edges
6 to 10 is internal to the center. Only its latency of five cycles from
``grant_`` to ``route_`` is fixed. The 4-port and 2-port levels set only the
center's own stages 2 to 4, so they are computed in cycle 11 into the
register that delays those settings to cycle 12.

5.2 Settings delays
-------------------

The center drives ``route_`` at edge 10 with all settings of one grant. Each
partition delays them locally to meet its data, as listed in Table 5.

Table 5. Settings use

==========================  ========  ==========================
Settings                    Used in   Registers after ``route_``
==========================  ========  ==========================
stages 0, 1 (slice)         cycle 11  0
stages 2 to 4 (center)      cycle 12  1
stages 5, 6 (slice)         cycle 13  2
return stages 6, 5 (slice)  cycle 14  3
return stages 4 to 2        cycle 15  4
return stages 1, 0 (slice)  cycle 16  5
==========================  ========  ==========================

5.3 Scoreboard
--------------

The grant loop closes in one cycle in the top. Its state is the pending
vector ``P`` and the conflict matrix ``C`` of the head access, where
``C[i][j]`` (``j < i``) is set when lanes ``i`` and ``j`` are performed and
have one bank. Each cycle with a head access the grant is

``G[i] = P[i] & ~|(P[j] & C[i][j], j < i)``

and ``P`` becomes ``P & ~G``. When that is empty the grant is the access's
last, and the next access's performed vector and conflict matrix are loaded in
the same cycle, so a conflict-free stream issues one grant per cycle. Bank
numbers and performed vectors that arrive while the head access replays wait
in the scoreboard queue of ``Q - 1`` entries (Section 5.4). It never needs a
``Q``-th entry, because a non-empty queue implies a head that holds a credit.
The head keeps the conflict matrix as 120 registered pair bits, so that the
grant is AND-OR logic of the pending vector alone.

5.4 Replay depth and credits
----------------------------

Each lane queue holds ``Q = 12 + D`` entries. The credit counter in the top
counts accesses from their accepting edge until the edge at which the slices
advance their queue head past them, which is edge 11 of the access's last
grant (six edges after the grant register). In a conflict-free stream an
access holds its credit for 11 edges. ``req_ready`` is a flip-flop, and it is
set for the next cycle only while fewer than ``Q`` credits are held after the
current edge, so a stream needs ``Q >= 12`` and the first 12 entries are its
conflict-free occupancy. The replay depth ``D`` is the number of further
accesses that may wait behind a conflicting one. Configuration packets take no
credit and no queue entry.

``D`` is the constant ``REPLAY_DEPTH`` of the package ``vlsu_pkg`` (planned
4, allowed 2 to 8, set to 8), so that the top and the hardened slice always
agree on it without a parameter override. Conflict-free throughput does not
depend on it. Its value is set from the first synthesis counts (Replay depth
from the counts).

The lane queues of one slice share their write pointer and head. Every access
takes one entry in each of the slice's four queues, performed or not. An
entry holds the faulted bit, the 9-bit word and the 32-bit element, and the
store flag of the access is kept once for the slice's four lanes. Lanes that
are not performed are never launched, so they need no bit of their own. Each
entry is written through its own clock gate.

6 Reset
=======

``rst_n`` is asynchronous at the pin and active low. It is synchronized in
the top by ``vlsu_sync`` (two flip-flops). The synchronizer output resets the
``req_ready`` flip-flop directly and drives the ``rst_n`` input of every
partition. Every other stage, in the top and in each partition, takes the
reset through one more register, so that all stages enter and leave reset on
the same edge, one edge after ``req_ready`` has fallen, and ``req_ready``
rises one edge after that. No transfer is therefore accepted while the logic
behind the channel is in reset. Every flip-flop has a synchronous reset or
none, because ASAP7 scan flip-flops have no asynchronous reset.

The response register's data and fault bits take the reset too, unlike
other wide data registers, because ``rsp_data`` and ``rsp_fault`` must be
zero whenever ``rsp_valid`` is low, also after a reset edge that drops a
response.

A reset drops every accepted access that has not completed, so a load in
flight may get no response, and a store may be partly written. It keeps the
SRAM contents otherwise, and returns ``W`` and ``R`` to their reset values.

``rst_n`` must stay low for at least six rising edges of ``clk``. Two are
for the synchronizer, one for the distribution register and one for the
stages to capture their reset values. The other two let the routing
computer's five stages that have no reset (between the grant register and
the 4-port settings registers) fill with idle grants while the settings
registers are still held in reset. After a shorter reset from power-up, the
forward and return valid bits of the center and the slices' return valid
bits are unknown for up to two cycles. When ``rst_n`` falls before rising
edge 1, ``req_ready`` is low after edge 3 and every stage takes its reset
value at edges 4 to 9. When ``rst_n`` rises before rising edge 1, the stages
take their last reset value at edge 3, run from edge 4, and ``req_ready`` is
high after edge 4, so the first transfer is accepted at edge 5. A release
that misses the synchronizer's setup moves each of these one edge later.

7 Clock, modes and scan
=======================

The clock ``clk`` has a period of 943 ps in mode ``func`` and 10 ns in mode
``shift``, with 30 ps setup and 8 ps hold uncertainty and no other clock.

Scan chains are stitched after placement, stay inside one partition and hold
at most 300 flip-flops each. Scan ports are declared in the RTL of every level
with outputs tied low. Their widths are listed in Table 6.

Table 6. Scan ports

===============  =================  ========================================
Level            ``scan_in`` width  Top ``scan_in`` bits
===============  =================  ========================================
``vlsu_slice``   18                 ``[18s+17:18s]`` for ``u_slice<s>``
``vlsu_center``  16                 ``[87:72]``
``vlsu`` own     16                 ``[103:88]``
``vlsu``         104                all
===============  =================  ========================================

ASAP7 scan flip-flops have only an inverted output, so chains invert between
cells. Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``vlsu_clock_gate``, with
their test enable on ``scan_en``. In ``func``, ``scan_en`` is held at 0 by case
analysis. In ``shift`` it is a constrained input timed at 10 ns, and it must
settle one shift period before a capture edge.

Each SRAM's clock is gated by its chip enable, because the macro's Liberty
charges 1.345 pJ of clock energy on every edge whether or not the macro is
accessed. Read data is used only under a registered read-valid, because the
macro's output is unknown after a cycle without ``ce_in``.

The H-tree runs from the ``clk`` port at the southwest corner east through
the south margin, north up the middle column and over the center to a root
just north of it. A branch buffer in each vertical channel feeds the two
slice taps at the horizontal channel, so the four slice taps are
equidistant from the root. The trunk and every other top clock net that
drives no register route on M6 and M7, ahead of the signal nets, so the run
over the center takes M7. Nets that drive registers keep the platform's
layers (M4 to M7). No clock net takes a non-default rule, because with
double width and spacing global routing failed at the north strip.

The top's own registers hang on two taps. The upper tap, beside the root,
serves those north of the center's middle (the north strip and the top
region), and the lower tap, on the trunk just south of the center, serves
the south region. Each SRAM of the slice gets a clock buffer behind its
clock gate, since the gate alone cannot drive the macro's clock pin within
the slew limit.

Each partition's own tree is built with its layout, and its mean register
arrival behind its clock pin is written with its timing views at each
corner. The H-tree script then adds delay buffers in front of the center
tap until the center's register arrival (tap arrival plus that mean) lies
within 2 ps of the slices' at both SS and FF, or as close to both as the
cells allow, since a delay chain and a partition's tree scale differently
between the corners. Each chain cell is the type (BUFx2 to BUFx24, RVT or
LVT) that brings the larger of the two corners' errors down most. After
the top's own trees are built, the two top taps are balanced in the same
way to the partitions' mean arrival. The limit on the spread of the five
partition arrivals is 12 ps at every corner.

Top port delays count from the mean clock arrival at the port registers, as
the sign-off timing does (``at_mean_arrival``), because the vector core is
clocked from the same cluster spine. The insertion delay therefore does not
count against the 425 ps and 470 ps output budgets, and the request inputs
need no hold delay beyond the skew of their registers.

8 Floorplan and power
=====================

The vector core abuts the north edge, and every signal pin of the top lies
there, in lane order. The center stands in the middle column across the
horizontal channel, so that the inner vertical edge of every slice faces it.
The slices are placed as ``u_slice0`` (northwest, R0), ``u_slice1``
(northeast, MY), ``u_slice2`` (southwest, MX) and ``u_slice3`` (southeast,
R180). Each slice's center-facing pins lie on its inner vertical edge next to
its inner corner, in every orientation. The south slices reach the north edge
through the vertical channels beside the center, which are at most 12 um
wide.

Each slice holds eight SRAMs (8.36 x 42 um) in columns at its outer edge,
flush with the core edge, with their pin edges (M4, left side) facing the
bank-side logic across a routing channel.

Partitions route signals on M1 to M6 and carry their grid on M1, M2, M5 and
M6, with supply pins on M6. The top adds M7 for signals and the H-tree. M8 and
M9 carry power over the whole die, joined to the partitions' M6 pins through
M7. The static IR drop limit of 3% per rail is shared as 2% for the top and 1%
for each partition, with 1.5 mW counted for each accessed SRAM.

With its clock gated by ``ce_in``, an SRAM draws its Liberty clock energy of
1.345 pJ only when accessed, which is 1.426 mW at 943 ps. The remaining
0.074 mW per access is added to every SRAM instance in the power settings.
That is an upper bound, since at most half of the SRAMs are accessed in any
cycle.

The top's M8 and M9 straps are 2.0 um wide at a 10.8 um pitch per rail. The
chip feeds the M9 straps from bumps at a 43.2 um pitch per rail, on every
fourth strap of each rail, with the two rails' bumps alternating. Each bump
is taken as three feed points 8 um apart along its strap, for a pad of
about 16 um. Chip integration must provide feed points at least this dense.
``scripts/power_sources.py`` writes them for the sign-off's drop analysis.

The outlines follow from the first synthesis counts and the target
utilizations (slice 53%, center 50%) and are derived in Minla-VLSU
partition floorplans, Section 1.

9 Port budgets
==============

Each partition is constrained at its own level with the budgets of Table 7.
A maximum input delay is the time after the clock at which the partner's data
reaches the pin. A maximum output delay is the time that the partner needs
after the pin, setup included. Every partition output comes straight from a
flip-flop, so outputs take most of the cycle outside.

Table 7. Partition port budgets (ps, against 943)

=============  ===============  =========  ==========  ==================
Partition      Ports            Input max  Output max  Reason
=============  ===============  =========  ==========  ==================
slice          ``spine_``       300        .           wire from north strip
slice          ``slice_id``     300        .           tied in the top
slice          ``bank_``        .          450         wire to the scoreboard
slice          ``route_``       250        .           center is adjacent
slice          ``fwd_lane_``    .          550         center stages 2 to 4
slice          ``fwd_bank_``    250        .           SRAM setup follows
slice          ``ret_bank_``    .          550         center return stages
slice          ``ret_lane_``    250        .           collection follows
slice          ``lane_``        .          450         wire to north strip
center         ``grant_``       300        .           top region is adjacent
center         ``route_``       .          500         slice launch logic
center         ``fwd_lane_``    300        .           slice flop and wire
center         ``fwd_bank_``    .          500         slice stages 5, 6, SRAM
center         ``ret_bank_``    300        .           slice flop and wire
center         ``ret_lane_``    .          500         slice stages 1, 0
=============  ===============  =========  ==========  ==================

Hold at the crossings between partitions is budgeted as follows. Each output
holds its value for at least 30 ps after the partition's own clock arrival
(``set_output_delay -min -30``). The center times its inputs for hold with a
minimum input delay of 0, so 30 ps covers an arrival difference of up to
30 ps beyond its own hold repair. The slice takes the partners' 30 ps as its
minimum input delay, which saves hold buffers on its inputs. The tap spread
(12 ps) and the partitions' own skew are then not covered at the slice
inputs by the budget, and flat timing across both levels, which reports
these crossings separately, decides them.

10 Margins
==========

Table 8 derives the main figures.

Table 8. Derived figures

=======================  ======================================  ==========
Figure                   Derivation                              Value
=======================  ======================================  ==========
throughput               64 B / 0.943 ns                         67.87 GB/s
load latency             Table 4                                 17 cycles
queue entries            12 + D, D = 8                           20
setup budget per cycle   943 - 30 uncertainty                    913 ps
output budget, ``rsp_``  943 - 30 - 425                          488 ps
output budget, ready     943 - 30 - 470                          443 ps
=======================  ======================================  ==========

11 Protocol models
==================

The scoreboard's replay and ordering rules were model-checked with Rumur
before the scoreboard RTL was written. ``make model`` runs both models outside
CI. Their runs are listed in Table 9, each on two threads.

Table 9. Protocol model runs

========  ========  ==========================================  ========  ==========  ======
Run       Model     Size                                        Delays    States      Time
========  ========  ==========================================  ========  ==========  ======
messages  messages  2 lanes, 2 banks of 2 words, Q = 2,         none      7,338,852   197 s
                    3 requests and 1 reset per path
replay    pipeline  3 lanes in 3 slices, 2 banks, D = 0         scaled    533,150     132 s
reset     pipeline  2 lanes, 2 banks, D = 0, reset at any edge  scaled    305,680     23 s
stream    pipeline  1 lane, conflict-free only, Q = 12          real      1,456,683   24 s
tight     pipeline  as stream with Q = 11, expected to fail     real      152,037     1 s
========  ========  ==========================================  ========  ==========  ======

The message model follows each access as messages between the units, from
acceptance against credits to the response, with configuration packets and
one reset per path. A message that a unit does not expect stops the run. It
checks ownership (credits equal the accesses holding entries, at most Q),
data against a physical array updated in acceptance order, response order,
and drain. The pipeline model steps the top's tables one edge at a time: the
reset synchronizer and distribution register, ``req_ready``, the credit
counter and its release delay, the scoreboard queue, the head's pending vector
and conflict matrix, the grant register, and the slices' write pointers,
heads and launched bits. It checks queue bounds, grant order, one last grant
and one launch per lane per access, the reset edges and a conflict-free
stream at the real delays. Scaled runs use one address, route and release
stage, so an access holds its credit for 5 edges and ``Q = 6 + D``. The ready
rule has the same form at every scale.

The models fixed these rules, which the RTL follows:

* An idle head takes ``bank_`` at edge 4. A busy head takes the next access
  at the edge of its last grant, from the scoreboard queue when that holds an
  entry and from ``bank_`` otherwise. The queue then never holds more than
  ``Q - 1`` entries.
* ``bank_`` has no valid bit. The top forms the access and load flags from
  its channel register, delayed to edge 3.
* The credit is released from the top's own delay of ``grant_last`` on the
  edge at which ``route_last`` advances the slices' head. Two or three edges
  earlier, a stream writes into a full lane queue. One edge earlier passes,
  so edge 8 with ``Q = 9 + D`` would also be safe. The design keeps edge 11.
* ``req_ready`` is set from the synchronizer output, the distribution
  register and the credit rule together. Without the distribution register
  it rises one edge early.
* A transfer at the last edge with ``req_ready`` high before a reset is
  accepted and then dropped with no response.
* A store cut by a reset is written in whole grants, so exactly the lanes of
  its first k grants are written, for some k.
* The launched bits serve only to check that each lane leaves once, so they
  are assertion state.
* A full lane queue and a conflict at the head are handled at ``D = 0``. The
  replay depth only sets how many extra grant cycles a stream absorbs before
  ``req_ready`` falls.

The models leave out the data path of the pipeline, the network and the
routing computer (a single pass-through step in the message model), the
window as a variable (each lane is fixed inside or outside), free data values,
more than one reset per path in the message model, synchronizer
metastability, and conflicts at the real delays, whose run passed 16 million
states and was cut to the scaled runs above. The bound of ``Q - 1`` on the
scoreboard queue is held as an invariant but not reached, because three lanes
replay too briefly.

Each counterexample met while writing the models is kept in
``tests/cases/protocol/`` and has a bench case. Two conflict-free loads at
edges 0 and 1 after an idle period respond after edges 17 and 18, or 18 and 19
when the first replays once, and a conflict-free stream keeps ``req_ready``
high at replay depths 2 and 8.
