# ============================================================================
# area_use.tcl : how the top's die area is used
# ============================================================================

# Reads the top's final database (AREA_DB) and prints the die area taken by
# the rings, the partitions, the channels between macros, the band of top
# logic and the rest of the core, with the standard cells, taps and fill in
# each. Areas are in um2.

set database $::env(AREA_DB)
if {![file readable $database]} {
    puts "AREA FAIL: no database $database"
    exit 1
}
read_db $database

set block [ord::get_db_block]
set unit  [expr {double([$block getDbUnitsPerMicron])}]

proc um2 {box} {
    global unit
    expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / ($unit * $unit)}
}

proc rect {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Macros and the box round each group
# ----------------------------------------------------------------------------

set rings      {}
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq "ecr_canceller"} {
        lappend partitions [rect [$inst getBBox]]
    } else {
        lappend rings [rect [$inst getBBox]]
    }
}
if {[llength $rings] != 8 || [llength $partitions] != 4} {
    puts "AREA FAIL: [llength $rings] rings and [llength $partitions] partitions, expected 8 and 4"
    exit 1
}

proc hull {boxes} {
    set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
    foreach box $boxes {
        lassign $box a b c d
        set x0 [expr {min($x0, $a)}]; set y0 [expr {min($y0, $b)}]
        set x1 [expr {max($x1, $c)}]; set y1 [expr {max($y1, $d)}]
    }
    list $x0 $y0 $x1 $y1
}

proc box_um2 {box} {
    global unit
    lassign $box x0 y0 x1 y1
    expr {($x1 - $x0) * ($y1 - $y0) / ($unit * $unit)}
}

# The macro field runs from the bank's west edge to the partitions' east edge
# and from the partitions' south edge to the top of the bank. What it holds
# beside the macros is channel.
set bank  [hull $rings]
set field [hull [concat $rings $partitions]]

# ----------------------------------------------------------------------------
# Areas by kind
# ----------------------------------------------------------------------------

set ring_area 0.0
foreach box $rings { set ring_area [expr {$ring_area + [box_um2 $box]}] }
set partition_area 0.0
foreach box $partitions { set partition_area [expr {$partition_area + [box_um2 $box]}] }
set band_area 0.0
set bands {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        set band_area [expr {$band_area + [um2 $box]}]
        lappend bands [rect $box]
    }
}

# The band reaches up into the field's south edge, so its share of the field
# is counted with the band.
proc overlap_um2 {a b} {
    global unit
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set width  [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
    expr {$width > 0 && $height > 0 ? $width * $height / ($unit * $unit) : 0.0}
}
set field_area [box_um2 $field]
foreach band $bands {
    set field_area [expr {$field_area - [overlap_um2 $band $field]}]
}
set channel_area [expr {$field_area - $ring_area - $partition_area}]

set die_area  [um2 $die]
set core_area [um2 $core]
set rest_area [expr {$core_area - $field_area - $band_area}]
set edge_area [expr {$die_area - $core_area}]

# ----------------------------------------------------------------------------
# Standard cells by place
# ----------------------------------------------------------------------------

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

foreach place {field band rest} {
    foreach kind {logic tap fill} { set cells($place,$kind) 0.0 }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set type [$master getType]
    if {$type eq "CORE_WELLTAP"} {
        set kind tap
    } elseif {$type eq "CORE_SPACER" || [string match DECAP* [$master getName]] || [string match FILLER* [$inst getName]]} {
        set kind fill
    } else {
        set kind logic
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set place rest
    foreach band $bands {
        if {[inside $x $y $band]} { set place band }
    }
    if {$place eq "rest" && [inside $x $y $field]} {
        set place field
    }
    set cells($place,$kind) [expr {$cells($place,$kind) + [um2 $box]}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc line {label area {logic ""} {tap ""} {fill ""}} {
    global die_area
    set share [format "%5.1f%%" [expr {100.0 * $area / $die_area}]]
    set cells ""
    foreach value [list $logic $tap $fill] {
        if {$value eq ""} {
            append cells [format " %9s" -]
        } else {
            append cells [format " %9.0f" $value]
        }
    }
    puts [format "%-34s %9.0f %6s%s" $label $area $share $cells]
}

puts "area use of [$block getName], um2"
puts [format "%-34s %9s %6s %9s %9s %9s" part area "share" cells taps fill]
line "die" $die_area
line "edge between die and core" $edge_area
line "rings, 8" $ring_area
line "partitions, 4" $partition_area
line "channels of the macro field" $channel_area $cells(field,logic) $cells(field,tap) $cells(field,fill)
line "band of top logic, 3 regions" $band_area $cells(band,logic) $cells(band,tap) $cells(band,fill)
line "rest of the core" $rest_area $cells(rest,logic) $cells(rest,tap) $cells(rest,fill)
puts [format "macro field %.2f x %.2f um, ring bank %.2f x %.2f um" \
    [expr {([lindex $field 2] - [lindex $field 0]) / $unit}] [expr {([lindex $field 3] - [lindex $field 1]) / $unit}] \
    [expr {([lindex $bank 2] - [lindex $bank 0]) / $unit}] [expr {([lindex $bank 3] - [lindex $bank 1]) / $unit}]]
set logic [expr {$cells(field,logic) + $cells(band,logic) + $cells(rest,logic)}]
puts [format "standard cells %.0f um2, %.1f%% of the core outside the macros" \
    $logic [expr {100.0 * $logic / ($core_area - $ring_area - $partition_area)}]]
