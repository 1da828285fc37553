.. ==========================================================================
.. runs.rst : table of the implementation runs
.. ==========================================================================

=====================
Minla-VLSU runs
=====================

Every implementation run is listed in Table 1, in the order made. Timing is
setup at the slow corner (SS, 0.63 V, 100 C) at 943 ps with scan flip-flops,
5% derates and 30 ps uncertainty. Up to T5 the clocks are ideal. From S6, C6
and T6 on, the figures after the tree are with propagated clocks, at the
stage named, and the final ones from the extracted parasitics of the routed
layout. Hold is the worst of the slow and fast corners. DRC is the router's
count at the end of detailed routing. A dot marks a figure that the run did
not produce. The records are ``placement.rst`` (S1 to S5, C1 to C5),
``floorplan.rst`` (outlines and pins), ``top_placement.rst`` (T1 to T5),
``routing.rst`` (from S6, C6 and T6, with the end-to-end runs E1, R1,
R2, R3, R4, R5, R6, R7, R8 and R10), ``replay_depth.rst``, the record "Unannotated
drivers in flat timing" (R3) and "Signed index offsets by ECO" (SE1 to
SE7, the slice ECO of release 1.1, Section 5 for R8 and R9, and Section 6
for R10). "Minla-VLSU releases" gives each release's run (R3, R6, R10, R11
and R12), what it closed and left open, the lock and size checks of
release 1.1.2 (Section 6.1), and the CI runs named in the README; the
routing record's Sections 17.6 and 17.7 hold R11's and R12's rebuilds, and
its Section 18 the margin and power of release 1.1 from R10's sign-off
runs.

Table 1. Runs

