# ============================================================================
# handoff.mk : hand-off views of the block for chip integration
# ============================================================================

# Runs that made the routed databases in build/flow, named in the manifest.
# They must be updated whenever those databases are rebuilt.
HANDOFF_RUNS ?= vlsu=T19 vlsu_slice=S13 vlsu_center=C9

.PHONY: handoff-check

# Views from the routed databases and the sign-off extraction, then the
# read-back check
handoff:
	HANDOFF_RUNS="$(HANDOFF_RUNS)" flow/handoff/build.sh
	flow/handoff/check.sh build/handoff

handoff-check:
	flow/handoff/check.sh build/handoff
