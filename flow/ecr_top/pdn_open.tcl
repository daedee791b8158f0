# ============================================================================
# pdn_open.tcl : partition outlines opened again after the grid
# ============================================================================

# pdn.tcl blocks each partition outline on M1 to M6 for the core grid. Those
# blockages are removed here, and the router then keeps to the obstructions
# of the partition's abstract.
set block [ord::get_db_block]
set outlines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ecr_canceller"} continue
  set box [$inst getBBox]
  lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ni $outlines} continue
  odb::dbObstruction_destroy $obstruction
  incr removed
}
puts "partition outlines: $removed grid blockages removed"
