# ============================================================================
# vlsu_eco.toml : sign-off of the release 1.1 top
# ============================================================================

include  = ["signoff/vlsu.limits.toml", "signoff/vlsu_sources.toml"]
name     = "vlsu_eco"
design   = "designs/vlsu_eco.json"
patience = 4

# The top's database is release 1.0.1's final layout. Its GDS is streamed
# again from its DEF with the ECO slice's GDS.
[files]
synth = "build/flow/vlsu/results/asap7/vlsu/base/1_2_yosys.v"
odb   = "build/flow/vlsu/results/asap7/vlsu/base/6_final.odb"
gds   = "build/eco/flow/vlsu/results/asap7/vlsu/base/6_final.gds"

# The start is the released top's DEF, since its database is the final
# layout itself
[frozen]
start  = "build/flow/vlsu/results/asap7/vlsu/base/6_final.def"
keep   = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "release 1.1 changes only the inside of the slice; the top stays release 1.0.1's in every layer"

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
# a corner. The slice is the ECO slice, with its own sign-off run: the
# levels check reads that run's report, and each slice counts with that
# run's power. A netlist key here would make the slice a plain macro, which
# the levels check skips and whose power is only its Liberty's (none).
[[macro]]
name    = "vlsu_slice"
lef     = "build/eco/flow/blocks/vlsu_slice.lef"
gds     = "build/eco/flow/vlsu_slice/results/asap7/vlsu_slice/eco/6_final.gds"
report  = "build/signoff/vlsu_slice_eco/report.json"
lib     = { slow = "build/eco/flow/blocks/vlsu_slice_slow.lib", typical = "build/eco/flow/blocks/vlsu_slice_typical.lib", fast = "build/eco/flow/blocks/vlsu_slice_fast.lib" }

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

# The ECO's RTL patch without the sign extension: the signed-index cases of
# the top's bench must fail on it
[[fault]]
patch = "tests/faults/eco_unsigned_index.patch"
build = "make eco-copy"
fails = "bench"

# The top's layout is release 1.0.1's: nothing may change
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0
