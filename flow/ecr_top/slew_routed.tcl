# ============================================================================
# slew_routed.tcl : slew repair on the extracted detailed routes
# ============================================================================

# Timing repair on the global routes can leave a weak driver on a net that
# grew long, and only the extracted routes show it over the slew limit. Each
# such driver is sized up within its own cell family until the slew at every
# pin of its net meets the limit, then the cells are legalized and the nets
# of every cell that changed or moved are routed again. A layout with no pin
# over the limit is left as it is.
set block [ord::get_db_block]
set spef  $::env(RESULTS_DIR)/5_2_slew_routed.spef

proc extract_slew_routes {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Pins over their slew limit, from the checker's list of violators
proc slew_violators {} {
  with_output_to_variable text [list report_check_types -max_slew -violators]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      if {$pin ni $pins} { lappend pins $pin }
    }
  }
  return $pins
}

# The driver of a pin's net, as a database instance
proc net_driver {pin_name} {
  set net [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
  foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Larger sizes of the same cell, smallest first (INVxp33 to INVx1, INVx2 ...)
proc larger_sizes {master_name} {
  if {![regexp {^(.+?)x(p?[0-9]+f?)_(ASAP7_75t_\w+)$} $master_name -> base size tail]} { return {} }
  set sizes {}
  foreach candidate {1 2 3 4 5 6f 8 10 12f} {
    set master [[ord::get_db] findMaster ${base}x${candidate}_${tail}]
    if {$master ne "NULL" && "${base}x${candidate}_${tail}" ne $master_name} { lappend sizes $master }
  }
  return $sizes
}

extract_slew_routes $spef
set violators [slew_violators]
puts "slew routed: [llength $violators] pins over the slew limit"

set changed {}
foreach pin $violators {
  set driver [net_driver $pin]
  if {$driver eq "" || [$driver getName] in $changed} continue
  set original [[$driver getMaster] getName]
  foreach master [larger_sizes $original] {
    $driver swapMaster $master
    if {![llength [slew_violators]]} break
  }
  lappend changed [$driver getName]
  puts "slew routed: [$driver getName] $original to [[$driver getMaster] getName]"
}

if {[llength $changed]} {
  global_route -start_incremental
  set locations {}
  foreach inst [$block getInsts] { dict set locations [$inst getName] [$inst getLocation] }
  detailed_placement

  # Every net of a cell that was sized or moved, and of the cells beside the
  # sized ones, whose pin wires a wider cell may now cover
  set near 1500
  set areas {}
  foreach name $changed {
    set box [[$block findInst $name] getBBox]
    lappend areas [list [expr {[$box xMin] - $near}] [expr {[$box yMin] - $near}] \
                        [expr {[$box xMax] + $near}] [expr {[$box yMax] + $near}]]
  }
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    set touched [expr {$name in $changed || [dict get $locations $name] ne [$inst getLocation]}]
    if {![[$inst getMaster] isBlock]} {
      foreach area $areas {
        lassign $area x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} { set touched 1 }
      }
    }
    if {!$touched} continue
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
  puts "slew routed: [llength $changed] drivers sized, [dict size $nets] nets routed again"
  global_connect
  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt

  extract_slew_routes $spef
  puts "slew routed: [llength [slew_violators]] pins over the slew limit after the repair"
}
file delete $spef
