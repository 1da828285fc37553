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

The RTL was frozen at commit ``40ca8ae``. After the freeze, an RTL change
needs a reason from a report, a review finding or a failing test, and gets a
run record in ``runs/``. One such change has been made since (commit
``e842cea``). The center's 116 flip-flops that nothing reads are removed
from the RTL, as the floorplan step already removed them from every layout,
and ``make equivalence`` proves the new center equal to the frozen one at
every port.

Release 1.1 is made as an ECO on the layouts of release 1.0.1, and its one
RTL change, the sign extension of the index (Section 2.2), is kept as a
patch in ``eco/`` that ``make eco-copy`` applies to a copy under
``build/``. The frozen RTL of release 1.0.1 stays in ``rtl/`` and still
builds.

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
* indexed: ``A(i) = base + sext(index[i])``, with ``index[i]`` a signed
  16-bit offset (-32,768 to +32,767) sign-extended to 32 bits

These are the rules of release 1.1. Release 1.0.1 took the index as
unsigned and zero-extended it, so indices 16'h8000 to 16'hFFFF, which
reached ``base + 32,768`` to ``base + 65,535`` there, reach
``base - 32,768`` to ``base - 1`` in release 1.1. Every other index
addresses as before.

The window holds 8,192 elements starting at the configured window base
``W``, whose low 13 bits are zero. A lane is *in the window* when
``A(i)[31:13] == W[31:13]``. A lane is *performed* when its mask bit is set
and it is in the window. A lane whose mask bit is set and that is outside the
window is *faulted*. A lane whose mask bit is clear is neither. The window
test is made on the address modulo 2^32. A negative index that takes a lane
below ``W`` therefore faults it, but with the window at the top of the
address space a negative index from a base near 0 can wrap into the window
(``W`` = 0xFFFF_E000, base 0x0000_0010 and index 16'hFFE0 reach
0xFFFF_FFF0, which is performed).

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
The bank is then the XOR of the offset's nibbles,
``b = a[3:0] ^ a[7:4] ^ a[11:8] ^ {3'b000, a[12]}``, in which offset bit
``p`` (0 to 11) reaches bank bit ``p mod 4`` and bit 12 reaches bank bit 0.

A strided access with stride ``2^k`` (``k`` = 0 to 9) whose base is a
multiple of ``16 * 2^k`` maps its 16 lanes to 16 different banks. Its lane
number ``i`` occupies offset bits ``a[k+3:k]`` with no carry into the other
bits, and those four bits reach four different bank bits. All 16 lanes then
lie in the window when lane 0 does. With any other base two lanes can meet
in a bank (stride 1 from base 1 puts elements 1 and 16 in bank 1), and the
scoreboard serves them in lane order on successive grant cycles
(Section 5.3).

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
``vlsu_slice``     4       lanes 4s to 4s+3 (address, configuration         19,000
                           registers, replay queues, collection), banks
                           4s to 4s+3 (two SRAMs each), forward stages 0,
                           1, 5 and 6 and their return mirrors
``vlsu_center``    1       routing computer, four forward and four return   23,000
                           4-port subnetworks (stages 2 to 4)
``vlsu``           1       channel registers, credit counter, scoreboard,   11,000
                           reset synchronizer and distribution, response
                           register, spine
=================  ======  ===============================================  ==========

The configuration registers ``W`` and ``R`` are kept in each slice rather
than in the top, because the bank computation of edge 3 reads them there
and the packet reaches every slice on the spine in acceptance order, which
lets a copy written at edge 3 serve exactly the accesses accepted after the
packet with no 55-bit path or matching delay from the top.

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

One mutant of the colouring survives every bench run: bit 0 of entry 3 of
lane 6's window inverted at one of its compares. An inverted bit 0 changes a
compare only between the two lanes of one stage-0 switch, or between equal
odd entries, where the other equal entry still names the minimum.
``make equivalence`` proves in two steps that the mutant changes no
setting. For every lane to bank permutation at the 16-port level's inputs,
every entry of lane 6's window has the colour of lane 6, so the window never
holds both lanes of one switch (case ``colour_perm_window3``). With that
rule, the mutant's settings equal the level's at each of the five compares
that it can hit (cases ``colour_window_k0`` to ``colour_window_k5``). Each
step has a bad input that its proof must find: a window entry taken from the
other colour, and bit 1 inverted in place of bit 0. That the completion
pairs every lane with one bank for every conflict-free grant is not proven
(k-induction was undecided after 25 minutes); the bench checks the routing
of every access in simulation.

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
2      slice       lane addresses in carry-save form, with the index
                   operand sign-extended to 32 bits, bits 5:0 resolved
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
credit, no queue entry and no grant cycle.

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
the same edges. Every flip-flop has a synchronous reset or none, because
ASAP7 scan flip-flops have no asynchronous reset.

Reset timing is counted in rising edges of ``clk``. Edge ``L`` is the first
at which the synchronizer's first stage samples ``rst_n`` low, and edge ``H``
the first at which it samples it high again, so ``rst_n`` is low for
``H - L`` edges. A change of ``rst_n`` close to a clock edge may be taken at
that edge or the next. ``req_ready`` is low after edge ``L + 2``, every
stage takes its reset value at edges ``L + 3`` to ``H + 2`` and runs from
edge ``H + 3``, at which ``req_ready`` rises unless ``rst_n`` is sampled low
again at edge ``H + 1``, and the earliest transfer is accepted at edge
``H + 4`` (Minla-VLSU interface, Section 7, Table 8). No transfer is
therefore accepted while the logic behind the channel is in reset.

The response register's data and fault bits take the reset too, unlike
other wide data registers, because ``rsp_data`` and ``rsp_fault`` must be
zero whenever ``rsp_valid`` is low, also after a reset edge that drops a
response.

A reset drops every accepted access that has not completed, so a load in
flight may get no response, and a store may be partly written: its grants
registered at or before edge ``L - 5`` are written and its later grants are
not (Minla-VLSU interface, Section 5, Table 5). It keeps the SRAM contents
otherwise, and returns ``W`` and ``R`` to their reset values.

``rst_n`` must stay low for at least six edges (``H - L >= 6``). The
synchronizer and the distribution register delay the reset but do not
shorten it, so every stage is in reset for exactly ``H - L`` edges. The
grant register takes its first reset value, an idle grant, at edge
``L + 3``. The routing computer's five stages that have no reset (edges 6
to 10 of Table 4, between the grant register and the 4-port settings
registers) hold that idle grant from edge ``L + 8``. The 4-port settings
registers are held in reset until edge ``H + 2`` and first capture at
``H + 3``, which must not come before ``L + 9``. After a shorter reset from power-up,
settings registers, and with them valid bits of the networks, are unknown
for as many cycles as the reset falls short of six edges. A reset of four
edges leaves the forward and return valid bits of the center and the
slices' return valid bits unknown for two cycles.

