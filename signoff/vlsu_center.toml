# ============================================================================
# vlsu_center.toml : sign-off configuration of the center partition
# ============================================================================

include = "signoff/vlsu_center.limits.toml"
design  = "designs/vlsu_center.json"

[files]
synth = "build/flow/vlsu_center/results/asap7/vlsu_center/base/1_2_yosys.v"
odb   = "build/flow/vlsu_center/results/asap7/vlsu_center/base/6_final.odb"
gds   = "build/flow/vlsu_center/results/asap7/vlsu_center/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/vlsu_center.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vlsu_center.sdc"]

# Port budgets of the Minla-VLSU specification, Section 9
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.30]
output_ns = [-0.03, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["route_*", "fwd_bank_*", "ret_lane_*"]
output_ns = [-0.03, 0.50]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after placement"

# The slices around the center in its bench hold the SRAMs
[[macro]]
name = "fakeram7_256x32"

# The unit bench drives the grant inputs itself, checks every route_ output
# against a reference routing and raises the valid inputs in reset. It counts
# for coverage and mutants, but not at a release.
[[extra_bench]]
top      = "vlsu_center_tb"
files    = ["tests/unit/vlsu_center_tb.sv"]
plusargs = ["+seed=1 +verilator+rand+reset+2 +verilator+seed+1",
            "+seed=2 +verilator+rand+reset+2 +verilator+seed+2"]
