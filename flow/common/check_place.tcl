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
# wrappers that fail on an empty answer.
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
read_sdc $::env(CHECK_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename ::original_$query $query
}

estimate_parasitics -placement

# check_setup answers 1 when it finds no gap.
set setup_report $::env(REPORTS_DIR)/check_setup_$::env(STAGE)_[file rootname [file tail $::env(CHECK_SDC)]].rpt
if {![check_setup -verbose > $setup_report]} {
    lappend failures "check_setup finds gaps, listed in $setup_report"
}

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
