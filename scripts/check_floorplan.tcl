#!/usr/bin/env tclsh
# ============================================================================
# check_floorplan.tcl : placed partition against floorplan and scan targets
# ============================================================================

# Usage: tclsh scripts/check_floorplan.tcl PLACED.def CONFIG.mk [VARIANT.mk]
#
# The rules, for the placed partition before its clock tree:
#   the die as DIE_AREA of the settings, within 1 nm
#   utilization of cells and taps over the core between 50% and 60%, so that
#     the clock tree and hold repair end near the specification's 60%
#   every cell inside the core, and a keep-out band of at least 2 um between
#     the core and the die edge for the pins
#   every pin on the south edge, core_clk within 10% of the edge's middle,
#     sample pins (smp_) west of core_clk and output pins (out_) east of it
#   routing layers M1 to M6 in the settings, supply pins on M6
#   macros, if any, turned R0 or MY
#   SCAN_CHAINS chains, each from scan_in[i] to scan_out[i], lengths within 1%
#   every flop on a chain, except those that SCAN_KEEP_PLAIN names and spares

# Settings of a variant, named after the config.mk, override those before them.
if {[llength $argv] < 2} {
    puts stderr "usage: check_floorplan.tcl PLACED.def CONFIG.mk \[VARIANT.mk\]"
    exit 2
}
set def_file [lindex $argv 0]
set config_files [lrange $argv 1 end]
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL  $message"
}

