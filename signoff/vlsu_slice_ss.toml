# ============================================================================
# vlsu_slice_ss.toml : slice power at the slow corner
# ============================================================================

include = "signoff/vlsu_slice.toml"

[power]
corner = "SS"
