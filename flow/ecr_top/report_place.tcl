# ============================================================================
# report_place.tcl : placed timing, utilization and channels
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc um2 {value} { expr {$value / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)} }

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Setup at the slow corner, hold at both, ideal clocks
proc worst {clock corner delay} {
  set paths [find_timing_paths -path_group $clock -corner $corner -path_delay $delay \
    -sort_by_slack -group_path_count 1]
  if {![llength $paths]} { return "-" }
  format %.1f [get_property [lindex $paths 0] slack]
}
puts "timing (ps):"
puts [format "  %-9s %12s %12s %12s" clock "setup slow" "hold slow" "hold fast"]
foreach clock {core_clk ds_clk us_clk reg_clk} {
  puts [format "  %-9s %12s %12s %12s" $clock [worst $clock slow max] \
    [worst $clock slow min] [worst $clock fast min]]
}
puts [format "  setup WNS slow %.1f, TNS slow %.1f, hold WNS slow %.1f, fast %.1f" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
  [worst_slack -min -corner slow] [worst_slack -min -corner fast]]

set report $::env(REPORTS_DIR)/timing_$::env(STAGE).rpt
report_checks -path_delay max -corner slow -path_group core_clk -group_path_count 10 \
  -fields {slew cap fanout} > $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} >> $report
report_checks -path_delay min -corner fast -group_path_count 5 >> $report

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [um2 [expr {double([$core dx]) * [$core dy]}]]
set cell_area 0.0
set macro_area 0.0
set regions [$block getRegions]
foreach region $regions {
  dict set region_area [$region getName] 0.0
  dict set region_cells [$region getName] 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [um2 [expr {double([$master getWidth]) * [$master getHeight]}]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set box [$inst getBBox]
  foreach region $regions {
    set bound [lindex [$region getBoundaries] 0]
    if {[$box xMin] >= [$bound xMin] && [$box xMax] <= [$bound xMax] &&
        [$box yMin] >= [$bound yMin] && [$box yMax] <= [$bound yMax]} {
      dict set region_area [$region getName] [expr {[dict get $region_area [$region getName]] + $area}]
      dict incr region_cells [$region getName]
      break
    }
  }
}
set free_area [expr {$core_area - $macro_area}]
puts "utilization:"
puts [format "  core            %10.1f um2" $core_area]
puts [format "  macros          %10.1f um2" $macro_area]
puts [format "  standard cells  %10.1f um2 (%d instances)" $cell_area [llength [$block getInsts]]]
puts [format "  whole core      %10.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts [format "  free area       %10.1f %%" [expr {100 * $cell_area / $free_area}]]
set band_area 0.0
set band_cells 0.0
foreach region $regions {
  set name [$region getName]
  set bound [lindex [$region getBoundaries] 0]
  set box_area [um2 [expr {double([$bound dx]) * [$bound dy]}]]
  set band_area [expr {$band_area + $box_area}]
  set band_cells [expr {$band_cells + [dict get $region_area $name]}]
  puts [format "  region %-8s %10.1f %% (%d cells, %.1f of %.1f um2)" $name \
    [expr {100 * [dict get $region_area $name] / $box_area}] [dict get $region_cells $name] \
    [dict get $region_area $name] $box_area]
}
puts [format "  band            %10.1f %% (%.1f of %.1f um2)" [expr {100 * $band_cells / $band_area}] \
  $band_cells $band_area]

# ----------------------------------------------------------------------------
# Channels between macros
# ----------------------------------------------------------------------------

# The gap to the nearest macro east and north of each macro, where the two
# overlap along the other axis.
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
puts "channels between macros (um):"
foreach first $macros {
  set a [$first getBBox]
  set east ""
  set north ""
  foreach second $macros {
    if {$first eq $second} continue
    set b [$second getBBox]
    if {[$b xMin] >= [$a xMax] && [$b yMin] < [$a yMax] && [$b yMax] > [$a yMin]} {
      set gap [um [expr {[$b xMin] - [$a xMax]}]]
      if {$east eq "" || $gap < [lindex $east 0]} { set east [list $gap [$second getName]] }
    }
    if {[$b yMin] >= [$a yMax] && [$b xMin] < [$a xMax] && [$b xMax] > [$a xMin]} {
      set gap [um [expr {[$b yMin] - [$a yMax]}]]
      if {$north eq "" || $gap < [lindex $north 0]} { set north [list $gap [$second getName]] }
    }
  }
  foreach {side near} [list east $east north $north] {
    if {$near ne ""} {
      puts [format "  %-22s %-5s %-22s %6.2f" [$first getName] $side [lindex $near 1] [lindex $near 0]]
    }
  }
}
