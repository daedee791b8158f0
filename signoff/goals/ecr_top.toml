# ============================================================================
# ecr_top.toml : goals of release 1.0's top
# ============================================================================

# The locked outline and throughput goals alone bind release 1.0.
