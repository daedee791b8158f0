# ============================================================================
# spare_cells.tcl : spare cell groups for metal-only ECOs
# ============================================================================

# Runs after global placement and scan stitching, so that no spare flop joins
# a chain. The flow's hooks are sourced inside a procedure, so the procedures
# below take everything they use as arguments.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# SPARE_SETS sets of the mix in each group. Detailed placement moves the cells
# by a micron or two, so the cover radius stays 4 um under the specification's
# 40 um.
set sets   1
set radius 36.0
if {[info exists ::env(SPARE_SETS)] && $::env(SPARE_SETS) ne ""} { set sets $::env(SPARE_SETS) }
if {[info exists ::env(SPARE_RADIUS)] && $::env(SPARE_RADIUS) ne ""} { set radius $::env(SPARE_RADIUS) }
if {![string is integer -strict $sets] || $sets < 1} {
    error "spare cells: SPARE_SETS is \"$sets\", not a whole number of 1 or more"
}
if {![string is double -strict $radius] || $radius <= 0} {
    error "spare cells: SPARE_RADIUS is \"$radius\", not a positive number of um"
}

# Candidate group points lie on a grid of this pitch, and cells are counted
# in square bins whose far corner must lie within the radius.
set pitch 4.0
set bin   2.0

# One set of the mix. The kit has no mux cell, so the AO22 and the second
# inverter stand in for one.
set mix {
    inv   INVx2_ASAP7_75t_L
    inv   INVx2_ASAP7_75t_L
    buf   BUFx2_ASAP7_75t_L
    nand2 NAND2x1_ASAP7_75t_L
    nor2  NOR2x1_ASAP7_75t_L
    aoi22 AOI22x1_ASAP7_75t_L
    oai22 OAI22x1_ASAP7_75t_L
    xor2  XOR2x1_ASAP7_75t_L
    ao22  AO22x1_ASAP7_75t_L
    sdfh  SDFHx1_ASAP7_75t_L
}
set tie_cell TIELOx1_ASAP7_75t_L

set masters {}
foreach cell [concat [lmap {label cell} $mix { set cell }] $tie_cell] {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { error "spare cells: the libraries have no $cell" }
    dict set masters $cell $master
}

foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        error "spare cells: the design already holds [$inst getName]"
    }
}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# Standard cells of the function: no macro, tap, tie, fill or decap
proc spare_functional {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
    expr {![regexp {^(TAPCELL|TIE|FILLER|DECAP)} [$master getName]]}
}

