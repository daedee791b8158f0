# ============================================================================
# check_place.tcl : constraints, macros and supplies of a placed stage
# ============================================================================

# Fails on a constraint that names nothing, an unconstrained endpoint, a macro
# placed illegally or a cell supply pin left unconnected. STAGE names the saved
# database and CHECK_SDC the mode's constraints as written.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block    [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Each query of the SDC must find something, so the queries are read through
# wrappers that fail on an empty answer. The ports that a set_max_delay bounds
# are noted, since asynchronous inputs carry no input delay.
set ::bounded_ports {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::original_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::original_QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::failures "QUERY $args matches nothing"
        }
        return $found
    }]
}
rename set_max_delay ::original_set_max_delay
proc set_max_delay {args} {
    set from [lsearch -exact $args -from]
    if {$from >= 0} {
        foreach object [lindex $args $from+1] {
            if {![catch {get_full_name $object} name]} { lappend ::bounded_ports $name }
        }
    }
    ::original_set_max_delay {*}$args
}

read_sdc $::env(CHECK_SDC)

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells set_max_delay} {
    rename $command {}
    rename ::original_$command $command
}

estimate_parasitics -placement

# check_setup answers 1 when it finds no gap.
set mode [file rootname [file tail $::env(CHECK_SDC)]]
set setup_report $::env(REPORTS_DIR)/check_setup_$::env(STAGE)_$mode.rpt
if {![check_setup -verbose -unconstrained_endpoints -no_output_delay \
        -multiple_clock -loops -generated_clocks > $setup_report]} {
    lappend failures "check_setup finds gaps, listed in $setup_report"
}

# Spare flops take their clock from a tie cell until an ECO connects them.
# Every other register pin must have a clock.
set clock_report $::env(REPORTS_DIR)/check_clocks_$::env(STAGE)_$mode.rpt
check_setup -verbose -no_clock > $clock_report
set unclocked {}
set channel [open $clock_report]
foreach line [split [read $channel] \n] {
    if {![regexp {^\s+(\S+)$} $line -> pin]} continue
    if {![regexp {^spare_g[0-9]+_} $pin]} { lappend unclocked $pin }
}
close $channel
if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] register pins without a clock, first [lindex $unclocked 0]"
}

# Inputs without a delay must be bounded by a set_max_delay.
set input_report $::env(REPORTS_DIR)/check_inputs_$::env(STAGE)_$mode.rpt
check_setup -verbose -no_input_delay > $input_report
set channel [open $input_report]
foreach line [split [read $channel] \n] {
    if {![regexp {^\s+(\S+)$} $line -> port]} continue
    if {$port ni $::bounded_ports} { lappend failures "input $port has no delay and no bound" }
}
close $channel

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set die    [$block getDieArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro $name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
puts "check: [llength $macros] macros"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open
            if {$open <= 10} { lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
        }
    }
}
if {$open > 10} { lappend failures "[expr {$open - 10}] more supply pins unconnected" }

# Cells reach the rails only in detailed placement (3_5), so earlier stages have
# their grid checked as a floorplan.
set grid_options {}
if {[regexp {^([12]_|3_[1-4]_)} $::env(STAGE)]} { set grid_options -floorplanning }

foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -net [$net getName] {*}$grid_options} message]} {
        lappend failures "supply net [$net getName]: $message"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures]} {
    foreach failure $failures { puts "check failed: $failure" }
    error "check of $::env(STAGE) against $::env(CHECK_SDC): [llength $failures] failures"
}
puts "check of $::env(STAGE) against $::env(CHECK_SDC): clean"
