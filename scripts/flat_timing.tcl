# ============================================================================
# flat_timing.tcl : top and partitions timed flat, one mode and corner
# ============================================================================

# Runs from the project's root, since the constraints source their neighbours
# by relative path. FLAT_TOP and FLAT_PARTITION are level folders written by
# scripts/export_level.tcl.

set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set top       $::env(FLAT_TOP)
set partition $::env(FLAT_PARTITION)
set report    $::env(FLAT_REPORT)
set sdc       [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/ecr_top_$mode.sdc"}]
set copies    {u_canceller_0 u_canceller_1 u_canceller_2 u_canceller_3}
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc give_up {message} {
    puts "FLAT FAIL: $message"
    exit 1
}

if {![file readable $sdc]} { give_up "no constraints $sdc" }
foreach folder [list $top $partition] {
    foreach file {netlist.v parasitics.spef stage} {
        if {![file readable $folder/$file]} { give_up "no $folder/$file" }
    }
}

# A level extracted after routing is timed with its clock trees. A placed one
# has none, so its clocks stay ideal and the run is a rehearsal only.
proc stage_of {folder} {
    set channel [open $folder/stage]
    set stage [string trim [read $channel]]
    close $channel
    return $stage
}
set stage [stage_of $top]
if {[stage_of $partition] ne $stage} {
    give_up "the top is $stage, the partition [stage_of $partition]"
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

set process [dict get {slow SS fast FF} $corner]
foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {LVT RVT SLVT} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_*.lib*] 0]
    }
}
read_liberty $lib_dir/fakeram7_2048x39.lib

read_verilog $partition/netlist.v
read_verilog $top/netlist.v
link_design ecr_top

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

if {$stage eq "routed"} {
    set ::clock_tree_built 1
}
read_sdc $sdc
if {$stage eq "routed"} {
    set_propagated_clock [all_clocks]
}

read_spef $top/parasitics.spef
foreach copy $copies {
    read_spef -path $copy $partition/parasitics.spef
}

report_parasitic_annotation -report_unannotated > $report.annotation

# Drivers without loads (unused ports, unused adder carries) and tie cells
# need no parasitics.
proc needs_parasitics {name} {
    set object [get_pins -quiet $name]
    if {[llength $object] == 0} { set object [get_ports -quiet $name] }
    if {[llength $object] == 0} { return 1 }
    set cell [get_cells -quiet -of_objects $object]
    if {[llength $cell] && [string match TIE* [get_property [get_lib_cells -of_objects $cell] name]]} {
        return 0
    }
    set net [get_nets -quiet -of_objects $object]
    if {[llength $net] == 0} { return 0 }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
    expr {[llength $loads] > 0}
}

set unannotated {}
set channel [open $report.annotation]
foreach line [split [read $channel] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    if {[needs_parasitics $name]} { lappend unannotated $name }
}
close $channel
set unannotated [llength $unannotated]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set setup     [worst_slack -max]
set hold      [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns  [total_negative_slack -min]

# Worst paths that cross a partition's boundary, either way
set boundary {}
foreach copy $copies {
    lappend boundary {*}[get_pins $copy/*]
}
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance} -digits 1 >> $report
report_checks -path_delay max -through $boundary -group_path_count 3 -digits 1 > $report.boundary
report_checks -path_delay min -through $boundary -group_path_count 3 -digits 1 >> $report.boundary

# Scan chains cross from the top's flops into each partition at its scan_in
# pins. In shift the hold margin at those crossings closes them, since the
# chains have no lockup latches.
set crossing_pins {}
foreach copy $copies {
    lappend crossing_pins {*}[get_pins -quiet $copy/scan_in*]
}
set crossing_hold ""
if {$mode eq "shift"} {
    if {[llength $crossing_pins] == 0} { give_up "no partition scan_in pins" }
    set path [lindex [find_timing_paths -through $crossing_pins -path_delay min -sort_by_slack] 0]
    if {$path eq ""} { give_up "no timed path through the partitions' scan_in pins" }
    set crossing_hold [get_property $path slack]
    report_checks -through $crossing_pins -path_delay min -group_path_count 3 -digits 1 > $report.scan_crossing
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

puts ""
puts "flat timing, mode $mode, corner $corner, $stage levels ([expr {$stage eq "routed" ? "extracted, propagated clocks" : "estimated parasitics, ideal clocks, rehearsal"}])"
puts [format "%-12s %10s %12s %8s" check "WNS (ps)" "TNS (ps)" limit]
puts [format "%-12s %10.1f %12.1f %8s" setup $setup $setup_tns ">= 0"]
puts [format "%-12s %10.1f %12.1f %8s" hold $hold $hold_tns ">= 0"]
puts [format "%-12s %10d %12s %8s" unannotated $unannotated "" "0"]
puts "FIGURE flat_setup_slack_ps_${mode}_$corner [format %.1f $setup]"
puts "FIGURE flat_hold_slack_ps_${mode}_$corner [format %.1f $hold]"
if {$crossing_hold ne ""} {
    puts "FIGURE flat_scan_crossing_hold_ps_$corner [format %.1f $crossing_hold]"
}

set failures {}
if {$setup < 0} { lappend failures "setup slack [format %.1f $setup] ps" }
if {$hold < 0}  { lappend failures "hold slack [format %.1f $hold] ps" }
if {$crossing_hold ne "" && $crossing_hold < 0} {
    lappend failures "hold slack [format %.1f $crossing_hold] ps into a partition's scan_in"
}
if {$unannotated > 0} { lappend failures "$unannotated nets without parasitics" }
if {[llength $failures]} {
    puts "FLAT FAIL ($mode, $corner): [join $failures {, }]"
    exit 1
}
puts "FLAT PASS ($mode, $corner)"
