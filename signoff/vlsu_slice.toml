# ============================================================================
# vlsu_slice.toml : sign-off configuration of the slice partition
# ============================================================================

include = "signoff/vlsu_slice.limits.toml"
design  = "designs/vlsu_slice.json"

[files]
synth = "build/flow/vlsu_slice/results/asap7/vlsu_slice/base/1_2_yosys.v"
odb   = "build/flow/vlsu_slice/results/asap7/vlsu_slice/base/6_final.odb"
gds   = "build/flow/vlsu_slice/results/asap7/vlsu_slice/base/6_final.gds"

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

# Remainder of 1.5 mW per accessed SRAM beyond its Liberty clock energy,
# derived in the Minla-VLSU specification, Section 8
[power]
macro_mw.fakeram7_256x32 = 0.074