7 Clock, modes and scan
=======================

The clock ``clk`` has a period of 943 ps in mode ``func`` and 10 ns in mode
``shift``, with 30 ps setup and 8 ps hold uncertainty and no other clock.

7.1 Scan
--------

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

7.2 SRAM clocks
---------------

Each SRAM's clock is gated by its chip enable, because the macro's Liberty
charges 1.345 pJ of clock energy on every edge, rising and falling, whether
or not the macro is accessed. Read data is used only under a registered read-valid, because the
macro's output is unknown after a cycle without ``ce_in``.

Each SRAM of the slice gets a clock buffer (``BUFx4f``) behind its clock
gate, because the gate alone cannot drive the macro's clock pin within the
slew limit. The buffer toggles only when the gate is open, so the SRAM's
clock power still follows its accesses.

7.3 H-tree
----------

The H-tree is built by script ahead of the tree builder. Its trunk runs from
the ``clk`` pin at the south-west corner east along the south margin to the
middle column, and north up the middle column and over the center to the
root, just north of the center. The run over the center takes M7. The
global router is given one M7 gcell column over the center's middle with
one track left in it, which the trunk takes because clock nets are routed
first. M7 stays closed over the rest of the center and over the slices,
where a net coming down from M7 would meet the partitions' blocked M6.

