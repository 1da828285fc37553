# ============================================================================
# eco.mk : release 1.1 signed-index ECO on release 1.0.1
# ============================================================================

ECO_SRC     := $(BUILD)/eco/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)

.PHONY: eco-copy eco-bench

# ----------------------------------------------------------------------------
# Patched copy of the RTL, model, bench and test scripts
# ----------------------------------------------------------------------------

eco-copy:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests $(ECO_SRC)/
	for patch_file in $(ECO_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch_file || exit 1; \
	done

# Every standard bench run on the patched copy
eco-bench: eco-copy
	$(ECO_SRC)/tests/run_bench.sh 8 $(abspath $(BUILD))/eco/test/depth8-all

# ----------------------------------------------------------------------------
# Patched slice synthesis with the frozen settings
# ----------------------------------------------------------------------------

ECO_FLOW := $(abspath $(BUILD))/eco/flow

.PHONY: eco-synth

eco-synth: eco-copy
	$(MAKE) -f flow/flow.mk slice-synth BUILD_DIR=$(ECO_FLOW) \
	  FLOW_ARGS='RTL_DIR=$(abspath $(ECO_SRC))/rtl'

# ----------------------------------------------------------------------------
# Start: the rebuilt release 1.0.1 against R6's hashes
# ----------------------------------------------------------------------------

.PHONY: eco-start eco-start-bad

eco-start:
	eco/start_check.sh $(BUILD_DIR)

# A copy of the flow folder whose slice database has one cell moved by a
# site must stop the ECO
ECO_BAD_START := $(abspath $(BUILD))/eco/bad_start

eco-start-bad:
	rm -rf $(ECO_BAD_START)
	set -e; while read -r hash path; do \
	  case "$$hash" in ''|'#'*) continue ;; esac; \
	  mkdir -p $(ECO_BAD_START)/$$(dirname $$path); \
	  ln -s $(BUILD_DIR)/$$path $(ECO_BAD_START)/$$path; \
	done < eco/release_1.0.1.sha1
	rm $(ECO_BAD_START)/vlsu_slice/results/asap7/vlsu_slice/base/6_final.odb
	ECO_GOOD_DB=$(BUILD_DIR)/vlsu_slice/results/asap7/vlsu_slice/base/6_final.odb \
	ECO_BAD_DB=$(ECO_BAD_START)/vlsu_slice/results/asap7/vlsu_slice/base/6_final.odb \
	  openroad -exit -no_init -no_splash tests/cases/eco/move_one_cell.tcl
	! eco/start_check.sh $(ECO_BAD_START)

# The kit, flow scripts and tools against eco/kit.sha1 (the first step of
# make signoff)
.PHONY: kit-check kit-check-bad kit-check-unread
kit-check:
	eco/kit_check.sh

# A copy of the kit with one word of the fakeram LEF changed, one platform
# file removed and one added, and a copy of Yosys's data folder with a
# changed techmap, must fail with all four named
ECO_BAD_KIT   := $(abspath $(BUILD))/eco/bad_kit
YOSYS_DATDIR   = $(shell yosys-config --datdir)
kit-check-bad:
	rm -rf $(ECO_BAD_KIT)
	mkdir -p $(ECO_BAD_KIT)
	cd $(FLOW_HOME) && cp -a --parents platforms/asap7 scripts util Makefile $(ECO_BAD_KIT)/
	sed -i '0,/CLASS BLOCK/s//CLASS RING/' $(ECO_BAD_KIT)/platforms/asap7/lef/fakeram7_256x32.lef
	rm $(ECO_BAD_KIT)/platforms/asap7/lef/asap7_tech_1x_201209.lef
	echo 'set extra 1' > $(ECO_BAD_KIT)/scripts/extra.tcl
	test -n "$(YOSYS_DATDIR)" && cp -a $(YOSYS_DATDIR) $(ECO_BAD_KIT)/yosys-share
	echo '// changed' >> $(ECO_BAD_KIT)/yosys-share/techmap.v
	FLOW_HOME=$(ECO_BAD_KIT) KIT_YOSYS_DATDIR=$(ECO_BAD_KIT)/yosys-share eco/kit_check.sh > $(ECO_BAD_KIT).log; \
	  test $$? -eq 1
	cat $(ECO_BAD_KIT).log
	grep -q '^FAIL kit: flow platforms/asap7/lef/fakeram7_256x32.lef is ' $(ECO_BAD_KIT).log
	grep -q '^FAIL kit: flow platforms/asap7/lef/asap7_tech_1x_201209.lef is missing' $(ECO_BAD_KIT).log
	grep -q '^FAIL kit: flow scripts/extra.tcl is not in the record' $(ECO_BAD_KIT).log
	grep -q '^FAIL kit: yosys-share techmap.v is ' $(ECO_BAD_KIT).log
	test $$(grep -c '^FAIL kit: ' $(ECO_BAD_KIT).log) -eq 5
	rm -rf $(ECO_BAD_KIT)
	@echo "kit-check-bad: the changed kit fails as it should"

