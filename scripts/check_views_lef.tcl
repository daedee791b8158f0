# ============================================================================
# check_views_lef.tcl : hand-off LEF of a level against its Liberty views
# ============================================================================

set level   $::env(VIEWS_LEVEL)
set folder  $::env(VIEWS_DIR)
set die     $::env(VIEWS_DIE)
set strap   $::env(VIEWS_STRAP)
set sides   $::env(VIEWS_SIDES)
set corners {slow typical fast}
set tech    $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

set failed 0
set items  0

proc give_up {message} {
    global level
    puts "FAIL  $level: $message"
    puts "VIEWS FAIL $level LEF and Liberty: the check could not run"
    exit 1
}

# One item passes with a single line, or fails with a line for each fault.
proc judge {item faults} {
    global level failed items
    incr items
    if {![llength $faults]} {
        puts "PASS  $level: $item"
        return
    }
    incr failed
    foreach fault $faults {
        puts "FAIL  $level: $fault"
    }
}

set views [list $tech $folder/$level.lef]
foreach corner $corners {
    lappend views $folder/${level}_$corner.lib
}
foreach view $views {
    if {![file readable $view]} { give_up "no $view" }
}
if {[llength $die] != 4 || 0 in [lmap value $die { string is double -strict $value }]} {
    give_up "the die \"$die\" is not four numbers"
}

# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

# Every warning while reading fails, except the note that the second and third
# Liberty view hold a cell already read from the first. That is the case by
# construction, and each library keeps its own pins.
set first_lib [lindex $views 2]
set read_faults {}
foreach view $views {
    utl::teeStringBegin
    set command [expr {[string match *.lef $view] ? "read_lef" : "read_liberty"}]
    set error [catch {$command $view} message]
    set text [utl::teeStringEnd]
    if {$error} { give_up "[file tail $view] could not be read: $message" }
    foreach line [split $text \n] {
        if {![regexp -nocase {^\[?(warning|error)} $line]} continue
        if {$view ne $first_lib && [string match *.lib $view] && [string first $first_lib $line] >= 0} continue
        lappend read_faults "[file tail $view]: $line"
    }
}
judge "the tech LEF, $level.lef and [llength $corners] Liberty views read cleanly" $read_faults

# ----------------------------------------------------------------------------
# Macro and outline
# ----------------------------------------------------------------------------

set database [ord::get_db]
set unit     [[$database getTech] getDbUnitsPerMicron]
set master   [$database findMaster $level]
if {$master eq "NULL" || $master eq ""} { give_up "$level.lef holds no macro $level" }

set class [$master getType]
judge "macro $level is CLASS BLOCK" [expr {$class eq "BLOCK" ? {} : [list "macro $level is CLASS $class, not BLOCK"]}]

lassign $die x0 y0 x1 y1
set width  [expr {round(($x1 - $x0) * $unit)}]
set height [expr {round(($y1 - $y0) * $unit)}]
set size   [format "%.3f by %.3f um" [expr {$width / double($unit)}] [expr {$height / double($unit)}]]
set found  [format "%.3f by %.3f um" [expr {[$master getWidth] / double($unit)}] [expr {[$master getHeight] / double($unit)}]]
judge "SIZE $found equals the die of the flow setting" \
    [expr {[$master getWidth] == $width && [$master getHeight] == $height ? {} : [list "SIZE $found differs from the die, $size"]}]

# ----------------------------------------------------------------------------
# Signal pins against each Liberty view
# ----------------------------------------------------------------------------

set signals  {}
set supplies {}
foreach term [$master getMTerms] {
    set shapes {}
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            set layer [$box getTechLayer]
            lappend shapes [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set direction [dict get {INPUT input OUTPUT output INOUT bidirect FEEDTHRU bidirect} [$term getIoType]]
    if {[$term getSigType] in {POWER GROUND}} {
        dict set supplies [$term getName] [list [$term getSigType] $shapes]
    } else {
        dict set signals [$term getName] [list $direction $shapes]
    }
}

foreach corner $corners {
    set file [file normalize $folder/${level}_$corner.lib]
    set library ""
    foreach candidate [get_libs *] {
        if {[file normalize [$candidate filename]] eq $file} { set library $candidate }
    }
    if {$library eq ""} { give_up "[file tail $file] was read, but no library has its file name" }
    set cell [get_lib_cells -quiet [get_name $library]/$level]
    if {![llength $cell]} {
        judge "[file tail $file] holds cell $level" [list "[file tail $file] holds no cell $level"]
        continue
    }

    set liberty {}
    foreach port [get_lib_pins -quiet [get_name $library]/$level/*] {
        if {[$port is_pwr_gnd]} continue
        dict set liberty [get_name $port] [get_property $port direction]
    }

    set faults {}
    dict for {name entry} $signals {
        set direction [lindex $entry 0]
        if {![dict exists $liberty $name]} {
            lappend faults "LEF pin $name is not in [file tail $file]"
        } elseif {[dict get $liberty $name] ne $direction} {
            lappend faults "pin $name is $direction in the LEF and [dict get $liberty $name] in [file tail $file]"
        }
    }
    dict for {name direction} $liberty {
        if {![dict exists $signals $name]} {
            lappend faults "pin $name of [file tail $file] is not in the LEF"
        }
    }
    judge "[dict size $signals] LEF signal pins and [dict size $liberty] pins of [file tail $file] agree in name and direction" $faults
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

foreach {name use} {VDD POWER VSS GROUND} {
    set faults {}
    if {![dict exists $supplies $name]} {
        lappend faults "no supply pin $name"
    } else {
        lassign [dict get $supplies $name] found shapes
        if {$found ne $use} { lappend faults "supply pin $name is USE $found, not $use" }
        if {![llength $shapes]} { lappend faults "supply pin $name has no shape" }
        set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
        foreach layer $layers {
            if {$layer ne $strap} { lappend faults "supply pin $name has shapes on $layer, off the strap layer $strap" }
        }
    }
    judge "supply pin $name (USE $use) has shapes on $strap only" $faults
}

set faults {}
foreach name [dict keys $supplies] {
    if {$name ni {VDD VSS}} { lappend faults "supply pin $name is not VDD or VSS" }
}
judge "no supply pins other than VDD and VSS" $faults

# ----------------------------------------------------------------------------
# Pin edges
# ----------------------------------------------------------------------------

# The first pattern of VIEWS_SIDES that a pin name matches gives its edge. A
# shape touches the edge when one of its sides lies on the outline.
set width  [$master getWidth]
set height [$master getHeight]
set faults {}
set counts {}
dict for {name entry} $signals {
    set side ""
    foreach {pattern edge} $sides {
        if {[string match $pattern $name]} {
            set side $edge
            break
        }
    }
    if {$side eq ""} {
        lappend faults "pin $name has no planned edge"
        continue
    }
    set touches 0
    foreach shape [lindex $entry 1] {
        lassign $shape layer left bottom right top
        switch $side {
            west  { set touches [expr {$touches || $left == 0}] }
            east  { set touches [expr {$touches || $right == $width}] }
            south { set touches [expr {$touches || $bottom == 0}] }
            north { set touches [expr {$touches || $top == $height}] }
        }
    }
    if {$touches} {
        dict incr counts $side
    } else {
        lappend faults "pin $name has no shape on the $side edge"
    }
}
judge "every signal pin touches its planned edge ([join [lmap {side count} $counts { string cat "$count $side" }] {, }])" $faults

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failed} {
    puts "VIEWS FAIL $level LEF and Liberty: $failed of $items items failed"
    exit 1
}
puts "VIEWS PASS $level LEF and Liberty: $items items"