=====  ===========  ===========  ==========  =======  ========  ========  =====  ===========  =====================================
Run    Level        Stage        WNS (ps)    TNS      Hold      Overflow  DRC    Cell area    Note
=====  ===========  ===========  ==========  =======  ========  ========  =====  ===========  =====================================
S0     vlsu_slice   synthesis    .           .        .         .         .      .            41.7% SLVT, SLVT barred after
S1     vlsu_slice   placement    +161        0        .         .         .      3,281.9      flow rebuilt the netlist, discarded
S2     vlsu_slice   placement    +160        0        .         .         .      2,633.4      outline check failed (46.5%)
S3     vlsu_slice   global rt.   +178.8      0        +11.9     0         .      2,631.7      depth 4
S4     vlsu_slice   global rt.   +160.9      0        +12.0     0         .      2,901.7      depth 8; +155.4 at global route
S5     vlsu_slice   global rt.   +216.9      0        +11.8     0         .      2,897.8      pins moved; +168.0 at global route
C1     vlsu_center  global rt.   -76.3       -5,568   .         0         .      2,964.3      completion in one cycle
C2     vlsu_center  placement    -70.3       -4,702   .         .         .      3,716.2      ABC_AREA=1, dropped
C3     vlsu_center  placement    +1.8        0        .         .         .      3,268.8      outline check failed (60.2%)
C4     vlsu_center  global rt.   +6.7        0        +27.9     0         .      3,293.1      -13.4 at global route
C5     vlsu_center  global rt.   +51.6       0        +19.0     0         .      3,342.3      final RTL; +24.6 at global route
T1     vlsu         global rt.   -0.2        -0.2     .         327       .      .            early views
T2     vlsu         global rt.   -28.5       -41.4    .         0         .      .            halos over the channel
T3     vlsu         global rt.   +99.5       .        .         0         .      .            invalid views
T4     vlsu         global rt.   +5.5        0        .         0         .      .            11,866 top cells
T5     vlsu         global rt.   +31.3       0        .         0         .      .            slice pins moved, 11,583 cells
C6     vlsu_center  GDS          +6.3        0        +5.4      0         0      .            platform tracks; -5.1 before ECO
S6     vlsu_slice   tree         .           .        -15.3     .         .      .            RSZ-0060 at 3,586 hold buffers
S7     vlsu_slice   tree         .           .        .         .         .      .            5,032 hold buffers, stopped
S8     vlsu_slice   tree         .           .        .         .         .      .            5 ps margin, 3,889, stopped
S9     vlsu_slice   tree         .           .        .         .         .      .            scan order by clock group, 291
S10    vlsu_slice   routing      .           .        .         0         .      .            platform tracks, stopped
S11    vlsu_slice   GDS          +12.5       0        +6.3      0         4      .            SRAM spacing markers; +2.6 before ECO
C7     vlsu_center  GDS          +9.9        0        +4.8      0         0      3,477.6      signed off; +3.4 before ECO
S12    vlsu_slice   GDS          +14.7       0        +2.1      0         0      3,236.1      slew misses; SRAM rows apart
T6     vlsu         tree         -234.6      -1,278   .         .         .      .            GRT-0228 on scan_en, stopped
T7     vlsu         global rt.   +42.8       0        .         0         .      .            probe with S11 views, ideal clocks
T8     vlsu         tree         0 (met)     0        0 (met)   .         .      2,739.2      6,251 hold buffers; GRT-0228, stopped
T9     vlsu         global rt.   .           .        -142.8    0         .      .            repair stalled on scan links, stopped
T10    vlsu         routing      .           .        .         0         129    .            no repair at global route; stopped
T11    vlsu         GDS          -75.8       -474.1   -43.3     0         0      .            M6 straps cut back; -104.4 before ECO
E1     vlsu         GDS          -38.4       .        -76.5     0         0      2,846.8      make signoff, clean clone of 01c37a0
S13    vlsu_slice   GDS          +57.7       0        +6.5      0         0      3,220.6      SRAM clock buffers; signed off
T12    vlsu         global rt.   .           .        .         0         .      .            two top taps; stopped in repair
T13    vlsu         tree         0 (met)     0        +9.8      .         .      .            leaf balance; 5,038 hold buffers
T14    vlsu         GDS          -4.3        .        -16.8     0         0      2,631.2      scan order by branch; tap ECO
T15    vlsu         global rt.   .           .        -109.2    .         .      .            lower tap fed from the root; stopped
T16    vlsu         global rt.   .           .        .         1,771     .      .            port registers by their pins, M7 open
T16b   vlsu         global rt.   .           .        .         1,786     .      .            BUFx24 tap chains; stopped at 30 iter.
T16c   vlsu         global rt.   .           .        .         0         .      .            50 iterations; repair stalled, stopped
C8     vlsu_center  GDS          +9.7        0        +6.1      0         0      3,464.9      RTL without unread flip-flops; slew
C9     vlsu_center  GDS          +10.2       0        +4.7      0         0      3,473.5      slew margin 20%; signed off
T17    vlsu         global rt.   -45.2       .        .         0         .      .            C8 views; 5,210 hold buffers; stopped
T18    vlsu         GDS          -39.1       .        +5.5      0         14     .            C9 views, hold cells; trunk still round
T19a   vlsu         route ECO    -1.8        .        +8.1      .         42     .            marked nets routed again; trunk guided
T19b   vlsu         route ECO    +12.1       .        +8.1      .         15     .            long nets on M7 over the center
T19c   vlsu         route ECO    +8.9        .        +8.1      .         7      .            tap trim; side strips, 345 nets again
T19d   vlsu         tap ECO      -4.6        .        .         .         0      .            west slice taps RVT alone; sign-off setup
T19    vlsu         tap ECO      +17.4       0        +8.1      .         0      2,765.2      M7 strip 1 um inside; slew, tap ECO; signed off
R1     vlsu_slice   GDS          +57.7       0        +6.5      0         0      3,220.6      make signoff, clean clone; equal to S13
R1     vlsu_center  GDS          +10.2       0        +4.7      0         0      3,473.5      make signoff, clean clone; equal to C9
R1     vlsu         route ECO    -0.4        .        +1.2      0         5      2,837.9      new placement; DRT-1231, stopped
R2     vlsu_slice   GDS          +57.7       0        +6.5      0         0      3,220.6      make signoff, clean clone; equal to S13
R2     vlsu_center  GDS          +10.2       0        +4.7      0         0      3,473.5      make signoff, clean clone; equal to C9
R2     vlsu         GDS          +2.9        .        +8.1      0         0      2,764.8      new placement; tap flat ECO stopped; signed off
R3     vlsu_slice   GDS          +57.7       0        +6.5      0         0      3,220.6      make signoff, clean clone; equal to S13
R3     vlsu_center  GDS          +10.2       0        +4.7      0         0      3,473.5      make signoff, clean clone; equal to C9
R3     vlsu         GDS          +2.9        .        +8.1      0         0      2,764.8      equal to R2's top; release 1.0
R4     vlsu_slice   GDS          +57.7       0        +6.5      0         0      3,220.6      make signoff, clean clone; equal to S13
R4     vlsu_center  GDS          +10.2       0        +4.7      0         0      3,473.5      make signoff, clean clone; equal to C9
R4     vlsu         GDS          +12.8       .        +8.3      0         0      2,766.8      port registers by name; signed off
R5     vlsu_slice   GDS          +57.7       0        +6.5      0         0      3,220.6      layouts only, other path; equal to R4
R5     vlsu_center  GDS          +10.2       0        +4.7      0         0      3,473.5      layouts only, other path; equal to R4
R5     vlsu         GDS          +12.8       .        +8.3      0         0      2,766.8      layouts only, other path; equal to R4
R6     vlsu_slice   GDS          +57.7       0        +6.5      0         0      3,220.6      make signoff, clean clone; equal to R4
R6     vlsu_center  GDS          +10.2       0        +4.7      0         0      3,473.5      make signoff, clean clone; equal to R4
R6     vlsu         GDS          +12.8       .        +8.3      0         0      2,766.8      equal to R4's top; release 1.0.1
R7     vlsu_slice   GDS          +57.7       0        +6.5      0         0      3,220.6      layouts only, clean rebuild; equal to R6
R7     vlsu_center  GDS          +10.2       0        +4.7      0         0      3,473.5      layouts only, clean rebuild; equal to R6
R7     vlsu         GDS          +12.8       .        +8.3      0         0      2,766.8      layouts only, clean rebuild; equal to R6
SE1    vlsu_slice   ECO route    .           .        .         .         .      .            signed index; DRT-1231 on a scan enable
SE2    vlsu_slice   ECO route    .           .        .         .         .      .            pin_access first; DRT-1231 again
SE3    vlsu_slice   ECO route    .           .        .         .         .      .            -no_pin_access; DRT-1231 again
SE4    vlsu_slice   ECO GDS      +24.6       .        +6.8      .         0      .            scan enables again; 51 open, slew
SE6    vlsu_slice   ECO GDS      +65.8       .        +6.7      .         0      3,229.0      repair; 51 new nets without guides
SE7    vlsu_slice   ECO GDS      +64.4       0        +6.0      0         0      3,229.0      every new net routed; signed off (1.1)
R8     vlsu_slice   ECO GDS      +64.4       0        +6.0      0         0      3,229.0      make signoff 1.1, clean clone; equal to SE7 (verdict: Section 5)
R8     vlsu_center  GDS          +10.2       0        +4.7      0         0      3,473.5      rebuild equal to R6; signed off
R8     vlsu         GDS          +12.6       .        +8.3      0         0      2,766.8      R6's top with ECO slice views; signed off
R9     all          partitions   .           .        .         .         .      .            stopped at shutdown; nothing kept   
R10    vlsu_slice   ECO GDS      +64.4       0        +6.0      0         0      3,229.0      make signoff 1.1, clean clone; equal to R8
R10    vlsu_center  GDS          +10.2       0        +4.7      0         0      3,473.5      rebuild equal to R6; signed off
R10    vlsu         GDS          +12.6       .        +8.3      0         0      2,766.8      every step passed; release 1.1
R11    vlsu_slice   ECO GDS      +64.4       0        +6.0      0         0      3,229.0      make signoff 1.1.1, clean clone; = R10
R11    vlsu_center  GDS          +10.2       0        +4.7      0         0      3,473.5      rebuild equal to R6; signed off
R11    vlsu         GDS          +12.6       .        +8.3      0         0      2,766.8      every step passed; release 1.1.1
R12    vlsu_slice   ECO GDS      +64.4       0        +6.0      0         0      3,229.0      make signoff 1.1.2, clean clone; = R10
R12    vlsu_center  GDS          +10.2       0        +4.7      0         0      3,473.5      rebuild equal to R6; signed off
R12    vlsu         GDS          +12.6       .        +8.3      0         0      2,766.8      every step passed; release 1.1.2
=====  ===========  ===========  ==========  =======  ========  ========  =====  ===========  =====================================
