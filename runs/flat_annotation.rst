.. ==========================================================================
.. flat_annotation.rst : unannotated drivers in flat timing on R3
.. ==========================================================================

==================================
Unannotated drivers in flat timing
==================================

On R3's layouts the flat timing of the own checks reported 1,121 drivers
that no SPEF annotates, at every corner and mode, and the hand-off
read-back 185 in its views load and 1,121 in its flat load. Each is timed
with no wire. They were listed with ``report_parasitic_annotation
-report_unannotated`` and each was looked up in the routed DEF of its level
and in the sign-off SPEF. All of them fall in the two classes of Table 1,
and neither class has a wire.

Table 1. Unannotated drivers on R3 (flat timing and read-back)

==================  ===  =================  ======  ================  ===========
Class               Top  Slice (each of 4)  Center  Net in netlist    Wire in DEF
==================  ===  =================  ======  ================  ===========
dummy clock load    185  198                142     none              none
stitched SI buffer  0    0                  2       driver only       none
==================  ===  =================  ======  ================  ===========

The tree builder adds ``clkload`` cells as dummy loads on its leaf nets.
Only their input is connected, so the output has no net at any level. The
two center drivers are ``place4751`` and ``place4752``, which timing-driven
global placement put on nets ``_01176_`` and ``_01177_`` while the SI of
each flop still looped back from its own QN. Scan stitching, in the same
step, then moved those SI pins into the chain, and SI pins are the only
loads that it disconnects. The buffers' nets ``net4750`` and ``net4751``
have held the driver alone since ``3_3_place_gp.odb``, the resizer warns
about both at global routing (RSZ-0104), and the extraction writes no
``*D_NET`` for them.

No class with a wire was found. The SPEF names every routed net as the
netlist reads it. Its read gives no warning and no driver is partially
annotated. The tree builder's clock nets under kept modules, whose names
hold a slash that the routed DEF escapes
(``clknet_0_u_scoreboard/g_slot[0].slot_clk``), are annotated as well,
because the SPEF's divider is ``|``. No name mapping was therefore needed,
and no parasitics changed.

The classes are now named in ``scripts/unannotated_drivers.tcl`` by pin
pattern, with the state of the net that each requires and its reason. Flat
timing counts every class per level and fails
``unannotated_outside_classes`` on any other unannotated driver, naming
its net. The read-back applies the same classes to both of its loads and
fails a load with a driver outside them. Table 2 gives flat timing on R3
before and after the change (``scripts/own_checks.sh flat``).

Table 2. Flat timing on R3 before and after the classes (ps)

============  ======  ======  ======  ======  ===========  ===============
Run           Setup   Setup   Hold    Hold    Unannotated  Outside classes
              before  after   before  after   after        after
============  ======  ======  ======  ======  ===========  ===============
slow func     +10.2   +10.2   +27.3   +27.3   1,121        0
slow shift    +424.3  +424.3  +27.3   +27.3   1,121        0
fast func     +135.2  +135.2  +4.7    +4.7    1,121        0
fast shift    +445.2  +445.2  +4.7    +4.7    1,121        0
============  ======  ======  ======  ======  ===========  ===============

Apart from the new lines the reports of the four runs are unchanged, and
their effective SDC files are identical. The bad input of ``scripts/own_checks.sh bad``
cuts from the top's SS extraction the first ``*D_NET`` that a cell drives
and no port touches (``_000_``, the reset synchronizer's output, routed on
M1 to M4), and flat timing at SS in mode func fails on it:

.. code-block:: text

   flat slow_func: unannotated driver u_reset.u_sync.sync_out$_DFF_P_/QN of net _000_ is in no wireless class
   FAIL flat.slow_func.unannotated_outside_classes              1              0

The read-back check passed on a copy of R3's hand-off folder, with every
driver of both loads in the classes at SS and FF. On a copy whose
``vlsu_SS.spef`` was cut in the same way it failed both loads at SS and
named ``_000_`` in each log (``handoff-check: FAILED (2): views_SS
flat_SS``). That copy was made by hand, since the read-back has no
bad-input target.

The stitched SI buffers are named by instance, so a rebuilt center whose
buffers take other names fails the check until the class is updated. The
TT extraction was not read, since flat timing runs at SS and FF, but its
file is the same as the other two. Partially annotated drivers are
reported (none on R3) and not checked.

A clean build of release 1.0's commit on another machine reported 1,128
unannotated drivers flat and 192 in the views load of its read-back. Its
files were not at hand, so those drivers were not looked up. Both counts
are 7 above R3's, and the views load holds only the top's own drivers, so
the difference lies in that build's top, whose tree was built on another
placement. The top's dummy clock loads follow its tree (185 on R3, 190 on
R4 and R6), which fits that difference, but it was not shown.
