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
