# ============================================================================
# global_place.tcl : scan chains and spare cells after global placement
# ============================================================================

source flow/ecr_top/scan_partitions.tcl
source flow/common/spare_cells.tcl
