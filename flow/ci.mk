# ============================================================================
# ci.mk : CI flow runs, floorplan check and early sign-off
# ============================================================================

ifeq ($(.DEFAULT_GOAL),)
.DEFAULT_GOAL := ci-flow
endif

ifeq ($(origin orfs),undefined)
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/flow.mk
endif

# Placement effort is cut for time. Each run starts from an empty work
# folder and leaves a stamp only when every check has passed, so a failed
# run is never taken as up to date.
CI_DIR   = $(BUILD_DIR)/ci
CI_OUT   = $(PROJECT_ROOT)/build/ci
CI_ARGS  = GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 REMOVE_ABC_BUFFERS=1 SKIP_REPORT_METRICS=1

ci_orfs    = $(call orfs,$(1),$(2)) WORK_HOME=$(CI_DIR)/$(1) $(CI_ARGS)
ci_results = $(CI_DIR)/$(1)/results/asap7/$(1)/base
ci_logs    = $(CI_DIR)/$(1)/logs/asap7/$(1)/base

CI_COMMON = $(wildcard $(PROJECT_ROOT)/rtl/*.sv $(PROJECT_ROOT)/constraints/*.sdc \
              $(PROJECT_ROOT)/flow/common/* $(PROJECT_ROOT)/flow/flow.mk)

.PHONY: ci-flow ci-slice check-floorplan check-floorplan-selftest \
  early-vlsu_slice early-vlsu_center early-vlsu ci-clean

# ----------------------------------------------------------------------------
# Slice through global placement
# ----------------------------------------------------------------------------

# The constraints are read in each setting of the flow and sign-off, and each
# log fails on an unclocked register, an unconstrained endpoint or an STA
# warning, which is how a name that matches nothing shows. Two warnings of
# reading both corners say nothing of the SDC and pass, STA-1111 for the fast
# libraries' arcs that the slow ones lack and STA-1140 for the SRAM library
# read once per corner.
$(CI_DIR)/vlsu_slice.placed: $(CI_COMMON) $(wildcard $(PROJECT_ROOT)/flow/vlsu_slice/*)
	rm -rf $(CI_DIR)/vlsu_slice $@
	$(call ci_orfs,vlsu_slice,$(DONT_USE_SYNTH)) synth
	$(call ci_orfs,vlsu_slice,$(DONT_USE_PLACE)) do-floorplan
	$(call ci_orfs,vlsu_slice,$(DONT_USE_PLACE)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	for setting in "func 1" "func 0" "shift 0"; do \
	  set -- $$setting; \
	  log=$(call ci_logs,vlsu_slice)/check_constraints_$$1_$$2.log; \
	  $(call ci_orfs,vlsu_slice,$(DONT_USE_PLACE)) run SIGNOFF_MODE=$$1 SCAN_ENABLE_FREE=$$2 \
	    CHECK_STAGE=3_3_place_gp RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/check_constraints.tcl \
	    RUN_LOG_NAME_STEM=check_constraints_$$1_$$2 > /dev/null; \
	  grep -q "check_constraints: $$1 clean" $$log || { grep -A20 "Warning\|unconstrained\|FAILED" $$log; exit 1; }; \
	done
	! grep -n "WARNING STA-" $(call ci_logs,vlsu_slice)/*.log | grep -v "STA-1111\|STA-1140"
	touch $@

ci-slice: $(CI_DIR)/vlsu_slice.placed

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

# A globally placed design is judged for its outline, pins, macros, supply
# nets and chains. Rows and keep-outs wait for legal placement.
check-floorplan: $(CI_DIR)/vlsu_slice.placed check-floorplan-selftest
	CHECK_LEVEL=vlsu_slice CHECK_SCOPE=global \
	CHECK_DESIGN=$(call ci_results,vlsu_slice)/3_3_place_gp.odb \
	CHECK_FLOORPLAN=$(call ci_results,vlsu_slice)/2_floorplan.odb \
	CHECK_CONFIG="$(PROJECT_ROOT)/flow/common/config.mk $(PROJECT_ROOT)/flow/vlsu_slice/config.mk" \
	  openroad -exit -no_init -no_splash $(PROJECT_ROOT)/scripts/check_floorplan.tcl \
	  > $(CI_DIR)/check_floorplan.log 2>&1 || { grep FAIL $(CI_DIR)/check_floorplan.log; exit 1; }
	grep -E "^(PASS|check_floorplan)" $(CI_DIR)/check_floorplan.log

check-floorplan-selftest:
	$(PROJECT_ROOT)/tests/cases/check_floorplan/run.sh $(CI_DIR)/check_floorplan_bad.log

ci-flow: ci-slice check-floorplan

# ----------------------------------------------------------------------------
# Center synthesis and global placement
# ----------------------------------------------------------------------------

$(CI_DIR)/vlsu_center.synth: $(CI_COMMON) $(wildcard $(PROJECT_ROOT)/flow/vlsu_center/*)
	rm -rf $(CI_DIR)/vlsu_center $@
	$(call ci_orfs,vlsu_center,$(DONT_USE_SYNTH)) synth
	touch $@

# Only the top's abstract of the center needs a placement.
$(CI_DIR)/vlsu_center.placed: $(CI_DIR)/vlsu_center.synth
	$(call ci_orfs,vlsu_center,$(DONT_USE_PLACE)) do-floorplan
	$(call ci_orfs,vlsu_center,$(DONT_USE_PLACE)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# ----------------------------------------------------------------------------
# Top synthesis
# ----------------------------------------------------------------------------

# The top synthesizes against abstracts of both partitions, here written
# at the slow and fast corners from the CI placements into a folder of their
# own, since every OpenROAD stage reads both corners.
CI_TOP = BUILD_DIR=$(CI_DIR) BLOCK_DIR=$(CI_DIR)/blocks

$(CI_DIR)/vlsu.synth: $(CI_DIR)/vlsu_slice.placed $(CI_DIR)/vlsu_center.placed \
                      $(wildcard $(PROJECT_ROOT)/flow/vlsu/*)
	rm -rf $(CI_DIR)/vlsu $(CI_DIR)/blocks $@
	$(MAKE) -f $(PROJECT_ROOT)/flow/vlsu/top.mk top-abstract $(CI_TOP) \
	  ABSTRACT_STAGE=3_3_place_gp ABSTRACT_CORNERS="slow fast"
	$(MAKE) -f $(PROJECT_ROOT)/flow/vlsu/top.mk top-synth $(CI_TOP) $(CI_ARGS)
	touch $@

# ----------------------------------------------------------------------------
# Early sign-off
# ----------------------------------------------------------------------------

early-vlsu_slice: $(CI_DIR)/vlsu_slice.placed
	cd $(PROJECT_ROOT) && signoff run signoff/vlsu_slice.toml \
	  --early $(call ci_results,vlsu_slice)/3_3_place_gp.odb --out $(CI_OUT)/early-vlsu_slice

early-vlsu_center: $(CI_DIR)/vlsu_center.synth
	cd $(PROJECT_ROOT) && signoff run signoff/vlsu_center.toml \
	  --early $(call ci_results,vlsu_center)/1_2_yosys.v --out $(CI_OUT)/early-vlsu_center

early-vlsu: $(CI_DIR)/vlsu.synth
	cd $(PROJECT_ROOT) && signoff run signoff/vlsu.toml \
	  --early $(call ci_results,vlsu)/1_2_yosys.v --out $(CI_OUT)/early-vlsu

ci-clean:
	rm -rf $(CI_DIR) $(CI_OUT)/early-*
