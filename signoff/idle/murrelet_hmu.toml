# ============================================================================
# murrelet_hmu.toml : power of the level on the idle case
# ============================================================================

include = "signoff/murrelet_hmu.toml"

# Clock running and no records for 10,000 cycles after configuration
[power]
workload = "test=idle"
