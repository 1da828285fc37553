# ============================================================================
# top.mk : top-level flow targets on ORFS
# ============================================================================

NUM_CORES ?= 4

ifeq ($(origin orfs),undefined)
include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../flow.mk)
endif

TOP_FLOW  := $(PROJECT_ROOT)/flow/vlsu
BLOCK_DIR := $(BUILD_DIR)/blocks

# Both partitions' views come from their routed databases, with the
# extracted parasitics and the built trees.
ABSTRACT_STAGE   ?= 6_final
ABSTRACT_CORNERS  = slow typical fast
PARTITIONS       = vlsu_slice vlsu_center

.PHONY: top-abstract top-synth top-floorplan top-place top-report top-check top-grt \
  top-cts top-route top-final top-swaps top-eco top-route-eco top-slew-eco top-taps top-gds top-picture top-clean

# ----------------------------------------------------------------------------
# Partition abstracts
# ----------------------------------------------------------------------------

top-abstract:
	mkdir -p $(BLOCK_DIR)/logs
	set -e; for block in $(PARTITIONS); do \
	  results=$(BUILD_DIR)/$$block/results/asap7/$$block/base; \
	  source_db=$$results/$(ABSTRACT_STAGE).odb; \
	  if [ ! -f $$source_db ]; then echo "No $(ABSTRACT_STAGE) database for $$block"; exit 1; fi; \
	  for corner in $(ABSTRACT_CORNERS); do \
	    BLOCK=$$block ABSTRACT_CORNER=$$corner ABSTRACT_SOURCE_DB=$$source_db \
	    BLOCK_DIR=$(BLOCK_DIR) PROJECT_ROOT=$(PROJECT_ROOT) FLOW_DIR=$(PROJECT_ROOT)/flow \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    openroad -exit -no_init -no_splash -threads $(NUM_CORES) $(TOP_FLOW)/abstract.tcl \
	      > $(BLOCK_DIR)/logs/$${block}_$$corner.log 2>&1 \
	      || { tail -20 $(BLOCK_DIR)/logs/$${block}_$$corner.log; exit 1; }; \
	    tail -2 $(BLOCK_DIR)/logs/$${block}_$$corner.log; \
	  done; \
	done

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

top-synth:
	$(call orfs,vlsu,$(DONT_USE_SYNTH)) synth

top-floorplan: top-synth
	$(call orfs,vlsu,$(DONT_USE_PLACE)) floorplan

# Global placement runs on one thread. Its result followed the size of the
# environment and the length of the checkout's path, because
# port_registers.tcl sorted register handles, whose text holds their heap
# address. The registers are now kept by name, and the step gives one result
# with ASLR on or off, in make's environment or a cleared one, and at
# checkouts of three path lengths (routing record, Section 17).
top-place: top-floorplan
	$(call orfs,vlsu,$(DONT_USE_PLACE)) NUM_CORES=1 \
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call orfs,vlsu,$(DONT_USE_PLACE)) place
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-report top-check

# Floorplan, pin, partition, scan and port register rules on the placed top,
# and once on a copy with a stray port register
top-check:
	CHECK_LEVEL=vlsu CHECK_DESIGN=$(call results,vlsu)/3_place.odb \
	CHECK_CONFIG="$(PROJECT_ROOT)/flow/common/config.mk $(PROJECT_ROOT)/flow/vlsu/config.mk" \
	  openroad -exit -no_init -no_splash $(PROJECT_ROOT)/scripts/check_floorplan.tcl \
	  2>&1 | tee $(BUILD_DIR)/vlsu/check_floorplan.log; exit $${PIPESTATUS[0]}
	$(PROJECT_ROOT)/tests/cases/check_floorplan/run_top.sh $(call results,vlsu)/3_place.odb \
	  $(BUILD_DIR)/vlsu/check_floorplan_bad.log

top-report:
	$(call orfs,vlsu,$(DONT_USE_PLACE)) run \
	  RUN_SCRIPT=$(TOP_FLOW)/report_place.tcl RUN_LOG_NAME_STEM=report_place

top-grt:
	$(call orfs,vlsu,$(DONT_USE_PLACE)) run \
	  RUN_SCRIPT=$(TOP_FLOW)/route_probe.tcl RUN_LOG_NAME_STEM=route_probe

# The H-tree and the top's own tree, see htree.tcl and cts_post.tcl
top-cts:
	$(call orfs,vlsu,$(DONT_USE_PLACE)) do-cts

top-route:
	$(call orfs,vlsu,$(DONT_USE_PLACE)) do-route

top-final:
	$(call orfs,vlsu,$(DONT_USE_PLACE)) do-finish
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-swaps top-route-eco top-slew-eco

# Setup swaps, then the tap chains' thresholds, see tap_eco.tcl
top-swaps:
	$(call orfs,vlsu,$(DONT_USE_PLACE)) run \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=7_eco
	$(call orfs,vlsu,$(DONT_USE_PLACE)) run \
	  RUN_SCRIPT=$(TOP_FLOW)/tap_eco.tcl RUN_LOG_NAME_STEM=7_tap_eco

