# ============================================================================
# config.mk : outline settings that the failing top floorplan misses
# ============================================================================

export DIE_AREA         = 0 0 200 110
export TOP_DIE_AREA_MAX = 20000
export TOP_ASPECT_MIN   = 1.45
export TOP_ASPECT_MAX   = 1.55
