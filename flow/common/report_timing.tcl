# ============================================================================
# report_timing.tcl : placed timing at one corner
# ============================================================================

# TIMING_CORNER is slow or fast. The constraints are read as written, with
# their derates and uncertainty, and wires are estimated from the placement.
# Clocks are still ideal, so hold is only indicative before the clock tree.

set corner $::env(TIMING_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/timing_$::env(STAGE)_$corner
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $report.rpt
report_checks -path_delay min -group_path_count 5 >> $report.rpt

# Standard cells without taps
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core      [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set summary [open $report.txt w]
foreach {label value} [list \
    setup_wns_ps     [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    setup_tns_ps     [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    hold_wns_ps      [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    cells            $cells \
    cell_area_um2    [format %.1f $area] \
    core_area_um2    [format %.1f $core_area] \
    cell_share_pct   [format %.1f [expr {100.0 * $area / $core_area}]]] {
    puts $summary [format "%-16s %s" $label $value]
    puts [format "%-16s %s" $label $value]
}
close $summary
