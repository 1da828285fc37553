# ============================================================================
# vlsu_center_ss.toml : center power at the slow corner
# ============================================================================

include = "signoff/vlsu_center.toml"

[power]
corner = "SS"