# A copy of Yosys's data folder that differs only in what no step loads (a
# changed and an added plugin, a changed header, a byte-code cache) must
# pass, as a machine with another build of the plugins does
ECO_UNREAD_KIT := $(abspath $(BUILD))/eco/unread_kit
kit-check-unread:
	rm -rf $(ECO_UNREAD_KIT)
	mkdir -p $(ECO_UNREAD_KIT)
	test -n "$(YOSYS_DATDIR)" && cp -a $(YOSYS_DATDIR) $(ECO_UNREAD_KIT)/yosys-share
	test -f $(ECO_UNREAD_KIT)/yosys-share/plugins/ghdl.so
	printf 'other build' >> $(ECO_UNREAD_KIT)/yosys-share/plugins/ghdl.so
	echo 'other plugin' > $(ECO_UNREAD_KIT)/yosys-share/plugins/other.so
	test -f $(ECO_UNREAD_KIT)/yosys-share/include/kernel/yosys.h
	echo '// other build' >> $(ECO_UNREAD_KIT)/yosys-share/include/kernel/yosys.h
	mkdir -p $(ECO_UNREAD_KIT)/yosys-share/python3/__pycache__
	echo 'cache' > $(ECO_UNREAD_KIT)/yosys-share/python3/__pycache__/sby_cmdline.cpython-313.pyc
	KIT_YOSYS_DATDIR=$(ECO_UNREAD_KIT)/yosys-share eco/kit_check.sh > $(ECO_UNREAD_KIT).log; \
	  status=$$?; cat $(ECO_UNREAD_KIT).log; test $$status -eq 0
	grep -q '^PASS kit: ' $(ECO_UNREAD_KIT).log
	rm -rf $(ECO_UNREAD_KIT)
	@echo "kit-check-unread: a kit that differs only in what no step loads passes"

# ----------------------------------------------------------------------------
# Slice ECO stages
# ----------------------------------------------------------------------------

ECO_SLICE_WORK = $(ECO_FLOW)/vlsu_slice
ECO_SLICE      = $(ECO_SLICE_WORK)/results/asap7/vlsu_slice/eco
ECO_START      = $(BUILD_DIR)/vlsu_slice/results/asap7/vlsu_slice/base
ECO_LIBERTY    = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_TT_*.lib*)
# The ECO runs at its own pinned thread count
eco_slice_orfs = $(call orfs,vlsu_slice,$(DONT_USE_PLACE)) WORK_HOME=$(ECO_SLICE_WORK) FLOW_VARIANT=eco NUM_CORES=8

.PHONY: eco-slice eco-slice-edit eco-slice-route eco-slice-droute eco-slice-reroute eco-slice-final

eco-slice: eco-slice-edit eco-slice-route eco-slice-final

