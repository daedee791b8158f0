# ============================================================================
# eco_report.tcl : paths through the ECO's cells at both corners
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Register groups that the ECO adds or changes, by name prefix
set groups $::env(ECO_ENDPOINTS)
set ends [get_pins -quiet [lmap group $groups { string cat $group */D }]]
if {![llength $ends]} { error "eco report: no ECO endpoint found" }

puts "eco paths (ps):"
puts [format "  %-34s %9s %9s" endpoint "setup SS" "hold FF"]
foreach group $groups {
  set pins [get_pins -quiet "${group}*/D"]
  set setup [lindex [find_timing_paths -to $pins -corner slow -path_delay max -sort_by_slack] 0]
  set hold  [lindex [find_timing_paths -to $pins -corner fast -path_delay min -sort_by_slack] 0]
  puts [format "  %-34s %9.1f %9.1f" $group [get_property $setup slack] [get_property $hold slack]]
}

# Clock arrival at each group's first register, late at SS and early at FF
proc clock_arrival {pin corner column} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  foreach line [split $text \n] {
    if {[regexp {^\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> early late]} {
      return [expr {$column eq "late" ? $late : $early}]
    }
  }
  error "eco report: no rising core_clk arrival at $pin"
}

puts "eco clock arrival (ps):"
puts [format "  %-34s %9s %9s" register "late SS" "early FF"]
foreach group $groups {
  set pin [lindex [get_pins "${group}*/CLK"] 0]
  puts [format "  %-34s %9.1f %9.1f" $group [clock_arrival $pin slow late] [clock_arrival $pin fast early]]
}

set report $::env(REPORTS_DIR)/eco_paths.rpt
report_checks -to $ends -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} > $report
report_checks -to $ends -path_delay min -corner fast -group_path_count 3 >> $report
report_checks -from [get_pins -quiet [lmap group $groups { string cat $group */CLK }]] \
  -path_delay max -corner slow -group_path_count 3 >> $report