From the root, a branch buffer in each vertical channel, near the center's
north edge, feeds the two slice taps of its side. The slice taps stand in
the vertical channels beside the slices' clock pins at the horizontal
channel, so the four slice taps are equidistant from the root.
Every partition has one tap. The center's clock pin lies beside the root,
so its tap is delayed by a chain of buffers placed in the top region.

The trunk, the branches and every other top clock net that drives no
register route on M6 and M7, ahead of the signal nets. Nets that drive
registers keep the platform's layers (M4 to M7). No clock net takes a
non-default rule, because with double width and spacing global routing
failed at the north strip.

The top's own registers hang on two taps fed from the root, and the tree
builder makes the trees behind them and their clock gates. The port tap, in
the middle of the north strip, serves the port registers (Section 8.2). The
upper tap, beside the root, serves the other registers north of the
center's middle. A lower tap on the trunk just south of the center would
serve those south of it, and is built only when the placement leaves a
register there.

7.4 Tap balance
---------------

Each partition's own tree is built with its layout, and its mean register
arrival behind its clock pin is written with its timing views at each
corner. The H-tree script then lengthens the center tap's chain until the
center's register arrival (tap arrival plus that mean) lies within 2 ps of
the slices' at both SS and FF, or as close to both as the cells allow. A
chain of small cells scales differently between the corners from a
partition's tree (FF takes 0.52 of the SS delay in a BUFx2 RVT chain and
0.65 in the partitions' trees), so the chain is built like those trees.
Each stage is a BUFx24-class LVT buffer (BUFx24, BUFx12f or BUFx4) with 0,
10, 20 or 30 um of wire to the next, whichever brings the larger of the two
corners' errors down most.

After the top's own trees are built, a BUFx2 goes in front of every leaf
driver whose registers arrive more than 10 ps before the latest leaf of its
tree, and each top tap is balanced in the same way to within 3 ps of the
partitions' mean arrival. A tap ECO on the routed top trims the taps again.
The limit on the spread of the five partition arrivals is 12 ps at every
corner.

8 Floorplan and power
=====================

8.1 Partitions and die
----------------------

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

The partition outlines follow from the first synthesis counts and the
target utilizations (slice 53%, center 50%), and are derived in Minla-VLSU
partition floorplans, Section 1. The slice is 105.84 um square and the
center 81.81 um square. Both outlines are locked goals of the sign-off, each
die area within 3% (slice 10,870 to 11,530 um2, center 6,490 to
6,890 um2). The floorplan check judges the utilization on the floorplan
database, after the scan swap and the tap cells and before placement adds
buffers, and passes it within 2 points of the target. The placed
utilization must not exceed 70%.

The die is derived from the partition outlines in Table 7.

Table 7. Die (um)

=========  ==============================================================  =======
Dimension  Sum                                                             Value
=========  ==============================================================  =======
width      slice 105.84 + vertical channel 11.70 + center 81.81 +           316.926
           vertical channel 11.70 + slice 105.84 = 316.89, rounded up
           to the site grid (0.054)
height     row margin 0.27 + south margin 2.70 + slice 105.84 +             233.01
           horizontal channel 2.16 + slice 105.84 + north strip 15.12 +
           pin margin 1.08
=========  ==============================================================  =======

Rows run from y = 0.27 to 231.93 um. The pin margin at the north edge has no
rows, so that no M5 or M7 strap reaches the pins. The south margin carries
the clock trunk east from its corner pin. The horizontal channel only gives
the slices' clock pins access, and it is kept narrow because each slice's
622 center pins (34 um from 2 um past its inner corner) must stay within the
center's half height of 40.9 um. The partitions' 1.08 um halos remove
every row of the horizontal channel, because repair buffers legalized there
left their wires boxed in by the partitions. The north strip holds the port
registers (Section 8.2) and carries the lane buses above the north slices
to their inner edges.

