# ============================================================================
# report_timing.tcl : timing and clock figures of a stage
# ============================================================================

# TIMING_CORNER is slow, fast or typical. The constraints are read as written,
# with their derates and uncertainty. Wires are estimated from the placement
# up to the clock tree, from the global routes at 5_1_grt, and extracted once
# detailed routing is done. Clocks are ideal before the tree, so hold is only
# indicative there.

set corner $::env(TIMING_CORNER)
set stage  $::env(STAGE)
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/$stage.odb

if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set tree_built [expr {![regexp {^[123]_} $stage]}]
if {!$tree_built || [string match 4_* $stage]} {
    estimate_parasitics -placement
} elseif {$stage eq "5_1_grt"} {
    estimate_parasitics -global_routing
} elseif {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
    read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
}

# The port budgets find the mean clock arrival only on a built tree.
set ::clock_tree_built $tree_built
read_sdc $::env(SDC_FILE)
if {$tree_built} { set_propagated_clock [all_clocks] }

set report $::env(REPORTS_DIR)/timing_${stage}_$corner
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $report.rpt
report_checks -path_delay min -group_path_count 10 >> $report.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report.rpt
if {$tree_built} {
    report_clock_latency >> $report.rpt
    report_clock_skew >> $report.rpt
}

# ----------------------------------------------------------------------------
# Clock arrival at the registers
# ----------------------------------------------------------------------------

# Early and late arrival of the rising edge at each register clock pin. The
# spread counts the latest late arrival against the earliest early one, so it
# holds the derates too. Spare flops have no clock until an ECO connects one.
set early {}
set late  {}
set slews {}
if {$tree_built} {
    foreach pin [all_registers -clock_pins] {
        if {[regexp {^spare_g[0-9]+_} [get_full_name $pin]]} continue
        lappend early [get_property $pin arrival_min_rise]
        lappend late  [get_property $pin arrival_max_rise]
        lappend slews [get_property $pin slew_max]
    }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Standard cells without taps and fill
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

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set figures [list \
    setup_wns_ps     [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    setup_tns_ps     [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    hold_wns_ps      [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    hold_tns_ps      [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]]
if {[llength $late]} {
    set first [tcl::mathfunc::min {*}$early]
    set last  [tcl::mathfunc::max {*}$late]
    set mean  [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $late])}]
    lappend figures \
        clock_first_ps   [format %.1f $first] \
        clock_mean_ps    [format %.1f $mean] \
        clock_last_ps    [format %.1f $last] \
        clock_spread_ps  [format %.1f [expr {$last - $first}]] \
        clock_late_spread_ps [format %.1f [expr {$last - [tcl::mathfunc::min {*}$late]}]] \
        clock_pin_slew_ps    [format %.1f [tcl::mathfunc::max {*}$slews]]
}
lappend figures \
    cells            $cells \
    cell_area_um2    [format %.1f $area] \
    core_area_um2    [format %.1f $core_area] \
    cell_share_pct   [format %.1f [expr {100.0 * $area / $core_area}]]

set summary [open $report.txt w]
foreach {label value} $figures {
    puts $summary [format "%-22s %s" $label $value]
    puts [format "%-22s %s" $label $value]
}
close $summary