# The edit is derived from the start's netlist and the patched synthesis
eco-slice-edit: eco-synth
	eco/start_check.sh $(BUILD_DIR) vlsu_slice
	mkdir -p $(ECO_SLICE)
	python3 eco/derive_edit.py --routed $(ECO_START)/6_final.v \
	  --patched $(ECO_SLICE_WORK)/results/asap7/vlsu_slice/base/1_2_yosys.v \
	  --liberty $(ECO_LIBERTY) --out $(ECO_SLICE)/edit.json > $(ECO_SLICE)/edit_summary.json
	cp $(ECO_START)/6_final.odb $(ECO_SLICE)/eco_0_start.odb
	cp $(ECO_START)/6_final.sdc $(ECO_SLICE)/eco_0_start.sdc
	ECO_EDIT=$(ECO_SLICE)/edit.json $(eco_slice_orfs) run \
	  RUN_SCRIPT=$(PROJECT_ROOT)/eco/slice_edit.tcl RUN_LOG_NAME_STEM=eco_1_edit

# A detailed router that stops with DRT-1231 starts again from the global
# route's database, up to three times, see slice_reroute.tcl. Any other
# failure stops the stage.
ECO_SLICE_LOGS = $(ECO_SLICE_WORK)/logs/asap7/vlsu_slice/eco
ECO_ATTEMPTS   = 3

eco-slice-route:
	$(eco_slice_orfs) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/slice_route.tcl RUN_LOG_NAME_STEM=eco_2_route
	$(MAKE) --no-print-directory eco-slice-droute

eco-slice-droute:
	$(eco_slice_orfs) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/slice_droute.tcl RUN_LOG_NAME_STEM=eco_3_droute \
	  || $(MAKE) --no-print-directory eco-slice-reroute

eco-slice-reroute:
	rm -f $(ECO_SLICE_LOGS)/eco_3_droute_again*.log
	set -e; grep -q "DRT-1231" $(ECO_SLICE_LOGS)/eco_3_droute.log; \
	for attempt in $$(seq $(ECO_ATTEMPTS)); do \
	  failed="$(ECO_SLICE_LOGS)/eco_3_droute.log $$(find $(ECO_SLICE_LOGS) -name 'eco_3_droute_again*.log' | sort | tr '\n' ' ')"; \
	  if ECO_FAILED_LOGS="$$failed" ECO_ATTEMPT=$$attempt ECO_LAST_ATTEMPT=$(ECO_ATTEMPTS) \
	     $(eco_slice_orfs) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/slice_reroute.tcl \
	       RUN_LOG_NAME_STEM=eco_3_droute_again$$attempt; then \
	    exit 0; \
	  fi; \
	  grep -q "DRT-1231" $(ECO_SLICE_LOGS)/eco_3_droute_again$$attempt.log; \
	done; exit 1

# Final report, extraction and GDS of the ECO database
eco-slice-final:
	cp $(ECO_SLICE)/eco_4_route.odb $(ECO_SLICE)/6_1_fill.odb
	cp $(ECO_SLICE)/eco_0_start.sdc $(ECO_SLICE)/5_route.sdc
	cp $(ECO_SLICE)/eco_0_start.sdc $(ECO_SLICE)/6_1_fill.sdc
	$(eco_slice_orfs) do-6_final.sdc do-6_report do-gds
	printf 'run %s\ncommit %s\ntree %s\ndatabase %s\n' "$${SIGNOFF_RUN:-unnamed}" \
	  "$$(git rev-parse HEAD 2> /dev/null || echo unknown)" \
	  "$$(git status --porcelain --untracked-files=no 2> /dev/null | grep -q . && echo dirty || echo clean)" \
	  "$$(sha256sum $(ECO_SLICE)/6_final.odb | cut -d ' ' -f 1)" > $(ECO_SLICE_WORK)/run.stamp

# ----------------------------------------------------------------------------
# Slice views and top GDS
# ----------------------------------------------------------------------------

ECO_BLOCKS   = $(ECO_FLOW)/blocks
ECO_TOP_WORK = $(ECO_FLOW)/vlsu
ECO_TOP      = $(ECO_TOP_WORK)/results/asap7/vlsu/base
RELEASE_TOP  = $(BUILD_DIR)/vlsu/results/asap7/vlsu/base

.PHONY: eco-slice-views eco-top-gds