The floorplan step moves each partition onto its pin tracks (by up to 48 nm
in x and 192 nm in y) and centres the center on the horizontal channel. The
positions are listed in Table 8. The channels then measure 11.664 and
11.766 um (vertical) and 2.208 um (horizontal).

Table 8. Partition positions (lower-left corners, um)

==============  ===========  ========  ========
Instance        Orientation  x         y
==============  ===========  ========  ========
``u_slice0``    R0           0.000     111.168
``u_slice1``    MY           211.080   111.168
``u_slice2``    MX           0.000     3.120
``u_slice3``    R180         211.080   3.120
``u_center``    R0           117.504   69.120
==============  ===========  ========  ========

8.2 Port registers
------------------

Every register that a ``req_`` input feeds, or that drives ``rsp_`` or
``req_ready``, is a port register. These are the four spine copies of the
request (1,056 flip-flops), the response register (529), the first stages
of the access and load flags (2), the credit counter (5) and ``req_ready``,
1,593 in all. They are placed in the north strip under their pins before
global placement and held there while the rest is placed, so that every
request input and response output has a short wire. The registers of one
lane (its index, data, mask, response and fault bits, 82 registers) stand
under that lane's pins. Those of the fields shared by all lanes, and those
that meet pins of more than one group (281), stand under the middle group.
They take every other row of the strip, in columns from the mean position
of their pins eastwards.

Every port register must lie within 30 um (Manhattan) of the nearest pin
that it meets, which the floorplan check verifies on the placed top. The
port registers are clocked from the port tap (Section 7.3), which is
balanced like the upper tap to the partitions' mean arrival. The top's
hold repair may use the kit's hold cells (``HB1xp67`` to ``HB4xp67``),
because each request input reaches its register in about 15 ps and its hold
check carries the derates of two clock paths (Section 9.1).

8.3 Power
---------

Partitions route signals on M1 to M6 and carry their grid on M1, M2, M5 and
M6, with supply pins on M6. The top adds M7 for signals and the H-tree. M8 and
M9 carry power over the whole die, joined to the partitions' M6 pins through
M7. The static IR drop limit of 3% per rail is shared as 2% for the top and 1%
for each partition, with 1.5 mW counted for each accessed SRAM.

With its clock gated by ``ce_in``, an SRAM's clock pin toggles only in the
cycles in which it is accessed, and the power check counts each clock pin
at its own toggle rate. The SRAM's Liberty charges 1.345 pJ on the rising
and again on the falling edge of its clock pin, so each access draws
2.69 pJ of clock energy, 2.85 mW if it came on every cycle at 943 ps. The
power settings add 0.074 mW to every SRAM instance, accessed or not. That
figure was derived as the remainder of 1.5 mW beyond one edge's energy per
access (1.426 mW); it is kept so that the figures stay those of the
signed-off runs, and is listed as open in the README.

On the workload, each SRAM's clock gate is open on 48.1% of the cycles, and
the workload makes 15.4 SRAM accesses a cycle of the 16 that can be made
(the bench's 40,729 performed lanes in 2,645 cycles of the power check's
run, each lane one SRAM access). The lane queues' gated entry registers
are clocked on 4.9% of the cycles and the scoreboard's slot registers on
5.2%, and their clock power is counted at those rates. Each slice's SRAM
power is thus 11.06 mW of internal power (the two-edge clock energy at
48.1% of the cycles and the energy of the other pins), 1.03 mW of leakage,
0.11 mW of switching and the 0.59 mW added by the settings: 12.80 mW, and
51.2 mW for the 32 SRAMs.

