# ============================================================================
# power_level.tcl : standard-cell power of one level per window
# ============================================================================

# POWER_LEVEL_DIR is a level folder of scripts/export_level.tcl. Each scope of
# POWER_SCOPES names one copy of the level in the activity files, which lie in
# POWER_ACTIVITY as idle.saif and full.saif. One line per window and copy goes
# to POWER_OUT.

set folder   $::env(POWER_LEVEL_DIR)
set activity $::env(POWER_ACTIVITY)
set scopes   $::env(POWER_SCOPES)
set output   $::env(POWER_OUT)
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc give_up {message} {
    puts "POWER FAIL: $message"
    exit 1
}

foreach file [list $folder/layout.odb $folder/parasitics.spef $folder/stage \
                   $activity/idle.saif $activity/full.saif] {
    if {![file readable $file]} { give_up "no $file" }
}
set channel [open $folder/stage]
set stage [string trim [read $channel]]
close $channel

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------

foreach library [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_TT_nldm_*.lib*] {
    read_liberty $library
}
read_liberty $lib_dir/fakeram7_2048x39.lib
read_db $folder/layout.odb
read_spef $folder/parasitics.spef

# No constraints are read. A clock of the SDC would give its whole network the
# clock's rate, also behind a closed regional gate, so every rate here comes
# from the simulation.

# ----------------------------------------------------------------------------
# Power of each window and copy
# ----------------------------------------------------------------------------

puts "[file tail $folder], $stage database, typical corner"
set pins [expr {[llength [get_pins -hierarchical *]] + [llength [get_ports *]]}]
set results [open $output w]
puts $results [join {window scope standard_w sequential_w combinational_w clock_w annotated_pct} \t]

foreach window {idle full} {
    foreach scope $scopes {
        # Pins annotated from the activity file, against all pins
        sta::redirect_string_begin
        read_saif -scope $scope $activity/$window.saif
        set text [sta::redirect_string_end]
        set annotated 0
        regexp {Annotated (\d+) pin} $text -> annotated
        set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]

        # Total of each group, in watts
        set report [file join [file dirname $output] power_${window}_[file tail $scope].rpt]
        report_power -digits 4 > $report
        set channel [open $report]
        set groups {}
        foreach line [split [read $channel] \n] {
            if {[regexp {^(\w+)\s+\S+\s+\S+\s+\S+\s+(\S+)\s+\S+%$} $line -> group total]} {
                dict set groups $group $total
            }
        }
        close $channel
        foreach group {Sequential Combinational Clock} {
            if {![dict exists $groups $group]} { give_up "no $group power in $report" }
        }

        set sequential    [dict get $groups Sequential]
        set combinational [dict get $groups Combinational]
        set clock         [dict get $groups Clock]
        set standard      [expr {$sequential + $combinational + $clock}]
        puts $results [join [list $window $scope $standard $sequential $combinational $clock \
                                 [format %.1f $share]] \t]
        puts [format "%-5s %-32s %10.3f mW  (%.1f%% of pins from the activity file)" \
                  $window $scope [expr {1000.0 * $standard}] $share]
    }
}
close $results
