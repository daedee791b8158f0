# ============================================================================
# parasitics.tcl : wire estimates of the canceller partition
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are routed on M4 to M6, and the tree is built for M5.
set_wire_rc -clock -layer M5