The top's M8 and M9 straps are 2.0 um wide at a 10.8 um pitch per rail. The
chip feeds the M9 straps from bumps at a 43.2 um pitch per rail, on every
fourth strap of each rail, with the two rails' bumps alternating. Each bump
is taken as three feed points 8 um apart along its strap, for a pad of
about 16 um. Chip integration must provide feed points at least this dense.
``scripts/power_sources.py`` writes them for the sign-off's drop analysis.

On the sustained workload the block draws the power of Table 9, measured by
the power check of sign-off on the routed layouts of run R6 (release 1.0.1)
and R10 (release 1.1, whose slice is the ECO slice; R11 and R12, the
release runs of releases 1.1.1 and 1.1.2, gave the same figures), on the
basis above:
every clock pin at its own toggle rate, the SRAM's two-edge clock energy at
15.4 accesses a cycle, and 0.074 mW added to each SRAM. The SRAM share rests
on the typical-only SRAM model at both corners, so every figure is an
estimate.

Table 9. Power on the workload (mW)

==========  =========  =========  =========  =========  ===================
Level       TT, R6     SS, R6     TT, R10    SS, R10    Of it, SRAM (all)
==========  =========  =========  =========  =========  ===================
slice       24.17      22.34      24.30      22.45      12.80
center      20.28      16.58      20.28      16.58      0
top cells   18.32      14.98      18.29      14.96      0
block       135.29     120.93     135.77     121.32     51.20
==========  =========  =========  =========  =========  ===================

9 Port budgets
==============

Every port budget, at every level, counts from the clock arrival at one
reference register, as the sign-off timing measures it (``at_mean_arrival``
in the constraints). The reference is the level's register whose arrival,
taken midway between early and late, lies nearest the mean arrival of the
level's own registers at every corner. At the top the mean is taken over
the top's own registers only, since the partitions are timed there as
blocks. A maximum input delay is the time after that arrival at which the
partner's data reaches the pin. A maximum output delay is the time that the
partner needs after the pin, setup included.

9.1 Top ports
-------------

The vector core is clocked from the same cluster spine, so the insertion
delay does not count against the top's budgets. They are listed in
Table 10 and hold in both modes. Each input is driven by a
``BUFx4_ASAP7_75t_R`` and each output carries 10 fF.

Table 10. Top port budgets (ps)

===============================================  ===  =========  =========
Ports                                            Dir  Max delay  Min delay
===============================================  ===  =========  =========
``req_valid``, ``req_opcode``, ``req_base``,     in   380        0
``req_stride``, ``req_index``, ``req_wdata``,
``req_mask``
``scan_en``, ``scan_in``                         in   380        0
``req_ready``                                    out  470        0
``rsp_valid``, ``rsp_data``, ``rsp_fault``       out  425        0
``scan_out``                                     out  425        0
``rst_n``                                        in   470        none
===============================================  ===  =========  =========

``rst_n`` reaches only the first synchronizer stage. Its bound counts from
the clock's source with the clock latency left out, because against the
reference register it would also take in the insertion delay, and it has no
hold check, since the synchronizer resolves the release edge.

The sign-off also holds every register on a port path within 5% of the
period (47.2 ps) of the mean arrival at every corner. A request input's hold
is checked from the reference's early arrival to its register's late
arrival, so the 5% derates of both clock paths count against it, besides
the difference of the two arrivals.

9.2 Partition ports
-------------------

Each partition is constrained at its own level with the budgets of
Table 11. Every partition output comes straight from a flip-flop, so outputs
take most of the cycle outside.

Table 11. Partition port budgets (ps, against 943)