proc spare_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc spare_rect {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc spare_inside {x y rects} {
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# A point in the core, in one of the inside boxes if any are given, and off
# the outside boxes, their edges included
proc spare_legal {x y inside outside core_rect} {
    if {![spare_inside $x $y [list $core_rect]]} { return 0 }
    if {[llength $inside] && ![spare_inside $x $y $inside]} { return 0 }
    expr {![spare_inside $x $y $outside]}
}

# Where detailed placement will take a cell: its own point, moved into the
# core, where that is legal, else the nearest legal point just beyond an edge
# of any box
proc spare_settle {point inside outside core_rect} {
    lassign $point x y
    lassign $core_rect core_x0 core_y0 core_x1 core_y1
    set x [expr {min(max($x, $core_x0), $core_x1)}]
    set y [expr {min(max($y, $core_y0), $core_y1)}]
    set point [list $x $y]
    if {[spare_legal $x $y $inside $outside $core_rect]} { return $point }
    set best $point
    set best_distance Inf
    foreach rect [concat $inside $outside] {
        lassign $rect x0 y0 x1 y1
        set along_x [expr {min(max($x, $x0), $x1)}]
        set along_y [expr {min(max($y, $y0), $y1)}]
        foreach {ex ey} [list [expr {$x0 - 1}] $along_y [expr {$x0 + 1}] $along_y \
                              [expr {$x1 - 1}] $along_y [expr {$x1 + 1}] $along_y \
                              $along_x [expr {$y0 - 1}] $along_x [expr {$y0 + 1}] \
                              $along_x [expr {$y1 - 1}] $along_x [expr {$y1 + 1}]] {
            set distance [expr {hypot($ex - $x, $ey - $y)}]
            if {$distance >= $best_distance} continue
            if {![spare_legal $ex $ey $inside $outside $core_rect]} continue
            set best [list $ex $ey]
            set best_distance $distance
        }
    }
    return $best
}

# A span of one row at height y, from x0 to x1, that lies in the area's boxes,
# clear of the excluded ones and on a row
proc spare_span_free {x0 x1 y boxes excluded rows_at row_y} {
    if {![dict exists $rows_at $row_y]} { return "" }
    foreach end [list $x0 $x1] {
        if {![spare_inside $end $y $boxes] || [spare_inside $end $y $excluded]} { return "" }
    }
    foreach row [dict get $rows_at $row_y] {
        lassign $row row_x0 row_x1 orient
        if {$x0 >= $row_x0 && $x1 <= $row_x1} { return $orient }
    }
    return ""
}

# Worst distance in um from the cells to the nearest of the points, with
# the number of cells beyond the radius
proc spare_cover_figures {cells points dbu radius} {
    set worst 0.0
    set beyond 0
    foreach cell $cells {
        lassign $cell x y
        set nearest Inf
        foreach point $points {
            lassign $point px py
            set distance [expr {hypot($x - $px, $y - $py) / $dbu}]
            if {$distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $worst} { set worst $nearest }
        if {$nearest > $radius} { incr beyond }
    }
    list $worst $beyond
}

# ----------------------------------------------------------------------------
# Rows, blockages and areas
# ----------------------------------------------------------------------------

set core       [$block getCoreArea]
set core_rect  [spare_rect $core]
set site       [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set rows_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Soft blockages keep channel mouths free for wires, so no group goes there
# either.
set macro_rects {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_rects [spare_rect [$inst getBBox]] }
}
set blocked $macro_rects
foreach blockage [$block getBlockages] {
    lappend blocked [spare_rect [$blockage getBBox]]
}

# Legalized cells keep about a micron from the core edge and the macros,
# where the rows stop.
set margin $dbu
lassign $core_rect core_x0 core_y0 core_x1 core_y1
set row_core [list [expr {$core_x0 + $margin}] [expr {$core_y0 + $margin}] \
                   [expr {$core_x1 - $margin}] [expr {$core_y1 - $margin}]]
set halo_rects [lmap rect $macro_rects {
    lassign $rect x0 y0 x1 y1
    list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}]

# Each placement region is an area of its own, with its group. Cells in no
# region make up the rest of the core, whose groups stay out of the regions.
# Global placement leaves some cells on macros, and free cells in the
# regions, which detailed placement keeps to their own. Every cell is
# counted where the legalizer will take it.
set areas        {}
set region_rects {}
set in_region    {}
foreach region [$block getRegions] {
    set rects [lmap box [$region getBoundaries] { spare_rect $box }]
    lappend region_rects {*}$rects
    set group [lindex [$region getGroups] 0]
    if {$group eq ""} { set group [odb::dbGroup_create $region [$region getName]] }
    set cells {}
    foreach member [$region getGroups] {
        foreach inst [$member getInsts] {
            dict set in_region $inst 1
            if {[spare_functional $inst]} {
                lappend cells [spare_settle [spare_centre $inst] $rects $halo_rects $row_core]
            }
        }
    }
    lappend areas [list [$region getName] $rects {} $group $cells]
}

set cells {}
foreach inst [$block getInsts] {
    if {[dict exists $in_region $inst] || ![spare_functional $inst]} continue
    lappend cells [spare_settle [spare_centre $inst] {} [concat $region_rects $halo_rects] $row_core]
}
lappend areas [list core [list $core_rect] $region_rects "" $cells]

set functional 0
foreach area $areas { incr functional [llength [lindex $area 4]] }

# ----------------------------------------------------------------------------
# Group points
# ----------------------------------------------------------------------------

# Width of one set, in database units
set set_width 0
foreach {label cell} $mix { incr set_width [[dict get $masters $cell] getWidth] }
set half_width [expr {$set_width / 2 + [[dict get $masters $tie_cell] getWidth]}]

set radius_dbu [expr {$radius * $dbu}]
set pitch_dbu  [expr {round($pitch * $dbu)}]
set bin_dbu    [expr {round($bin * $dbu)}]

# Greedy cover: the candidate that covers the most uncovered cells is taken
# until every cell is covered. Ties go to the first candidate, from the south
# west, so that runs repeat.
set groups      {}
set area_points {}
foreach area $areas {
    lassign $area name boxes excluded group cells

    # Candidates on the grid, moved to the centre of their row, where the
    # first set fits centred
    set candidates {}
    set candidate_at {}
    for {set j 0} {$core_y0 + ($j + 0.5) * $pitch_dbu < $core_y1} {incr j} {
        set y [expr {round($core_y0 + ($j + 0.5) * $pitch_dbu)}]
        set row_y [expr {$core_y0 + (($y - $core_y0) / $row_height) * $row_height}]
        set y [expr {$row_y + $row_height / 2}]
        for {set i 0} {$core_x0 + ($i + 0.5) * $pitch_dbu < $core_x1} {incr i} {
            set x [expr {round($core_x0 + ($i + 0.5) * $pitch_dbu)}]
            set x0 [expr {$x - $half_width}]
            set x1 [expr {$x + $half_width}]
            if {[spare_span_free $x0 $x1 $y $boxes $excluded $rows_at $row_y] eq ""} continue
            if {[spare_inside $x $y $blocked]} continue
            dict set candidate_at $i,$j [llength $candidates]
            lappend candidates [list $x $y]
        }
    }

    # Cells by bin, and for each bin the candidates that cover all of it
    set counts {}
    foreach cell $cells {
        lassign $cell x y
        dict incr counts "[expr {$x / $bin_dbu}],[expr {$y / $bin_dbu}]"
    }
    set gains [lrepeat [llength $candidates] 0]
    set covered_by {}
    set reach [expr {int(ceil(($radius_dbu + $bin_dbu) / $pitch_dbu)) + 1}]
    dict for {key count} $counts {
        lassign [split $key ,] bin_x bin_y
        set x0 [expr {$bin_x * $bin_dbu}]
        set y0 [expr {$bin_y * $bin_dbu}]
        set x1 [expr {$x0 + $bin_dbu}]
        set y1 [expr {$y0 + $bin_dbu}]
        set centre_i [expr {int(($x0 - $core_x0) / $pitch_dbu)}]
        set centre_j [expr {int(($y0 - $core_y0) / $pitch_dbu)}]
        set found {}
        for {set j [expr {$centre_j - $reach}]} {$j <= $centre_j + $reach} {incr j} {
            for {set i [expr {$centre_i - $reach}]} {$i <= $centre_i + $reach} {incr i} {
                if {![dict exists $candidate_at $i,$j]} continue
                set index [dict get $candidate_at $i,$j]
                lassign [lindex $candidates $index] x y
                set dx [expr {max(abs($x - $x0), abs($x - $x1))}]
                set dy [expr {max(abs($y - $y0), abs($y - $y1))}]
                if {hypot($dx, $dy) > $radius_dbu} continue
                lappend found $index
                lset gains $index [expr {[lindex $gains $index] + $count}]
            }
        }
        dict set covered_by $key $found
    }

    set uncovered $counts
    set chosen {}
    while {[dict size $uncovered]} {
        set best -1
        set best_gain 0
        set index 0
        foreach gain $gains {
            if {$gain > $best_gain} {
                set best $index
                set best_gain $gain
            }
            incr index
        }
        if {$best < 0} break
        lassign [lindex $candidates $best] x y
        lappend chosen $best
        set reach_bins [expr {int(ceil($radius_dbu / $bin_dbu)) + 1}]
        for {set bin_y [expr {$y / $bin_dbu - $reach_bins}]} {$bin_y <= $y / $bin_dbu + $reach_bins} {incr bin_y} {
            for {set bin_x [expr {$x / $bin_dbu - $reach_bins}]} {$bin_x <= $x / $bin_dbu + $reach_bins} {incr bin_x} {
                if {![dict exists $uncovered $bin_x,$bin_y]} continue
                set found [dict get $covered_by $bin_x,$bin_y]
                if {$best ni $found} continue
                set count [dict get $uncovered $bin_x,$bin_y]
                foreach index $found {
                    lset gains $index [expr {[lindex $gains $index] - $count}]
                }
                dict unset uncovered $bin_x,$bin_y
            }
        }
    }

    # A point whose cells all lie within reach of other points is dropped,
    # the latest first.
    set cover_counts {}
    dict for {key found} $covered_by {
        set count 0
        foreach index $chosen {
            if {$index in $found} { incr count }
        }
        dict set cover_counts $key $count
    }
    foreach index [lreverse $chosen] {
        set needed 0
        dict for {key found} $covered_by {
            if {$index in $found && [dict get $cover_counts $key] < 2} { set needed 1; break }
        }
        if {$needed} continue
        dict for {key found} $covered_by {
            if {$index in $found} { dict incr cover_counts $key -1 }
        }
        set chosen [lsearch -all -inline -not -exact $chosen $index]
    }

    # A region without cells of its own still gets a group, at the candidate
    # nearest the centre of its first box.
    if {![llength $chosen] && [llength $candidates] && $group ne ""} {
        lassign [lindex $boxes 0] x0 y0 x1 y1
        set nearest Inf
        set index 0
        foreach candidate $candidates {
            lassign $candidate x y
            set distance [expr {hypot($x - ($x0 + $x1) / 2.0, $y - ($y0 + $y1) / 2.0)}]
            if {$distance < $nearest} {
                set nearest $distance
                set chosen [list $index]
            }
            incr index
        }
    }

    set points [lmap index $chosen { lindex $candidates $index }]
    set points [lsort -integer -index 1 [lsort -integer -index 0 $points]]
    foreach point $points {
        lappend groups [list $name $boxes $excluded $group {*}$point]
    }
    dict set area_points $name $points
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# The sets of a group fill the rows nearest its point, the first one on the
# point's row and the others alternately above and below, each centred on the
# point. The tie cell starts the first set.
set protected {}
set tie_nets  {}
set flops     {}
set number    0
foreach entry $groups {
    lassign $entry area boxes excluded group x y
    set prefix [format "spare_g%02d" $number]
    set row_y [expr {$y - $row_height / 2}]

    set net [odb::dbNet_create $block ${prefix}_low]
    lappend tie_nets $net

    set placed  0
    set offset  0
    set counts  {}
    while {$placed < $sets} {
        if {abs($offset) > 40} { error "spare cells: no room for $prefix in $area" }
        set this_y [expr {$row_y + $offset * $row_height}]
        set offset [expr {$offset > 0 ? -$offset : 1 - $offset}]

        set width $set_width
        if {$placed == 0} { incr width [[dict get $masters $tie_cell] getWidth] }
        set x0 [expr {$x - $width / 2}]
        set x0 [expr {$core_x0 + (($x0 - $core_x0) / $site) * $site}]
        set orient [spare_span_free $x0 [expr {$x0 + $width}] [expr {$this_y + $row_height / 2}] \
                        $boxes $excluded $rows_at $this_y]
        if {$orient eq ""} continue

        set cursor $x0
        foreach {label cell} [concat [expr {$placed == 0 ? [list tie $tie_cell] : {}}] $mix] {
            if {$label eq "tie"} {
                set name ${prefix}_tie
            } else {
                set index [expr {[dict exists $counts $label] ? [dict get $counts $label] : 0}]
                dict set counts $label [expr {$index + 1}]
                set name ${prefix}_${label}_$index
            }
            set master [dict get $masters $cell]
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $cursor $this_y
            $inst setPlacementStatus PLACED
            if {$group ne ""} { $group addInst $inst }
            incr cursor [$master getWidth]

            if {$label eq "tie"} {
                [$inst findITerm L] connect $net
            } else {
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
                    $iterm connect $net
                }
            }
            if {$label eq "sdfh"} { lappend flops $name } else { lappend protected $name }
        }
        incr placed
    }
    incr number
}

# ----------------------------------------------------------------------------
# Protection and supplies
# ----------------------------------------------------------------------------

# The tree builder stops on a flop that is dont_touch, so the flops stay free.
# Their clock pins sit on the tie nets, which no tree reaches.
set_dont_touch [concat $protected [lmap net $tie_nets { $net getName }]]

global_connect
foreach name [concat $protected $flops] {
    foreach iterm [[$block findInst $name] getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "spare cells: $name/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set spare_area 0.0
foreach name [concat $protected $flops] {
    set master [[$block findInst $name] getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set per_group [expr {$sets * [llength $mix] / 2 + 1}]
foreach area $areas {
    lassign $area name boxes excluded group cells
    set points [dict get $area_points $name]
    lassign [spare_cover_figures $cells $points $dbu $radius] worst beyond
    puts [format "spare cells: %-10s %3d groups %5d cells, %6d functional cells, worst distance %5.1f um%s" \
        $name [llength $points] [expr {[llength $points] * $per_group}] [llength $cells] $worst \
        [expr {$beyond ? ", $beyond cells beyond $radius um" : ""}]]
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + ([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / double($dbu * $dbu)}]
}
set count [expr {[llength $protected] + [llength $flops]}]
puts [format "spare cells: %d groups of %d sets, %d cells (%.2f%% of %d functional cells), %.1f um2 (%.2f%% of the rows)" \
    [llength $groups] $sets $count [expr {100.0 * $count / $functional}] $functional \
    $spare_area [expr {100.0 * $spare_area / $row_area}]]
