.. ==========================================================================
.. interface.rst : Minla-VLSU ports, registers and ordering
.. ==========================================================================

=========================
Minla-VLSU interface
=========================

1 Top-level ports
=================

The top ``vlsu`` has the ports of Table 1. Every signal port lies on the
north edge. ``clk`` enters at the southwest corner. Lane ``i`` of a 16-lane
field occupies bits ``[W*i+W-1:W*i]`` for an element width ``W``.

Table 1. Ports of ``vlsu``

=================  ===  =====  ================================================
Port               Dir  Width  Function
=================  ===  =====  ================================================
``clk``            in   1      the only clock
``rst_n``          in   1      reset, active low, asynchronous at the pin
``req_valid``      in   1      request valid
``req_ready``      out  1      request ready, from a flip-flop
``req_opcode``     in   3      operation (Table 3)
``req_base``       in   32     element address of lane 0, or configuration
``req_stride``     in   32     signed stride in elements, or configuration
``req_index``      in   256    sixteen signed 16-bit offsets from the base
``req_wdata``      in   512    store data
``req_mask``       in   16     lane enables
``rsp_valid``      out  1      one pulse for each load, in acceptance order
``rsp_data``       out  512    load data, zero in lanes not performed
``rsp_fault``      out  16     enabled lanes outside the window
``scan_en``        in   1      scan shift enable
``scan_in``        in   104    scan chain inputs
``scan_out``       out  104    scan chain outputs (tied low before stitching)
=================  ===  =====  ================================================

2 Handshake and timing
======================

A request is transferred at a rising edge of ``clk`` at which ``req_valid``
and ``req_ready`` are both high. The request fields are sampled at that edge
only. ``req_ready`` does not depend on ``req_valid`` in the same cycle.
``req_ready`` stays high in a conflict-free stream at every replay depth, and
falls only when ``Q = 12 + D`` accesses hold credits (the specification,
Section 5.4).

``rsp_valid`` is high for one cycle per load, with ``rsp_data`` and
``rsp_fault`` valid in that cycle. There is no back-pressure. A conflict-free
load accepted at edge 0, with no access waiting ahead of it, has
``rsp_valid`` high after edge 17. An access's first grant is registered at
edge 5 after its acceptance, or at the edge after the last grant of the
access ahead of it if that is later, and its further grant cycles take the
edges that follow. A load's ``rsp_valid`` is high after edge ``g + 12``,
where ``g`` is the edge at which its last grant is registered. A
configuration packet takes no grant cycle (the specification, Section 5.4).
When ``rsp_valid`` is low, ``rsp_data`` and ``rsp_fault`` are zero.

The port budgets are 380 ps on every request input, 470 ps on ``req_ready``
and 425 ps on the response outputs, counted from the clock arrival at the
top-level register nearest the mean arrival of the top's own registers.

3 Operations
============

The opcodes are listed in Table 3 with the element address that lane ``i``
forms, modulo 2^32. An indexed access sign-extends each 16-bit index to
32 bits (``sext``), so a lane reaches from ``base - 32,768`` to
``base + 32,767``. Addresses, the window, the skew function and the bank
and word mapping are defined in the specification, Section 2.

Table 3. Opcodes

==============  =====================  ==========================  ========  =========
``req_opcode``  Operation              Address of lane ``i``       Credit    Response
==============  =====================  ==========================  ========  =========
3'b000          strided load           ``base + i * stride``       yes       yes
3'b001          indexed load           ``base + sext(index[i])``   yes       yes
3'b010          strided store          ``base + i * stride``       yes       no
3'b011          indexed store          ``base + sext(index[i])``   yes       no
3'b1xx          configuration packet   none                        no        no
==============  =====================  ==========================  ========  =========

Addresses are taken modulo 2^32. A lane that a negative index takes below
the window base is faulted like any other lane outside the window, and a
lane that wraps past 0 into a window at the top of the address space is
performed. Release 1.0.1 took the index as unsigned,
and the one outcome that differs from it is given in the Minla-VLSU
integration datasheet, Section 10.

4 Registers
===========

The block has no register that can be read. The configuration registers of
Table 4 are written by configuration packets, one copy in each slice, and
take effect for every access accepted after the packet.

Table 4. Configuration registers

