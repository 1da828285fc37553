# ============================================================================
# handoff.mk : hand-off views of the block for chip integration
# ============================================================================

# The manifest names each level's run from the stamp that the level's last
# layout step wrote beside its database (flow/handoff/sources.py), so no
# run name is given here.

.PHONY: handoff-check

# The run stamps' check on a flow folder whose stamp is missing or stale,
# which must refuse it, then the views from the routed databases and the
# sign-off extraction, then the read-back check
handoff:
	python3 flow/handoff/sources.py bad build/handoff-stamps-bad $${HANDOFF_FLOW:-build/flow}
	flow/handoff/build.sh
	flow/handoff/check.sh build/handoff

handoff-check:
	flow/handoff/check.sh build/handoff
