# ============================================================================
# ecr_canceller-compact.toml : goals of the compact partition
# ============================================================================

# The upright partition keeps the utilization of release 1.0 under the
# specification's 60%.
[[goal]]
figure = "utilization"
value  = "cell_area_um2 / core_area_um2"
max    = 0.60
