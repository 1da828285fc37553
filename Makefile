# ============================================================================
# Makefile : build, test and sign-off of Minla-VLSU
# ============================================================================

SHELL        := /bin/bash
export PROJECT_ROOT := $(CURDIR)

BUILD        := build
JOBS         ?= 4
LEVELS       := vlsu_slice vlsu_center vlsu

RTL_FILES    := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all test lint unit bench depth model ci signoff signoff-build signoff-checks \
  signoff-function scan-flush xcheck equivalence clean handoff center-shell signoff-eco \
  signoff-1.0.1 margin-paths margin-paths-check

all: test

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

lint:
	mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall -Wno-fatal --top-module vlsu \
	  $(RTL_FILES) tb/models/*.sv > $(BUILD)/lint/lint.log 2>&1 || { cat $(BUILD)/lint/lint.log; exit 1; }
	! grep -E "%Error" $(BUILD)/lint/lint.log

unit:
	$(MAKE) -f tests/unit/Makefile.center
	tests/unit/run_slice.sh
	tests/unit/run_scoreboard.sh

bench:
	tests/run_bench.sh 8 $(BUILD)/test/depth8-all

depth:
	tests/run_bench.sh 2 $(BUILD)/test/depth2 +test=workload
	tests/run_bench.sh 8 $(BUILD)/test/depth8 +test=workload

test: lint unit bench depth

# The center bench's shell against a fresh generation, then a changed copy
center-shell:
	python3 tb/center_shell.py --check
	mkdir -p $(BUILD)/center_shell
	sed 's/^  assign /  assign  /' tb/vlsu_center_shell.sv > $(BUILD)/center_shell/changed.sv
	! python3 tb/center_shell.py --check --out $(BUILD)/center_shell/changed.sv

# Protocol models, outside CI
model:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C model/protocol all

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Release 1.1: release 1.0.1 rebuilt by the frozen flow, the start check,
# the signed-index ECO, sign-off of the slice ECO, the center and the top
# ECO, the own checks and the hand-off of release 1.1 and, with every step
# passed and nothing pending, the release runs of both ECO levels.
# SIGNOFF_RUN names the run in each level's stamp.
signoff signoff-eco:
	eco/signoff.sh

# Release 1.0.1 on its own: every level from the RTL to GDS, then sign-off
# at each level, the own checks (scan flush, four-state reset, targets and
# flat timing), the hand-off views and, with every step passed and nothing
# pending, the release runs. SIGNOFF_RUN names the run in the views'
# manifest.
signoff-1.0.1:
	scripts/signoff.sh all

signoff-build:
	scripts/signoff.sh build

signoff-checks:
	scripts/signoff.sh checks

signoff-function:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff-function/$$level || exit 1; \
	done

# Own checks on the placed netlists; each is also run on its bad input
scan-flush:
	scripts/scan_flush.sh
	! scripts/scan_flush.sh bad
	! scripts/scan_flush.sh long

xcheck:
	! scripts/xcheck.sh bad
	scripts/xcheck.sh

# The center without its unread registers against the frozen RTL, once
# against a copy with one output bit inverted, then the proofs that the
# surviving reset mutants change no port under the reset rules
equivalence:
	tests/equivalence/center_unread.sh $(BUILD)/equivalence/center_unread
	! tests/equivalence/center_unread.sh $(BUILD)/equivalence/center_unread_bad bad
	tests/equivalence/mutant_proofs.sh

ci:
	scripts/ci.sh

# Worst paths of each level from make signoff's own timing runs, split into
# cell, wire and clock skew (routing record, Section 18); margin-paths-check
# runs the splitter on a kept path, then on copies with one delay changed
# and with the end cut off, which must fail
MARGIN_RUNS := vlsu_slice_eco:SS:max vlsu_slice_eco:FF:min vlsu_center:SS:max vlsu_center:FF:min \
  vlsu_eco:SS:max vlsu_eco:FF:min
margin-paths:
	mkdir -p $(BUILD)/margin
	for run in $(MARGIN_RUNS); do \
	  IFS=: read level corner delay <<< "$$run"; \
	  name=$(BUILD)/margin/$${level}_$${corner}_$$delay; \
	  MARGIN_RUN=$(BUILD)/signoff/$$level/timing/func/$$corner MARGIN_BUILD=$(abspath $(BUILD)) \
	    MARGIN_DELAY=$$delay MARGIN_COUNT=10 \
	    openroad -no_splash -no_init -threads 1 -exit scripts/margin_paths.tcl > $$name.rpt 2>&1 || exit 1; \
	  scripts/margin_paths.py $$name.rpt > $$name.tsv || exit 1; \
	  echo "$$name.tsv"; \
	done

MARGIN_CASE := tests/cases/margin/slice_setup.rpt
margin-paths-check:
	mkdir -p $(BUILD)/margin-check
	scripts/margin_paths.py $(MARGIN_CASE) > $(BUILD)/margin-check/good.tsv
	awk -F'\t' 'NR == 2 && $$15 == "64.4" && $$5 == 10 && $$3 == "u_address" {found = 1} END {exit !found}' \
	  $(BUILD)/margin-check/good.tsv
	sed 's/0\.046467    1\.010041/0.056467    1.010041/' $(MARGIN_CASE) > $(BUILD)/margin-check/changed.rpt
	! cmp -s $(MARGIN_CASE) $(BUILD)/margin-check/changed.rpt
	! scripts/margin_paths.py $(BUILD)/margin-check/changed.rpt
	grep -v '^MARGIN END' $(MARGIN_CASE) > $(BUILD)/margin-check/cut.rpt
	! scripts/margin_paths.py $(BUILD)/margin-check/cut.rpt
	@echo "margin-paths-check: the kept path splits, the changed and cut copies fail"

clean:
	rm -rf $(BUILD)/*

# CI flow, early sign-off and floorplan check targets
include flow/ci.mk

include flow/handoff.mk

# Release 1.1 ECO
include eco/eco.mk
