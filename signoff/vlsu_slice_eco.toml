# ============================================================================
# vlsu_slice_eco.toml : sign-off of the release 1.1 slice ECO
# ============================================================================

include = "signoff/vlsu_slice.limits.toml"
name    = "vlsu_slice_eco"
design  = "designs/vlsu_slice_eco.json"

# The patched RTL synthesized with the frozen settings, and the ECO layout
[files]
synth = "build/eco/flow/vlsu_slice/results/asap7/vlsu_slice/base/1_2_yosys.v"
odb   = "build/eco/flow/vlsu_slice/results/asap7/vlsu_slice/eco/6_final.odb"
gds   = "build/eco/flow/vlsu_slice/results/asap7/vlsu_slice/eco/6_final.gds"

# The start is the rebuilt release 1.0.1 slice, whose hashes make checks
# against R6 before the ECO runs
[frozen]
start  = "build/flow/vlsu_slice/results/asap7/vlsu_slice/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.1 changes only the address unit's edge 2 logic; the slice's abstract and tree stay those of release 1.0.1"

[[mode]]
name = "func"
sdc  = ["constraints/vlsu_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vlsu_slice.sdc"]

[[macro]]
name = "fakeram7_256x32"

# Port budgets of the Minla-VLSU specification, Section 9
[[timing.port]]
name      = "*"
input_ns  = [0.03, 0.25]
output_ns = [-0.03, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name     = ["rst_n", "slice_id*", "spine_*", "scan_en", "scan_in*"]
input_ns = [0.03, 0.30]

[[timing.port]]
name      = ["fwd_lane_*", "ret_bank_*"]
output_ns = [-0.03, 0.55]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after placement"

# Added to each SRAM instance, accessed or not: the remainder of 1.5 mW per
# accessed SRAM beyond 1.426 mW taken as one clock edge's energy (1.345 pJ)
# per access (Minla-VLSU specification, Section 8.3). The SRAM's Liberty
# charges 1.345 pJ on both edges of its gated clock, so the power check
# already counts 2.69 pJ per access, and this addition comes on top
[power]
macro_mw.fakeram7_256x32 = 0.074

# ECO goals, from the edit derived before the first ECO run (ECO run
# record, Section 1.3), with the allowances stated in Section 2 before run
# SE6. Fill is not counted. The cells are the edit's 548 and up to 40
# repair buffers on the touched nets. The nets are the 505 that go with the
# removed cells, the 151 start nets that gain or lose pins, the 548 new
# ones, the 121 scan enable nets that the route takes up again and up to 40
# repair nets, with 200 more for neighbours that the router moves (129 in
# SE4).
[[goal]]
figure = "cells_added"
max    = 588

[[goal]]
figure = "cells_removed"
max    = 505

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1565
