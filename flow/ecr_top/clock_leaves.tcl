# ============================================================================
# clock_leaves.tcl : leaf clock buffers into their registers' region
# ============================================================================

# The tree builder's buffers join no group, so legalization keeps them out of
# the band's regions and puts each at the nearest region edge. A leaf whose
# registers fill the height of the band then drives them from its top edge,
# over up to 60 um of wire. Each leaf buffer whose loads all belong to one
# region joins that region's group and is placed at the centre of its loads,
# and the cells are legalized again.
set block [ord::get_db_block]

set joined 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} continue

  set group ""
  set count 0
  set sum_x 0
  set sum_y 0
  foreach load [[$output getNet] getITerms] {
    if {$load eq $output} continue
    set load_group [[$load getInst] getGroup]
    if {$load_group eq "NULL" || ($group ne "" && [$load_group getName] ne [$group getName])} {
      set group ""
      set count 0
      break
    }
    set group $load_group
    set box [[$load getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {!$count} continue

  $group addInst $inst
  set master [$inst getMaster]
  $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] [expr {$sum_y / $count - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  incr joined
}
puts "clock leaves: $joined leaf buffers joined the region of their registers"

detailed_placement
check_placement
