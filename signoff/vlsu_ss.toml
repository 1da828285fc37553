# ============================================================================
# vlsu_ss.toml : top power at the slow corner
# ============================================================================

# The partitions count with their slow-corner power, not their sign-off runs'
include = ["signoff/vlsu.toml", "signoff/vlsu_power_ss.toml"]

[power]
corner = "SS"
