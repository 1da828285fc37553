# ============================================================================
# vlsu.toml : sign-off configuration of the top level
# ============================================================================

include  = ["signoff/vlsu.limits.toml", "signoff/vlsu_sources.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/flow/vlsu/results/asap7/vlsu/base/1_2_yosys.v"
odb   = "build/flow/vlsu/results/asap7/vlsu/base/6_final.odb"
gds   = "build/flow/vlsu/results/asap7/vlsu/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/vlsu.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vlsu.sdc"]

[[macro]]
name = "fakeram7_256x32"

# Hardened partitions, with abstract and views written by
# flow/vlsu/abstract.tcl from each partition's routed database, one session
# a corner
[[macro]]
name = "vlsu_slice"
lef  = "build/flow/blocks/vlsu_slice.lef"
gds  = "build/flow/vlsu_slice/results/asap7/vlsu_slice/base/6_final.gds"
lib  = { slow = "build/flow/blocks/vlsu_slice_slow.lib", typical = "build/flow/blocks/vlsu_slice_typical.lib", fast = "build/flow/blocks/vlsu_slice_fast.lib" }

[[macro]]
name = "vlsu_center"
lef  = "build/flow/blocks/vlsu_center.lef"
gds  = "build/flow/vlsu_center/results/asap7/vlsu_center/base/6_final.gds"
lib  = { slow = "build/flow/blocks/vlsu_center_slow.lib", typical = "build/flow/blocks/vlsu_center_typical.lib", fast = "build/flow/blocks/vlsu_center_fast.lib" }

# North edge drivers and loads
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.425]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "req_ready"
output_ns = [0.0, 0.470]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after placement"

# The pin is asynchronous and reaches only the two-stage synchronizer.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset pin, synchronized by vlsu_sync"

# The same pin in the shift mode, where scan holds no reset bypass
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["shift"]
reason = "asynchronous reset pin, synchronized by vlsu_sync; shift mode times the same path"