==========  =====  ===========  ==============================  ==============
Register    Width  Reset        Written from                    Use
==========  =====  ===========  ==============================  ==============
``W``       19     0            ``req_base[31:13]``             window base
``R[0]``    9      9'h111       ``req_stride[8:0]``             bank bit 0
``R[1]``    9      9'h022       ``req_stride[17:9]``            bank bit 1
``R[2]``    9      9'h044       ``req_stride[26:18]``           bank bit 2
``R[3]``    9      9'h088       ``req_base[8:0]``               bank bit 3
==========  =====  ===========  ==============================  ==============

5 Requests that meet
====================

The outcome wherever requests meet on one address or resource is given in
Table 5. Each row is a directed case of the testbench.

Table 5. Outcomes

=========================================  ================================================
Case                                       Outcome
=========================================  ================================================
lanes of one access on one bank            served one per cycle in lane order; the
                                           response holds every lane
lanes of one store on one word             the highest-numbered lane's data remains
lanes of one load on one word              every such lane returns the word
store, then load of the same element       the load returns the stored data
load, then store of the same element       the load returns the data from before the store
store, then store of the same element      the second store's data remains
configuration between two accesses         the first uses the old ``W`` and ``S``, the
                                           second the new
store, configuration, load of the          the load reads the bank and word that the new
same element address                       ``S`` and ``W`` give; storage is physical and
                                           the configuration moves no data
enabled lane outside the window            not performed; ``rsp_fault`` set for a load,
                                           dropped for a store; ``rsp_data`` lane zero
access with no performed lane              one scoreboard cycle; a load gets a response
                                           with zero data
reset in mid-traffic                       accepted accesses that have not completed are
                                           dropped, and a dropped load gets no response
reset in mid-store                         the grants of the store registered at or before
                                           edge ``L - 5`` are written, and its later grants
                                           are not (``L`` of Table 8, grant edges as in
                                           Section 2)
transfer at the last edge before           accepted, then dropped by the reset
``req_ready`` falls for a reset
access in the first cycle after reset      accepted at edge ``H + 4`` of Table 8 and
                                           served normally
=========================================  ================================================

The order is never free, and every outcome above is exact.

6 Partition ports
=================

6.1 Slice
---------

``vlsu_slice`` has the ports of Table 6. ``j`` is the local lane or bank
(0 to 3) and ``q`` the middle subnetwork (0 to 3). A 9-bit word field of
port ``q`` occupies ``[9q+8:9q]``, a 32-bit field ``[32q+31:32q]``.

Table 6. Ports of ``vlsu_slice``

=====================  ===  =====  ====================================================
Port                   Dir  Width  Function
=====================  ===  =====  ====================================================
``clk``, ``rst_n``     in   1, 1   clock; reset from the top's synchronizer
``scan_en``            in   1      scan shift enable
``scan_in``            in   18     scan chain inputs
``scan_out``           out  18     scan chain outputs
``slice_id``           in   2      slice number ``s``, tied in the top
``spine_valid``        in   1      a request was accepted (edge 0)
``spine_opcode``       in   3      its opcode
``spine_base``         in   32     its base
``spine_stride``       in   32     its stride
``spine_index``        in   64     signed indices of lanes 4s to 4s+3
``spine_wdata``        in   128    store data of lanes 4s to 4s+3
``spine_mask``         in   4      mask bits of lanes 4s to 4s+3
``bank_num``           out  16     bank of each local lane (edge 3), 4 bits each
``bank_perf``          out  4      performed bit of each local lane (edge 3)
``route_launch``       in   4      local lanes granted (cycle 11)
``route_lane_set``     in   4      ``{bL, bU, a1, a0}`` settings
``route_bank_set``     in   4      ``{g1, g0, fL, fU}`` settings
``route_last``         in   1      last grant of the access: advance the queue head
``route_load``         in   1      the access is a load
``fwd_lane_valid``     out  4      element toward middle subnetwork ``q``
``fwd_lane_write``     out  4      its store flag
``fwd_lane_word``      out  36     its word
``fwd_lane_data``      out  128    its data
``fwd_bank_valid``     in   4      element from middle subnetwork ``q``
``fwd_bank_write``     in   4      its store flag
``fwd_bank_word``      in   36     its word
``fwd_bank_data``      in   128    its data
``ret_bank_valid``     out  4      read data toward middle subnetwork ``q``
``ret_bank_data``      out  128    its data
``ret_lane_valid``     in   4      read data from middle subnetwork ``q``
``ret_lane_data``      in   128    its data
``lane_valid``         out  1      collected response of one load (edge 16)
``lane_data``          out  128    data of lanes 4s to 4s+3
``lane_fault``         out  4      faulted bits of lanes 4s to 4s+3
=====================  ===  =====  ====================================================