# The last layout step stamps the work folder with the run name
# (SIGNOFF_RUN), the checkout and the database it leaves, from which the
# hand-off manifest names the run (flow/handoff/sources.py)
top-eco: top-swaps
	$(call orfs,vlsu,$(DONT_USE_PLACE)) do-gds
	printf 'run %s\ncommit %s\ntree %s\ndatabase %s\n' "$${SIGNOFF_RUN:-unnamed}" \
	  "$$(git -C $(PROJECT_ROOT) rev-parse HEAD 2> /dev/null || echo unknown)" \
	  "$$(git -C $(PROJECT_ROOT) status --porcelain --untracked-files=no 2> /dev/null | grep -q . && echo dirty || echo clean)" \
	  "$$(sha256sum $(call results,vlsu)/6_final.odb | cut -d ' ' -f 1)" \
	  > $(BUILD_DIR)/vlsu/run.stamp

# An ECO whose detailed router stops with DRT-1231 starts it again from the
# database written before it, up to three times, see eco_reroute.tcl. Any
# other failure stops the stage.
ECO_LOGS     = $(BUILD_DIR)/vlsu/logs/asap7/vlsu/base
ECO_ATTEMPTS = 3

define eco_again
set -e; grep -q "DRT-1231" $(ECO_LOGS)/$(1).log; \
for attempt in $$(seq $(ECO_ATTEMPTS)); do \
  failed="$(ECO_LOGS)/$(1).log $$(find $(ECO_LOGS) -name '$(1)_again*.log' | sort | tr '\n' ' ')"; \
  if ECO_PRE_DB=$(2) ECO_DRC_REPORT=$(3) ECO_FAILED_LOGS="$$failed" \
     ECO_ATTEMPT=$$attempt ECO_LAST_ATTEMPT=$(ECO_ATTEMPTS) \
     $(call orfs,vlsu,$(DONT_USE_PLACE)) run \
       RUN_SCRIPT=$(TOP_FLOW)/eco_reroute.tcl RUN_LOG_NAME_STEM=$(1)_again$$attempt; then \
    exit 0; \
  fi; \
  grep -q "DRT-1231" $(ECO_LOGS)/$(1)_again$$attempt.log; \
done; exit 1
endef

# Hold, slew, trunk and router markers on the routed database, see
# route_eco.tcl. It writes the filled database again, from which the final
# report extracts the parasitics that the swaps then read.
top-route-eco:
	rm -f $(ECO_LOGS)/8_route_eco_again*.log
	$(call orfs,vlsu,$(DONT_USE_PLACE)) run \
	  RUN_SCRIPT=$(TOP_FLOW)/route_eco.tcl RUN_LOG_NAME_STEM=8_route_eco \
	  || { $(call eco_again,8_route_eco,8_route_eco_pre.odb,8_route_eco_drc.rpt); }
	$(call orfs,vlsu,$(DONT_USE_PLACE)) do-6_report
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-eco

# Drivers of the nets still over the slew limit, see slew_eco.tcl
top-slew-eco:
	rm -f $(ECO_LOGS)/9_slew_eco_again*.log
	$(call orfs,vlsu,$(DONT_USE_PLACE)) run \
	  RUN_SCRIPT=$(TOP_FLOW)/slew_eco.tcl RUN_LOG_NAME_STEM=9_slew_eco \
	  || { $(call eco_again,9_slew_eco,9_slew_eco_pre.odb,8_slew_eco_drc.rpt); }
	$(call orfs,vlsu,$(DONT_USE_PLACE)) do-6_report
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-eco

# Tap arrivals of the routed top, one session a corner
TAP_DIR = $(BUILD_DIR)/vlsu/taps

top-taps:
	mkdir -p $(TAP_DIR)
	set -e; for corner in slow typical fast; do \
	  TAP_CORNER=$$corner TAP_DB=$(call results,vlsu)/6_final.odb TAP_REPORT=$(TAP_DIR)/$$corner.rpt \
	  BLOCK_DIR=$(BLOCK_DIR) PROJECT_ROOT=$(PROJECT_ROOT) FLOW_DIR=$(PROJECT_ROOT)/flow \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    openroad -exit -no_init -no_splash -threads 4 $(TOP_FLOW)/tap_report.tcl \
	      > $(TAP_DIR)/$$corner.log 2>&1 || { tail -20 $(TAP_DIR)/$$corner.log; exit 1; }; \
	  cat $(TAP_DIR)/$$corner.rpt; \
	done

# Every top stage after the partitions' views
top-gds:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-place top-cts top-route top-final top-taps

top-picture:
	QT_QPA_PLATFORM=offscreen $(call orfs,vlsu,$(DONT_USE_PLACE)) run OR_ARGS=-gui \
	  RUN_SCRIPT=$(TOP_FLOW)/picture.tcl RUN_LOG_NAME_STEM=picture
	convert $(BUILD_DIR)/vlsu/reports/asap7/vlsu/base/6_final_top.png -resize 800x -colors 50 \
	  $(PROJECT_ROOT)/doc/images/vlsu_final.png

top-clean:
	rm -rf $(BUILD_DIR)/vlsu