=============  ===============  =========  ==========  ==================
Partition      Ports            Input max  Output max  Reason
=============  ===============  =========  ==========  ==================
slice          ``spine_``       300        .           wire from north strip
slice          ``slice_id``     300        .           tied in the top
slice          ``rst_n``        300        .           synchronizer in the top
slice          ``bank_``        .          450         wire to the scoreboard
slice          ``route_``       250        .           center is adjacent
slice          ``fwd_lane_``    .          550         center stages 2 to 4
slice          ``fwd_bank_``    250        .           SRAM setup follows
slice          ``ret_bank_``    .          550         center return stages
slice          ``ret_lane_``    250        .           collection follows
slice          ``lane_``        .          450         wire to north strip
slice          scan             300        450         chains in the top
center         ``grant_``       300        .           top region is adjacent
center         ``rst_n``        300        .           synchronizer in the top
center         ``route_``       .          500         slice launch logic
center         ``fwd_lane_``    300        .           slice flop and wire
center         ``fwd_bank_``    .          500         slice stages 5, 6, SRAM
center         ``ret_bank_``    300        .           slice flop and wire
center         ``ret_lane_``    .          500         slice stages 1, 0
center         scan             300        450         chains in the top
=============  ===============  =========  ==========  ==================

The budgets of one crossing are not a split of the cycle. A crossing meets
setup when the sender's path from its register to its pin, the wire and the
receiver's path from its pin to its register fit in 913 ps (943 ps less the
30 ps uncertainty). The two budgets would guarantee that only if the
sender's output budget and the receiver's input budget added up to 913 ps
and the wire. They add up to less, as Table 12 shows, so each partition may
use part of the cycle that its partner's budget also counts on. The budgets
keep each side's logic at the pins short, and the wire and the margin that
the other side leaves are judged with both levels present. Flat timing
across both levels is therefore the check for setup at the crossings
between partitions. The crossings between the top and a partition are also
timed in the top's own sign-off, which sees the partitions through their
timing views.

Table 12. Budgets of the partition crossings (ps)

=================  ================  ======  =====  ===  ========================
Ports              Sender, receiver  Output  Input  Sum  Overlap (913 - sum)
=================  ================  ======  =====  ===  ========================
``fwd_lane_``      slice, center     550     300    850  63 and the wire
``ret_bank_``      slice, center     550     300    850  63 and the wire
``route_``         center, slice     500     250    750  163 and the wire
``fwd_bank_``      center, slice     500     250    750  163 and the wire
``ret_lane_``      center, slice     500     250    750  163 and the wire
=================  ================  ======  =====  ===  ========================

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

Table 13 derives the main figures. The top's own times count from the
reference register of Section 9.

Table 13. Derived figures

==============================  ======================================  ==========
Figure                          Derivation                              Value
==============================  ======================================  ==========
throughput                      64 B / 0.943 ns                         67.87 GB/s
load latency                    Table 4                                 17 cycles
queue entries                   12 + D, D = 8                           20
setup budget per cycle          943 - 30 uncertainty                    913 ps
top, request pin to register    943 - 30 - 380                          533 ps
top, register to ``rsp_`` pin   943 - 30 - 425                          488 ps
top, register to ``req_ready``  943 - 30 - 470                          443 ps
==============================  ======================================  ==========

11 Protocol models
==================

The scoreboard's replay and ordering rules were model-checked with Rumur
before the scoreboard RTL was written. ``make model`` runs both models outside
CI. Their runs are listed in Table 14, each on two threads.

Table 14. Protocol model runs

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
  edge at which ``route_last`` advances the slices' head (edge 11). An
  earlier release is safe only while the access that it admits, accepted on
  the next edge, writes its lane queue entry after the head advance. The
  release may therefore lead the advance by at most the edges from
  acceptance to the queue write. In the scaled model that is one edge, and a
  lead of two edges lets a conflict-free stream write into a full lane
  queue. At the real delays it is three edges, so a release at edge 8 with
  ``Q = 9 + D`` would also be safe by the same rule. The design keeps
  edge 11.
* ``req_ready`` is set from the synchronizer output, the distribution
  register and the credit rule together. Without the distribution register
  it rises one edge early.
* A transfer at the last edge with ``req_ready`` high before a reset is
  accepted and then dropped with no response.
* A store cut by a reset is written in whole grants, so exactly the lanes of
  its first k grants are written. Which grants these are is given in the
  Minla-VLSU interface, Section 5, Table 5.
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
