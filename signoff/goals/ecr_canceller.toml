# ============================================================================
# ecr_canceller.toml : goals of release 1.0's partition
# ============================================================================

# The locked outline goal alone binds release 1.0.