proc pass {message} {
    puts "ok    $message"
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Reads plain "export NAME = VALUE" lines of a config.mk and those it includes.
proc read_settings {file} {
    set settings {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*include\s+(\S+)} $line -> included] && [file exists $included]} {
            set settings [dict merge $settings [read_settings $included]]
        }
        if {[regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $channel
    return $settings
}

set settings {}
foreach config_file $config_files {
    set settings [dict merge $settings [read_settings $config_file]]
}
proc setting {name {default ""}} {
    if {[dict exists $::settings $name]} { return [dict get $::settings $name] }
    return $default
}

# ----------------------------------------------------------------------------
# Cell sizes from the kit's LEF
# ----------------------------------------------------------------------------

set sizes {}
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
foreach lef [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef $lef_dir/fakeram7_*.lef] {
    set channel [open $lef]
    set macro ""
    foreach line [split [read $channel] \n] {
        if {[regexp {^MACRO\s+(\S+)} $line -> macro]} continue
        if {$macro ne "" && [regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
            dict set sizes $macro [list $width $height]
            set macro ""
        }
    }
    close $channel
}

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

set channel [open $def_file]
set text [read $channel]
close $channel

regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu
regexp {DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text -> die_x0 die_y0 die_x1 die_y1

# Core: the rows' bounding box
set core_x0 Inf; set core_y0 Inf; set core_x1 -Inf; set core_y1 -Inf
foreach {all site x y orient count_x count_y step_x step_y} \
    [regexp -all -inline {ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)} $text] {
    set site_height [expr {0.27 * $dbu}]
    set core_x0 [expr {min($core_x0, $x)}]
    set core_y0 [expr {min($core_y0, $y)}]
    set core_x1 [expr {max($core_x1, $x + $count_x * $step_x)}]
    set core_y1 [expr {max($core_y1, $y + $site_height)}]
}

# Components: name, master, x, y, orientation
proc section {text name} {
    set start [string first "\n$name " $text]
    set end [string first "\nEND $name" $text $start]
    if {$start < 0 || $end < 0} { return {} }
    set body [string range $text [string first ";" $text $start]+1 $end]
    return [lmap statement [split $body ";"] { string trim $statement }]
}

set components {}
foreach statement [section $text COMPONENTS] {
    if {![regexp {^-\s+(\S+)\s+(\S+)} $statement -> name master]} continue
    set x ""; set y ""; set orient N
    regexp {\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $statement -> x y orient
    dict set components [string map {\\ ""} $name] [list $master $x $y $orient]
}

# Pins: name, layers, x, y
set pins {}
foreach statement [section $text PINS] {
    if {![regexp {^-\s+(\S+)} $statement -> name]} continue
    set layers [regexp -all -inline {LAYER\s+(\S+)} $statement]
    set x ""; set y ""
    regexp {(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> x y
    dict set pins [string map {\\ ""} $name] [list [lmap {all layer} $layers { set layer }] $x $y \
        [regexp {USE (POWER|GROUND)} $statement]]
}

# Nets: name and (instance pin) pairs, PIN for ports
set nets {}
foreach statement [section $text NETS] {
    if {![regexp {^-\s+(\S+)(.*)$} $statement -> name body]} continue
    set name [string map {\\ ""} $name]
    set members {}
    foreach {all inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $body] {
        lappend members [list [string map {\\ ""} $inst] $pin]
    }
    dict set nets $name $members
}

# Net of each pin, both ways
set net_of {}
dict for {net members} $nets {
    foreach member $members { dict set net_of $member $net }
}

proc um {value} { expr {$value / double($::dbu)} }

# ----------------------------------------------------------------------------
# Die against the settings
# ----------------------------------------------------------------------------

set die_corners [lmap value [list $die_x0 $die_y0 $die_x1 $die_y1] { format %g [um $value] }]
set die_size [format "%.3f x %.3f um" [um [expr {$die_x1 - $die_x0}]] [um [expr {$die_y1 - $die_y0}]]]
set die_area [setting DIE_AREA]
if {[llength $die_area] != 4 || [lsearch -not [lmap value $die_area { string is double -strict $value }] 1] >= 0} {
    fail "no DIE_AREA of four numbers in the settings (read \"$die_area\")"
} else {
    set differs 0
    foreach planned $die_area actual $die_corners {
        if {abs($actual - $planned) > 0.001} { set differs 1 }
    }
    if {$differs} {
        fail "die $die_corners differs from DIE_AREA $die_area"
    } else {
        pass "die $die_size as DIE_AREA"
    }
}

# ----------------------------------------------------------------------------
# Utilization and keep-out
# ----------------------------------------------------------------------------

set core_area [expr {[um [expr {$core_x1 - $core_x0}]] * [um [expr {$core_y1 - $core_y0}]]}]
set cell_area 0.0
set outside 0
dict for {name component} $components {
    lassign $component master x y
    if {![dict exists $sizes $master]} { fail "no size for $master ($name)"; continue }
    if {[string match FILLER* $master] || [string match DECAP* $master]} continue
    lassign [dict get $sizes $master] width height
    set cell_area [expr {$cell_area + $width * $height}]
    if {$x eq "" || $x < $core_x0 || $y < $core_y0 ||
        $x + $width * $dbu > $core_x1 + 1 || $y + $height * $dbu > $core_y1 + 1} {
        incr outside
    }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
if {$utilization < 50.0 || $utilization > 60.0} {
    fail [format "utilization %.1f%% lies outside 50%% to 60%%" $utilization]
} else {
    pass [format "utilization %.1f%% (cells %.1f um2, core %.1f um2)" $utilization $cell_area $core_area]
}
if {$outside} {
    fail "$outside cells lie outside the core or unplaced"
} else {
    pass "every cell inside the core"
}
set margin [um [expr {min($core_x0 - $die_x0, $core_y0 - $die_y0, $die_x1 - $core_x1, $die_y1 - $core_y1)}]]
if {$margin < 2.0} {
    fail [format "keep-out band between core and die edge is %.2f um, under 2 um" $margin]
} else {
    pass [format "keep-out band %.2f um" $margin]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set signal_pins [dict filter $pins script {name pin} { expr {![lindex $pin 3]} }]
set off_edge {}
dict for {name pin} $signal_pins {
    lassign $pin layers x y
    if {$y eq "" || [um [expr {$y - $die_y0}]] > 0.5} { lappend off_edge $name }
}
if {[llength $off_edge]} {
    fail "[llength $off_edge] pins are not on the south edge, first [lrange $off_edge 0 4]"
} else {
    pass "[dict size $signal_pins] pins on the south edge"
}

proc pin_x {name} { lindex [dict get $::pins $name] 1 }
if {![dict exists $pins core_clk]} {
    fail "no core_clk pin"
} else {
    set middle [expr {($die_x0 + $die_x1) / 2.0}]
    set offset [expr {abs([pin_x core_clk] - $middle) / double($die_x1 - $die_x0)}]
    if {$offset > 0.1} {
        fail [format "core_clk lies %.0f%% of the edge from its middle" [expr {100 * $offset}]]
    } else {
        pass [format "core_clk %.1f um from the middle" [um [expr {abs([pin_x core_clk] - $middle)}]]]
    }
    set west [lmap name [dict keys $signal_pins smp_*] { expr {[pin_x $name] < [pin_x core_clk] ? [continue] : $name} }]
    set east [lmap name [dict keys $signal_pins out_*] { expr {[pin_x $name] > [pin_x core_clk] ? [continue] : $name} }]
    if {[llength $west] || [llength $east]} {
        fail "sample pins east of core_clk ([llength $west]) or output pins west of it ([llength $east])"
    } else {
        pass "smp_ pins west and out_ pins east of core_clk"
    }
}

# ----------------------------------------------------------------------------
# Layers and macros
# ----------------------------------------------------------------------------

if {[setting MAX_ROUTING_LAYER] ne "M6"} {
    fail "routing ends on [setting MAX_ROUTING_LAYER], not M6"
} else {
    pass "routing on [setting MIN_ROUTING_LAYER M1] to M6"
}
set supply_layers {}
dict for {name pin} $pins {
    if {[lindex $pin 3]} { lappend supply_layers {*}[lindex $pin 0] }
}
set supply_layers [lsort -unique $supply_layers]
if {$supply_layers ne "M6"} {
    fail "supply pins on [expr {[llength $supply_layers] ? $supply_layers : "no layer"}], not M6"
} else {
    pass "supply pins on M6"
}
set macros 0
dict for {name component} $components {
    lassign $component master x y orient
    if {![string match fakeram* $master]} continue
    incr macros
    if {$orient ni {N FN}} { fail "macro $name turned $orient, not R0 or MY" }
}
pass "$macros macros checked for orientation"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A chain is followed from scan_in[i] through SI and QN, and through buffers,
# to scan_out[i].
proc loads_of {net} {
    lmap member [dict get $::nets $net] {
        lassign $member inst pin
        expr {$inst eq "PIN" || $pin in {QN Y} ? [continue] : $member}
    }
}

proc port_net {port} {
    dict for {net members} $::nets {
        if {[list PIN $port] in $members} { return $net }
    }
    return ""
}

set flops {}
dict for {name component} $components {
    if {[regexp {^(SDFH|DFFHQN|DFFASRHQN)} [lindex $component 0]]} { lappend flops $name }
}

set chained {}
set lengths {}
foreach {clock first count} [setting SCAN_CHAINS] {
    for {set index $first} {$index < $first + $count} {incr index} {
        set net [port_net "scan_in\[$index\]"]
        set length 0
        set ended 0
        set seen {}
        while {$net ne "" && [dict exists $nets $net] && ![dict exists $seen $net]} {
            dict set seen $net 1
            if {[list PIN "scan_out\[$index\]"] in [dict get $nets $net]} { set ended 1; break }
            set next ""
            foreach member [loads_of $net] {
                lassign $member inst pin
                set master [lindex [dict get $components $inst] 0]
                if {$pin eq "SI"} {
                    incr length
                    dict set chained $inst 1
                    set next [dict get $net_of [list $inst QN]]
                    break
                }
                if {[string match BUF* $master] && $pin eq "A"} {
                    set next [dict get $net_of [list $inst Y]]
                }
            }
            set net $next
        }
        if {!$ended} {
            fail "chain $index breaks after $length flops before scan_out\[$index\]"
        } else {
            lappend lengths $length
            pass "chain $index on $clock: $length flops"
        }
    }
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] > 1.01 * [tcl::mathfunc::min {*}$lengths] + 1} {
    fail "chain lengths $lengths differ by more than 1%"
}

# Spare flops carry the prefix spare_gNN_ of their group and stay off the
# chains until an ECO takes them.
set keep_plain [setting SCAN_KEEP_PLAIN]
set unchained {}
set chained_plain {}
set spare_flops 0
foreach flop $flops {
    if {[regexp {^spare_g[0-9]+_} $flop]} {
        incr spare_flops
        continue
    }
    set plain 0
    foreach pattern $keep_plain { if {[string match $pattern $flop]} { set plain 1 } }
    if {$plain && [dict exists $chained $flop]} { lappend chained_plain $flop }
    if {!$plain && ![dict exists $chained $flop]} { lappend unchained $flop }
}
if {[llength $unchained]} {
    fail "[llength $unchained] flops on no chain, first [lrange $unchained 0 2]"
} else {
    pass "[dict size $chained] of [expr {[llength $flops] - $spare_flops}] flops on chains, $spare_flops spare flops exempt"
}
if {[llength $chained_plain]} {
    fail "[llength $chained_plain] synchronizer flops on a chain, first [lrange $chained_plain 0 2]"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures in $def_file"
    exit 1
}
puts "check_floorplan: $def_file meets the floorplan and scan targets"