6.2 Center
----------

``vlsu_center`` has the ports of Table 7. The port facing slice ``s`` of
middle subnetwork ``q`` has index ``n = 4s + q``, and slice ``s`` takes bits
``[4s+3:4s]`` of each route field.

Table 7. Ports of ``vlsu_center``

=====================  ===  =====  ====================================================
Port                   Dir  Width  Function
=====================  ===  =====  ====================================================
``clk``, ``rst_n``     in   1, 1   clock; reset from the top's synchronizer
``scan_en``            in   1      scan shift enable
``scan_in``            in   16     scan chain inputs
``scan_out``           out  16     scan chain outputs
``grant_lanes``        in   16     lanes granted in this cycle (edge 5)
``grant_bank``         in   64     bank of each lane, 4 bits each
``grant_last``         in   1      last grant of an access
``grant_load``         in   1      the access is a load
``route_launch``       out  16     grant of lane ``4s + j`` at bit ``4s + j`` (edge 10)
``route_lane_set``     out  16     slice ``s`` lane-side settings at ``[4s+3:4s]``
``route_bank_set``     out  16     slice ``s`` bank-side settings at ``[4s+3:4s]``
``route_last``         out  4      last flag, one copy per slice
``route_load``         out  4      load flag, one copy per slice
``fwd_lane_valid``     in   16     element entering port ``n``
``fwd_lane_write``     in   16     its store flag
``fwd_lane_word``      in   144    its word
``fwd_lane_data``      in   512    its data
``fwd_bank_valid``     out  16     element leaving port ``n``
``fwd_bank_write``     out  16     its store flag
``fwd_bank_word``      out  144    its word
``fwd_bank_data``      out  512    its data
``ret_bank_valid``     in   16     read data entering port ``n``
``ret_bank_data``      in   512    its data
``ret_lane_valid``     out  16     read data leaving port ``n``
``ret_lane_data``      out  512    its data
=====================  ===  =====  ====================================================

An idle cycle has ``grant_lanes`` and ``grant_last`` low. An access with no
performed lane has one cycle with ``grant_lanes`` zero and ``grant_last``
high.

In reset the center holds every switch straight. Its ``rst_n`` is sampled
low at edges ``L + 2`` to ``H + 1`` of Table 8. ``route_lane_set`` and
``route_bank_set`` are registered as zero at edges ``L + 3`` to ``H + 2``.
At edges ``L + 4`` to ``H + 3``, ``fwd_bank_word``, ``fwd_bank_data`` and
``ret_lane_data`` of each port ``n`` register the value that
``fwd_lane_word``, ``fwd_lane_data`` and ``ret_bank_data`` of the same port
held in the cycle before. The other outputs take their reset values with
every other stage.

7 Clock and reset
=================

``clk`` is the only clock, so no transfer crosses between clocks and none
needs a reset test of its own.

``rst_n`` must be low for at least six rising edges of ``clk``. It is
synchronized by two flip-flops in the top, and every stage behind the
channel takes it through one more register. A reset drops the accesses in
flight as given in Table 5, and keeps the SRAM contents otherwise. It clears
``req_ready``, ``rsp_valid``, ``rsp_data`` and ``rsp_fault``, and returns
``W`` and ``R`` to the values of Table 4. Table 8 gives the timing for
``rst_n`` sampled low at edges ``L`` to ``H - 1`` and high at edge ``H``.

Table 8. Reset timing

==========  ==================================================================
Edge        Registered at this edge
==========  ==================================================================
``L + 2``   ``req_ready`` low
``L + 3``   first reset value of every stage behind the channel, with
            ``rsp_valid``, ``rsp_data`` and ``rsp_fault`` zero
``H + 2``   last reset value
``H + 3``   every stage runs, ``req_ready`` high
``H + 4``   earliest transfer
==========  ==================================================================

When ``rst_n`` is sampled low again at edge ``H + 1``, ``req_ready`` stays low.
