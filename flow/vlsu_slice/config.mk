# ============================================================================
# config.mk : vlsu_slice ORFS configuration
# ============================================================================

export DESIGN_NAME     = vlsu_slice
export DESIGN_NICKNAME = vlsu_slice

include $(PROJECT_ROOT)/flow/common/config.mk

export VERILOG_FILES   = $(SHARED_RTL) $(SLICE_RTL)
export SDC_FILE        = $(PROJECT_ROOT)/constraints/vlsu_slice.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)

SLICE_RTL ?= $(RTL_DIR)/vlsu_address.sv \
             $(RTL_DIR)/vlsu_lane_queue.sv \
             $(RTL_DIR)/vlsu_lane_net.sv \
             $(RTL_DIR)/vlsu_bank_net.sv \
             $(RTL_DIR)/vlsu_bank.sv \
             $(RTL_DIR)/vlsu_collect.sv \
             $(RTL_DIR)/vlsu_slice.sv

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline derived in Minla-VLSU partition floorplans, Section 1
export DIE_AREA  = 0 0 105.84 105.84
export CORE_AREA = 1.08 1.08 104.76 104.76

export FOOTPRINT_TCL       = $(FLOW_DIR)/vlsu_slice/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/vlsu_slice/macros.tcl
export SRAM_COLUMN_GAP     = 3.0
export MACRO_ROWS_HALO_X   = 4.0
export MACRO_ROWS_HALO_Y   = 2.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY = 0.60

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export PRE_CTS_TCL = $(FLOW_DIR)/vlsu_slice/sram_clock.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Nets that repair left just under the 320 ps slew limit at global route
# ended up to 0.35 ns at the far loads once routed (run S12), so repair
# aims 20% below the limit.
export SLEW_MARGIN = 20