# The slice's views from the ECO database, one session a corner. The LEF
# must equal release 1.0.1's, since the top is frozen.
eco-slice-views:
	mkdir -p $(ECO_BLOCKS)/logs
	set -e; for corner in slow typical fast; do \
	  BLOCK=vlsu_slice ABSTRACT_CORNER=$$corner ABSTRACT_SOURCE_DB=$(ECO_SLICE)/6_final.odb \
	  BLOCK_DIR=$(ECO_BLOCKS) PROJECT_ROOT=$(PROJECT_ROOT) FLOW_DIR=$(PROJECT_ROOT)/flow \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    openroad -exit -no_init -no_splash -threads 4 flow/vlsu/abstract.tcl \
	      > $(ECO_BLOCKS)/logs/vlsu_slice_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_BLOCKS)/logs/vlsu_slice_$$corner.log; exit 1; }; \
	done
	cmp $(ECO_BLOCKS)/vlsu_slice.lef $(BUILD_DIR)/blocks/vlsu_slice.lef

# The released top's DEF streamed again with the ECO slice's GDS alone,
# beside release 1.0.1's center views (LEF, Liberty and the insertion delays
# that the tap report reads)
eco-top-gds:
	eco/start_check.sh $(BUILD_DIR) vlsu_center vlsu
	mkdir -p $(ECO_TOP_WORK)/logs/asap7/vlsu/base
	cp $(BUILD_DIR)/blocks/vlsu_center.lef $(BUILD_DIR)/blocks/vlsu_center_*.lib \
	  $(BUILD_DIR)/blocks/vlsu_center_*.insertion $(ECO_BLOCKS)/
	mkdir -p $(ECO_TOP)
	cp $(RELEASE_TOP)/6_final.def $(ECO_TOP)/6_final.def
	$(call orfs,vlsu,$(DONT_USE_PLACE)) WORK_HOME=$(ECO_TOP_WORK) BLOCK_DIR=$(ECO_BLOCKS) \
	  ADDITIONAL_GDS='$(ECO_SLICE)/6_final.gds $(BUILD_DIR)/vlsu_center/results/asap7/vlsu_center/base/6_final.gds' \
	  do-gds

# The partition cells of the streamed top GDS against the partitions' own
# GDS, then release 1.0.1's top GDS, which must fail against the ECO slice
.PHONY: eco-gds-check
eco-gds-check:
	$(PYTHON_EXE) eco/gds_compare.py $(ECO_TOP)/6_final.gds $(ECO_SLICE)/6_final.gds
	$(PYTHON_EXE) eco/gds_compare.py $(ECO_TOP)/6_final.gds \
	  $(BUILD_DIR)/vlsu_center/results/asap7/vlsu_center/base/6_final.gds
	! $(PYTHON_EXE) eco/gds_compare.py $(RELEASE_TOP)/6_final.gds $(ECO_SLICE)/6_final.gds

# Edge 2 of the address unit, on release 1.0.1's slice and on the ECO slice
.PHONY: eco-edge2
eco-edge2:
	EDGE2_DB=eco_0_start.odb EDGE2_SPEF=$(ECO_START)/6_final.spef \
	  $(eco_slice_orfs) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/edge2_timing.tcl RUN_LOG_NAME_STEM=eco_edge2_start
	EDGE2_DB=6_final.odb EDGE2_SPEF=$(ECO_SLICE)/6_final.spef \
	  $(eco_slice_orfs) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/edge2_timing.tcl RUN_LOG_NAME_STEM=eco_edge2

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

.PHONY: eco-slice-picture

# The routed ECO slice with the cells that the start does not hold
# highlighted, scaled into doc/images
eco-slice-picture:
	QT_QPA_PLATFORM=offscreen $(eco_slice_orfs) run OR_ARGS=-gui \
	  RUN_SCRIPT=$(PROJECT_ROOT)/eco/slice_picture.tcl RUN_LOG_NAME_STEM=eco_picture
	convert $(ECO_SLICE_WORK)/vlsu_slice_eco_final.png -resize 800x -colors 50 \
	  $(PROJECT_ROOT)/doc/images/vlsu_slice_eco_final.png
