# ============================================================================
# repair_place.tcl : setup repair after detailed placement
# ============================================================================

# Synthesis timed plain flops, and the scan twins put in after the floorplan
# are slower (SDFHx1 drives its QN weakly). One setup repair on the placed
# wires recovers that before the clock tree. Hold waits for the tree.
source flow/ecr_top/port_buffers.tcl

estimate_parasitics -placement
repair_timing -setup -repair_tns 100

detailed_placement
check_placement
estimate_parasitics -placement
