# ============================================================================
# hmu_ingress.toml : power of the level on the idle case
# ============================================================================

include = "signoff/hmu_ingress.toml"

# Clock running and no records for 10,000 cycles after configuration
[power]
workload = "test=idle"
