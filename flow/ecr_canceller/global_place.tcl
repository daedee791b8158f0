# ============================================================================
# global_place.tcl : scan chains and spare cells after global placement
# ============================================================================

source flow/common/scan_stitch.tcl
source flow/common/spare_cells.tcl
