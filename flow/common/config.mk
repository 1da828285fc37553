# ============================================================================
# config.mk : ORFS settings shared by the partitions
# ============================================================================

export FLOW_DIR = $(PROJECT_ROOT)/flow
RTL_DIR  = $(PROJECT_ROOT)/rtl

# ----------------------------------------------------------------------------
# Platform and libraries
# ----------------------------------------------------------------------------

export PLATFORM              = asap7
export CORNER                = WC
export ASAP7_USE_VT          = LVT RVT SLVT
export ADDITIONAL_LEFS       = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS       = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/common/parasitics.tcl
export GDS_ALLOW_EMPTY       = fakeram.*

# Placement, the tree and routing repair setup at the slow corner and hold
# at both, because sign-off times hold at the fast corner too. The SRAM has
# one view, used at both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export SHARED_RTL = $(RTL_DIR)/vlsu_pkg.sv \
                    $(RTL_DIR)/vlsu_switch.sv \
                    $(RTL_DIR)/vlsu_sync.sv \
                    $(RTL_DIR)/vlsu_clock_gate.sv \
                    $(RTL_DIR)/vlsu_sram.sv

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The flow times scan_en at the functional period so that the shift paths
# get hold repair.
export SCAN_ENABLE_FREE       = 1
export ABC_CLOCK_PERIOD_IN_PS = 943

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 200
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export ADDER_MAP_FILE          =

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6
export PDN_TCL            = $(FLOW_DIR)/common/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/common/scan_stitch.tcl
export SCAN_PORT_BUFFER       = BUFx2_ASAP7_75t_L
export POST_RESIZE_TCL        = $(FLOW_DIR)/common/repair_setup.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/common/detail_place_post.tcl
export TNS_END_PERCENT        = 100

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The port budgets follow the built tree, so timing repair runs in the
# POST_CTS hook after the SDC has been read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/common/cts_post.tcl
export HOLD_SLACK_MARGIN      = 10
