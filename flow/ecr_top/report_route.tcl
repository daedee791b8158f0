# ============================================================================
# report_route.tcl : routed timing and electrical checks at both corners
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

# Constraints as they stand with the tree built, and the extracted wires
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(STAGE).spef
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

proc worst {clock corner delay} {
  set paths [find_timing_paths -path_group $clock -corner $corner -path_delay $delay \
    -sort_by_slack -group_path_count 1]
  if {![llength $paths]} { return "-" }
  format %.1f [get_property [lindex $paths 0] slack]
}

puts "routed timing (ps):"
puts [format "  %-9s %11s %11s %11s %11s" clock "setup slow" "setup fast" "hold slow" "hold fast"]
foreach clock {core_clk ds_clk us_clk reg_clk} {
  puts [format "  %-9s %11s %11s %11s %11s" $clock [worst $clock slow max] [worst $clock fast max] \
    [worst $clock slow min] [worst $clock fast min]]
}
foreach corner {slow fast} {
  puts [format "  %-5s setup WNS %.1f, TNS %.1f, hold WNS %.1f, TNS %.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

set report $::env(REPORTS_DIR)/timing_$::env(STAGE).rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $report
report_checks -path_delay min -corner fast -group_path_count 5 >> $report

# ----------------------------------------------------------------------------
# Slew, capacitance and fanout
# ----------------------------------------------------------------------------

report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "electrical: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance,\
  [sta::max_fanout_violation_count] fanout violations"

# The scan enable is held by case analysis in both modes, so the check above
# passes its tree by. Sign-off holds that tree to the slew limit all the same.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -violators >> $report
puts "electrical with scan_en free: [sta::max_slew_violation_count] slew violations"
