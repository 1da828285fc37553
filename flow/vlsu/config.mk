# ============================================================================
# config.mk : vlsu top-level ORFS configuration
# ============================================================================

export DESIGN_NAME     = vlsu
export DESIGN_NICKNAME = vlsu

include $(PROJECT_ROOT)/flow/common/config.mk

# The top's own RTL: the design's files less those of the partitions,
# except the wrappers that every level shares.
top_files = import json; \
  files = lambda name: json.load(open('$(PROJECT_ROOT)/' + name))['files']; \
  slice, center = set(files('designs/vlsu_slice.json')), set(files('designs/vlsu_center.json')); \
  print(' '.join('$(PROJECT_ROOT)/' + f for f in files('design.json') if f not in (slice ^ center)))

TOP_RTL ?= $(shell python3 -c "$(top_files)")

# The top holds scan_en at 0 by case analysis. Timed at 943 ps, the 380 ps
# port budget and the partitions' own enable trees leave it no slack, and
# the enable only switches in shift mode, whose period is 10 ns.
unexport SCAN_ENABLE_FREE

export VERILOG_FILES   = $(TOP_RTL)
export SDC_FILE        = $(PROJECT_ROOT)/constraints/vlsu.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Abstracts from the partition databases, written by abstract.tcl. The top
# is placed and timed against the slow views. Synthesis takes the partitions
# from these Liberty cells as black boxes. Their RTL is left out, because
# the front end would carry its local parameters onto the black box.
BLOCK_DIR ?= $(PROJECT_ROOT)/build/flow/blocks

export ADDITIONAL_LEFS += $(BLOCK_DIR)/vlsu_slice.lef $(BLOCK_DIR)/vlsu_center.lef
export ADDITIONAL_LIBS += $(BLOCK_DIR)/vlsu_slice_slow.lib $(BLOCK_DIR)/vlsu_center_slow.lib
export ADDITIONAL_GDS   = $(PROJECT_ROOT)/build/flow/vlsu_slice/results/asap7/vlsu_slice/base/6_final.gds \
                          $(PROJECT_ROOT)/build/flow/vlsu_center/results/asap7/vlsu_center/base/6_final.gds

# Each corner takes the partitions' view of its own corner
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BLOCK_DIR)/vlsu_slice_slow.lib $(BLOCK_DIR)/vlsu_center_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BLOCK_DIR)/vlsu_slice_fast.lib $(BLOCK_DIR)/vlsu_center_fast.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die (um), from the partition outlines:
#   slice 105.84 x 105.84, center 81.81 x 81.81
#   width   105.84 + 11.70 + 81.81 + 11.70 + 105.84, on the site grid   = 316.926
#   height  0.27 + 2.70 + 105.84 + 2.16 + 105.84 + 15.12 + 1.08         = 233.01
# The channels beside the center stay below 12 um after the partitions are
# moved onto their pin tracks (up to 48 nm in x, 192 nm in y). One row of
# margin keeps the lowest rail inside the die. The south margin carries the
# clock east from its corner pin. The horizontal channel only gives the
# slices' clock pins access. The 1.08 um halos cut all its rows, because
# repair buffers legalized there left their wires boxed in by the
# partitions and overflowed global routing at the inner corners. It is
# kept narrow because each slice's 622 center pins (34 um at 18 pins per
# um, from 2 um past its corner) must stay within the center's half height
# of 40.9 um. The north strip holds the channel and response registers
# and carries the lane buses above the north slices to their inner edges.
# Its top 1.08 um has no rows, so that no M5 or M7 strap reaches the pins.
export DIE_AREA  = 0 0 316.926 233.01
export CORE_AREA = 0 0.27 316.926 231.93

export VERTICAL_CHANNEL   = 11.70
export HORIZONTAL_CHANNEL = 2.16
export SOUTH_MARGIN       = 2.70
export PARTITION_HALO_X   = 1.08
export PARTITION_HALO_Y   = 1.08
export MACRO_ROWS_HALO_X  = $(PARTITION_HALO_X)
export MACRO_ROWS_HALO_Y  = $(PARTITION_HALO_Y)

export MAX_ROUTING_LAYER     = M7
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/vlsu/parasitics.tcl
export FOOTPRINT_TCL         = $(FLOW_DIR)/vlsu/pins.tcl
export MACRO_PLACEMENT_TCL   = $(FLOW_DIR)/vlsu/floorplan.tcl
export POST_MACRO_PLACE_TCL  = $(FLOW_DIR)/vlsu/keepouts.tcl
export PDN_TCL               = $(FLOW_DIR)/vlsu/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.60

# Repair inserts buffers along long nets, some of them over a partition,
# and legalization moves them to the nearest channel or region. That can
# be half a slice away (52 um), beyond the default 27 um (values in um).
export DETAIL_PLACEMENT_ARGS = -max_displacement {60 60}
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/vlsu/place_repair.tcl
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/vlsu/port_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/vlsu/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The H-tree is built by script ahead of the tree builder, which then makes
# only the trees of the top's own taps and their clock gates (htree.tcl sets
# CTS_ARGS).
export PRE_CTS_TCL           = $(FLOW_DIR)/vlsu/htree.tcl
export POST_CTS_TCL          = $(FLOW_DIR)/vlsu/cts_post.tcl
export BLOCK_DIR

# The trunk and every other clock net that drives no register route on M6
# and M7, ahead of the signals. On the platform's layers (M4 up) the trunk's
# run over the center went round it through the west channel on M3 and M4
# and took 95 ps (run T11). Nets that drive registers keep the platform's
# layers.
export MIN_CLK_ROUTING_LAYER = M6

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The top's M6 straps are cut back from the partition edges, and M7 over
# the partitions is opened to the global router, see the scripts
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/vlsu/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/vlsu/global_route_post.tcl

# With the port registers in the north strip, the south slices' spine
# repeaters stand in the vertical channels, and the router needed 21 extra
# iterations to clear the channels' M6 (run T16b stopped at the stock 30
# with 1,786 overflows left from the first pass, a trial went to zero at 21
# of 50).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

# M8 and M9 need a resistance for the drop analysis, see parasitics.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/vlsu/parasitics.tcl
