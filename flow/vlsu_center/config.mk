# ============================================================================
# config.mk : vlsu_center ORFS configuration
# ============================================================================

export DESIGN_NAME     = vlsu_center
export DESIGN_NICKNAME = vlsu_center

include $(PROJECT_ROOT)/flow/common/config.mk

export VERILOG_FILES   = $(SHARED_RTL) $(CENTER_RTL)
export SDC_FILE        = $(PROJECT_ROOT)/constraints/vlsu_center.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)

CENTER_RTL ?= $(RTL_DIR)/vlsu_route_complete.sv \
              $(RTL_DIR)/vlsu_route_level16.sv \
              $(RTL_DIR)/vlsu_route_level8.sv \
              $(RTL_DIR)/vlsu_route_level4.sv \
              $(RTL_DIR)/vlsu_middle_net.sv \
              $(RTL_DIR)/vlsu_center.sv

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline derived in Minla-VLSU partition floorplans, Section 1
export DIE_AREA  = 0 0 81.81 81.81
export CORE_AREA = 1.08 1.08 80.73 80.73

export FOOTPRINT_TCL = $(FLOW_DIR)/vlsu_center/pins.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY = 0.62

# The scan enable tree left 21 SE pins at up to 0.345 ns against the
# 0.32 ns limit once routed (run C8), so repair aims 20% below it, as in
# the slice.
export SLEW_MARGIN = 20
