# ============================================================================
# eco_spares.tcl : spare rewiring and its route on held layers
# ============================================================================

# A scratch session on the routed top's DEF. It rewires the pins that the
# ECO's list names, holds every other net as obstructions, routes the new
# and changed nets on M2 to M4, and writes them for the splice into the
# start DEF. The obstructions split vias into boxes, so the router's count
# here can differ from that of the spliced layout, which is checked after.

set out_dir $::env(ECO_OUT)
set margin  [expr {double($::env(ECO_WINDOW_UM))}]
set layers_low  M2
set layers_high M4

source $::env(ECO_ROUTE_HOOKS)
foreach lef $::env(ECO_LEFS) { read_lef $lef }
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set_thread_count $::env(ECO_THREADS)

proc fail {message} {
    puts "ECO FAIL: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Wiring of a net
# ----------------------------------------------------------------------------

# Each shape as {layer xmin ymin xmax ymax}, vias split into their boxes
proc net_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} { return {} }
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { fail "[$net getName] holds a block via, which the hold does not model" }
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            foreach box [$via getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] \
                    [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        } else {
            lappend shapes [list [[$shape getTechLayer] getName] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

proc copy_fixed {net wire} {
    set swire [odb::dbSWire_create $net FIXED]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
}

proc net_layers {net} {
    set names {}
    foreach shape [net_shapes $net] { lappend names [lindex $shape 0] }
    return [lsort -unique $names]
}

proc pins_of {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

proc centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Rewiring from the list
# ----------------------------------------------------------------------------

set list_file [open $::env(ECO_SPARES)]
set header [gets $list_file]
if {$header ne "instance,pin,net"} { fail "$::env(ECO_SPARES) does not start with instance,pin,net" }
set rows {}
while {[gets $list_file line] >= 0} {
    if {[string trim $line] eq ""} continue
    lassign [split $line ,] inst_name pin_name net_name
    lappend rows [list $inst_name $pin_name $net_name]
}
close $list_file

# Before the change: the nets that a row takes a pin off or puts a pin on
set changes {}
foreach row $rows {
    lassign $row inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { fail "no instance $inst_name" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { fail "no pin $inst_name/$pin_name" }
    set old [$iterm getNet]
    set old_name [expr {$old eq "NULL" ? "" : [$old getName]}]
    if {$old_name eq $net_name} continue
    lappend changes [list $iterm $old_name $net_name]
}
if {![llength $changes]} { fail "the list changes no pin" }

set losing {}
set gaining {}
set created {}
foreach change $changes {
    lassign $change iterm old_name net_name
    if {$old_name ne ""} { lappend losing $old_name }
    if {[$block findNet $net_name] eq "NULL"} {
        if {$net_name ni $created} { lappend created $net_name }
    } else {
        lappend gaining $net_name
    }
}
set losing  [lsort -unique $losing]
set gaining [lsort -unique $gaining]

# Nets that lose a pin lose their wiring and are routed again, like the new
# nets. Nets that only gain pins keep their wiring, which the router loads
# as it stands, and it adds what joins the new pins.
set rerouted $losing
set extended {}
foreach name $gaining {
    if {$name ni $rerouted} { lappend extended $name }
}

set record [open $out_dir/eco_nets.txt w]
puts $record "# net, treatment, layers before the ECO, pins before"
foreach name [concat $rerouted $extended] {
    set net [$block findNet $name]
    set kind [expr {$name in $rerouted ? "rerouted" : "extended"}]
    puts $record "$name $kind layers=[join [net_layers $net] ,] pins=[join [pins_of $net] ,]"
}
foreach name $created { puts $record "$name new layers= pins=" }
close $record

foreach name $created { odb::dbNet_create $block $name }
foreach change $changes {
    lassign $change iterm old_name net_name
    $iterm disconnect
    $iterm connect [$block findNet $net_name]
}

# The router routes anew a net with wire above its top layer, which would
# change that layer.
foreach name [concat $rerouted $extended] {
    foreach layer [net_layers [$block findNet $name]] {
        if {[regexp {^M([5-9])$} $layer]} { fail "$name has wiring on $layer, above the ECO's layers" }
    }
}

# ----------------------------------------------------------------------------
# Window and held nets
# ----------------------------------------------------------------------------

set routed [concat $rerouted $created $extended]

set xmin 1e18; set ymin 1e18; set xmax -1e18; set ymax -1e18
foreach name $routed {
    foreach iterm [[$block findNet $name] getITerms] {
        lassign [centre $iterm] x y
        set xmin [expr {min($xmin, $x)}]; set xmax [expr {max($xmax, $x)}]
        set ymin [expr {min($ymin, $y)}]; set ymax [expr {max($ymax, $y)}]
    }
}
set pad [expr {round($margin * $dbu)}]
set window [list [expr {$xmin - $pad}] [expr {$ymin - $pad}] [expr {$xmax + $pad}] [expr {$ymax + $pad}]]
lassign $window wx0 wy0 wx1 wy1
puts "ECO window [format {%.2f %.2f %.2f %.2f} {*}[lmap v $window {expr {$v / double($dbu)}}]] um"

# Every other signal net becomes special, so that the router leaves it
# alone, and those in the window keep their wiring as fixed special wiring.
set held 0
set copied 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {$name in $extended} continue
    if {$name in $routed} {
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        set box [$wire getBBox]
        if {[$box xMax] >= $wx0 && [$box xMin] <= $wx1 && [$box yMax] >= $wy0 && [$box yMin] <= $wy1} {
            copy_fixed $net $wire
            incr copied
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "ECO held nets $held, $copied of them in the window as fixed wiring, routed nets [llength $routed]"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set_routing_layers -signal $layers_low-$layers_high
global_route -verbose
eco_detailed_route $layers_low $layers_high $out_dir/eco_route_drc.rpt

set drc_count 0
if {[file exists $out_dir/eco_route_drc.rpt]} {
    set file [open $out_dir/eco_route_drc.rpt]
    foreach line [split [read $file] \n] { if {[string match "violation type:*" $line]} { incr drc_count } }
    close $file
}
puts "ECO route violations $drc_count"

foreach name $routed {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} { fail "$name was not routed" }
}

# The splice takes these nets from the scratch DEF.
set file [open $out_dir/eco_splice.txt w]
foreach name $rerouted { puts $file "rerouted $name" }
foreach name $created { puts $file "new $name" }
foreach name $extended { puts $file "extended $name" }
close $file
write_def $out_dir/eco_scratch.def
puts "ECO PASS"
