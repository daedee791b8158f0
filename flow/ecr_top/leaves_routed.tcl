# ============================================================================
# leaves_routed.tcl : far leaf buffers moved to their registers
# ============================================================================

# clock_leaves.tcl moves a leaf buffer into the band only when its registers
# lie in one region. A leaf that serves two regions, such as a stream's FIFO
# in the capture region and its reset synchronizers in the control region,
# keeps its buffer at the band's edge. More than 40 um from the centre of its
# registers such a leaf breaks the slew limit at the typical corner (66.7 ps
# on 17 registers of ds_clk, against 60). Each such buffer joins the region
# that holds most of its registers and is placed at their centre. The move is
# made on the routed layout, and only the nets of the cells that moved are
# routed again, so that the tree, the repairs and the routes before it stay.
set block [ord::get_db_block]
set far   [expr {40 * [$block getDbUnitsPerMicron]}]

set moved {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]] || [$inst getGroup] ne "NULL"} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} continue

  set votes {}
  set count 0
  set sum_x 0
  set sum_y 0
  foreach load [[$output getNet] getITerms] {
    if {$load eq $output} continue
    set group [[$load getInst] getGroup]
    if {$group eq "NULL"} {
      set count 0
      break
    }
    dict incr votes [$group getName]
    set box [[$load getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {!$count} continue

  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
  if {$distance <= $far} continue

  set best ""
  dict for {name votes_of} $votes {
    if {$best eq "" || $votes_of > [dict get $votes $best]} { set best $name }
  }
  [$block findGroup $best] addInst $inst
  set master [$inst getMaster]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$centre_x - [$master getWidth] / 2}] [expr {$centre_y - [$master getHeight] / 2}]
  lappend moved [$inst getName]
  puts [format "leaves routed: %s, %d registers, %.1f um from their centre, into region %s" \
    [$inst getName] $count [expr {$distance / double([$block getDbUnitsPerMicron])}] $best]
}

if {[llength $moved]} {
  global_route -start_incremental
  set locations {}
  foreach inst [$block getInsts] { dict set locations [$inst getName] [$inst getLocation] }
  detailed_placement

  # The moved buffers, and every cell that legalization displaced for them
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name ni $moved && [dict get $locations $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "leaves routed: [llength $moved] leaf buffers moved, [dict size $nets] nets routed again"
  global_connect
  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt
} else {
  puts "leaves routed: no leaf buffer lies more than 40 um from its registers"
}
