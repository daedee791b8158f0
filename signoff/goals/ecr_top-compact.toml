# ============================================================================
# ecr_top-compact.toml : goals of the compact top
# ============================================================================

# Release 1.1 takes 13% off the die of release 1.0.
[[goal]]
figure = "die_area_um2"
max    = 85000
