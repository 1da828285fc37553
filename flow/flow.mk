# ============================================================================
# flow.mk : partition flow targets on ORFS
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SHELL        := /bin/bash
BUILD_DIR    := $(PROJECT_ROOT)/build/flow

# Runs repeat exactly only at one thread count, so it is pinned here and
# not taken from the environment.
CORES_vlsu_slice  := 8
CORES_vlsu_center := 6
CORES_vlsu        := 8

# ----------------------------------------------------------------------------
# Cell selection
# ----------------------------------------------------------------------------

# The platform's list bars ICG*, which would also bar the RTL's ICGx1 gates,
# so only ICGx1_ASAP7_75t_R is left usable and repair never resizes a gate.
# DFFHQx4 is barred because it has no scan twin.
DONT_USE_PLACE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* \
                 ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* \
                 ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL

# SDF* is barred in synthesis only, so that the swapped scan flops can be
# sized later. ABC put 42% of the slice's cells on SLVT against the 35%
# limit, so synthesis maps to LVT and RVT, and only timing repair may swap
# critical cells to SLVT.
DONT_USE_SYNTH = $(DONT_USE_PLACE) SDF* *_ASAP7_75t_SL

# The platform sets MAKE_TRACKS after the design's settings, so the
# project's tracks are given on the command line.
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
  MAKE_TRACKS=$(PROJECT_ROOT)/flow/common/tracks.tcl \
  WORK_HOME=$(BUILD_DIR)/$(1) \
  PROJECT_ROOT=$(PROJECT_ROOT) \
  NUM_CORES=$(CORES_$(1)) \
  DONT_USE_CELLS='$(2)' $(FLOW_ARGS)

results = $(BUILD_DIR)/$(1)/results/asap7/$(1)/base

FLOW_LEVELS = slice center

.PHONY: $(foreach level,$(FLOW_LEVELS),$(level)-synth $(level)-floorplan $(level)-place $(level)-flow \
  $(level)-report $(level)-grt $(level)-cts $(level)-route $(level)-final $(level)-eco $(level)-gds $(level)-check $(level)-picture $(level)-clean)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each stage target reruns its ORFS stage from the database of the one
# before. Only synthesis follows ORFS dependencies, so that a later stage
# never rebuilds the netlist with the placement cell list.

define level_rules
$(1)-synth:
	$$(call orfs,vlsu_$(1),$$(DONT_USE_SYNTH)) synth

$(1)-floorplan:
	$$(call orfs,vlsu_$(1),$$(DONT_USE_PLACE)) do-floorplan

$(1)-place:
	$$(call orfs,vlsu_$(1),$$(DONT_USE_PLACE)) do-place
	$$(MAKE) -f $$(firstword $$(MAKEFILE_LIST)) $(1)-report

$(1)-flow:
	$$(MAKE) -f $$(firstword $$(MAKEFILE_LIST)) $(1)-synth $(1)-floorplan $(1)-place $(1)-check

$(1)-report:
	$$(call orfs,vlsu_$(1),$$(DONT_USE_PLACE)) run \
	  RUN_SCRIPT=$$(PROJECT_ROOT)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=report_place

$(1)-grt:
	$$(call orfs,vlsu_$(1),$$(DONT_USE_PLACE)) run \
	  RUN_SCRIPT=$$(PROJECT_ROOT)/flow/common/route_probe.tcl RUN_LOG_NAME_STEM=route_probe

$(1)-cts:
	$$(call orfs,vlsu_$(1),$$(DONT_USE_PLACE)) do-cts

# Global and detailed routing, fill cells
$(1)-route:
	$$(call orfs,vlsu_$(1),$$(DONT_USE_PLACE)) do-route

# Metal fill, final report, threshold ECO, GDS
$(1)-final:
	$$(call orfs,vlsu_$(1),$$(DONT_USE_PLACE)) do-finish
	$$(MAKE) -f $$(firstword $$(MAKEFILE_LIST)) $(1)-eco

# The last layout step stamps the work folder with the run name
# (SIGNOFF_RUN), the checkout and the database it leaves, from which the
# hand-off manifest names the run (flow/handoff/sources.py)
$(1)-eco:
	$$(call orfs,vlsu_$(1),$$(DONT_USE_PLACE)) run \
	  RUN_SCRIPT=$$(PROJECT_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=7_eco
	$$(call orfs,vlsu_$(1),$$(DONT_USE_PLACE)) do-gds
	printf 'run %s\ncommit %s\ntree %s\ndatabase %s\n' "$$$${SIGNOFF_RUN:-unnamed}" \
	  "$$$$(git -C $$(PROJECT_ROOT) rev-parse HEAD 2> /dev/null || echo unknown)" \
	  "$$$$(git -C $$(PROJECT_ROOT) status --porcelain --untracked-files=no 2> /dev/null | grep -q . && echo dirty || echo clean)" \
	  "$$$$(sha256sum $$(call results,vlsu_$(1))/6_final.odb | cut -d ' ' -f 1)" \
	  > $$(BUILD_DIR)/vlsu_$(1)/run.stamp

# RTL to GDS
$(1)-gds:
	$$(MAKE) -f $$(firstword $$(MAKEFILE_LIST)) $(1)-flow $(1)-cts $(1)-route $(1)-final

$(1)-check:
	CHECK_LEVEL=vlsu_$(1) \
	CHECK_DESIGN=$$(call results,vlsu_$(1))/3_place.odb \
	CHECK_FLOORPLAN=$$(call results,vlsu_$(1))/2_floorplan.odb \
	CHECK_CONFIG="$$(PROJECT_ROOT)/flow/common/config.mk $$(PROJECT_ROOT)/flow/vlsu_$(1)/config.mk" \
	  openroad -exit -no_init -no_splash $$(PROJECT_ROOT)/scripts/check_floorplan.tcl \
	  2>&1 | tee $$(BUILD_DIR)/vlsu_$(1)/check_floorplan.log; exit $$$${PIPESTATUS[0]}

$(1)-picture:
	QT_QPA_PLATFORM=offscreen $$(call orfs,vlsu_$(1),$$(DONT_USE_PLACE)) run OR_ARGS=-gui \
	  RUN_SCRIPT=$$(PROJECT_ROOT)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture

$(1)-clean:
	rm -rf $$(BUILD_DIR)/vlsu_$(1)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))
