# ============================================================================
# write_views.tcl : abstract or one corner's timing view
# ============================================================================

# VIEW_CORNER names one corner (slow, fast or typical) or lef. Each corner is
# written in a session of its own, because a session with several corners
# gives every view the slow corner's clock-to-output.

set corner $::env(VIEW_CORNER)
set stage  $::env(VIEW_STAGE)
set name   $::env(DESIGN_NAME)
file mkdir $::env(VIEW_DIR)

if {$corner ne "lef"} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
}
read_db $::env(RESULTS_DIR)/$stage.odb

# The abstract keeps the real shapes within 1 um of the outline and closes
# the busy layers inside (VIEW_ABSTRACT writes it to VIEW_LEF). The
# partition's own wires run along its pin edge on M4 and M6, and the top's
# router can only keep clear of what it sees. A layer closed over the whole
# die shuts the pins in, and one opened along the pins let the top's wires
# short to those of the partition.
if {$corner eq "lef"} {
    set lef $::env(VIEW_DIR)/$name.lef
    set ::env(VIEW_LEF) $lef
    source $::env(VIEW_ABSTRACT)

    # The obstructions also hold each pin's own metal: the pin itself and the
    # wire that carries it on into the partition. The rule check of the
    # sign-off takes both as foreign shapes against the top's wire in the pin
    # (an end-of-line keep-out at every pin). Each signal pin is therefore cut
    # out of the obstructions on its layer, and the obstruction shapes that
    # touch it go to the pin, since they are the pin's own net.
    set handle [open $lef]
    set lines [split [read $handle] \n]
    close $handle

    set pins {}
    set pin ""
    foreach line $lines {
        if {[regexp {^  PIN (\S+)} $line -> pin]} {
            set signal 0
        } elseif {$pin ne "" && [regexp {^  END } $line]} {
            set pin ""
        } elseif {$pin ne ""} {
            if {[string match "*USE SIGNAL*" $line]} { set signal 1 }
            regexp {LAYER (\S+)} $line -> layer
            if {$signal && [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
                dict lappend pins $layer [list $pin {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * 1000)} }]]
            }
        }
    }

    set kept {}
    set extended {}
    set obstructions 0
    foreach line $lines {
        if {[regexp {^  OBS} $line]} { set obstructions 1 }
        if {$obstructions && [regexp {^    LAYER (\S+)} $line -> layer]} {
            set holes [expr {[dict exists $pins $layer] ? [dict get $pins $layer] : {}}]
        }
        if {!$obstructions || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> indent x0 y0 x1 y1]} {
            lappend kept $line
            continue
        }
        set pieces [list [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * 1000)} }]]
        foreach hole $holes {
            lassign $hole pin hx0 hy0 hx1 hy1
            set left {}
            foreach piece $pieces {
                lassign $piece px0 py0 px1 py1
                if {$hx0 >= $px1 || $hx1 <= $px0 || $hy0 >= $py1 || $hy1 <= $py0} {
                    lappend left $piece
                    continue
                }
                set mx0 [expr {max($px0, $hx0)}]
                set mx1 [expr {min($px1, $hx1)}]
                if {$hx0 > $px0} { lappend left [list $px0 $py0 $hx0 $py1] }
                if {$hx1 < $px1} { lappend left [list $hx1 $py0 $px1 $py1] }
                if {$hy0 > $py0} { lappend left [list $mx0 $py0 $mx1 $hy0] }
                if {$hy1 < $py1} { lappend left [list $mx0 $hy1 $mx1 $py1] }
            }
            set pieces $left
        }
        foreach piece $pieces {
            lassign $piece px0 py0 px1 py1
            set owner ""
            foreach hole $holes {
                lassign $hole pin hx0 hy0 hx1 hy1
                if {$px0 <= $hx1 && $px1 >= $hx0 && $py0 <= $hy1 && $py1 >= $hy0
                    && (min($px1, $hx1) > max($px0, $hx0) || min($py1, $hy1) > max($py0, $hy0))} {
                    set owner $pin
                    break
                }
            }
            set text "RECT  [join [lmap value $piece { format %.3f [expr {$value / 1000.0}] }] { }] ;"
            if {$owner eq ""} {
                lappend kept "$indent$text"
            } else {
                dict lappend extended $owner $text
            }
        }
    }

    # The abstract has no cut layers, so the top's router cannot see the vias
    # that join a pin to the partition's wires, and in run release-1.1 it put its
    # own V4 30 nm from one (the rule asks 33). With ABSTRACT_CUT_OBSTRUCTIONS
    # set, every cut within the detailed band along the outline becomes an
    # obstruction on its layer.
    set cuts {}
    if {$::env(ABSTRACT_CUT_OBSTRUCTIONS)} {
        set block [ord::get_db_block]
        set units [$block getDefUnits]
        set die [$block getDieArea]
        set band [expr {round(1.1 * $units)}]
        set inner [list [expr {[$die xMin] + $band}] [expr {[$die yMin] + $band}] \
                       [expr {[$die xMax] - $band}] [expr {[$die yMax] - $band}]]

        proc cut_boxes {via x y} {
            set boxes {}
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "CUT"} continue
                lappend boxes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                                   [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
            }
            return $boxes
        }

        foreach net [$block getNets] {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                set decoder [odb::dbWireDecoder]
                $decoder begin $wire
                while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
                    if {$op == $odb::dbWireDecoder_TECH_VIA} {
                        lassign [$decoder getPoint] x y
                        lappend cuts {*}[cut_boxes [$decoder getTechVia] $x $y]
                    } elseif {$op == $odb::dbWireDecoder_VIA} {
                        lassign [$decoder getPoint] x y
                        lappend cuts {*}[cut_boxes [$decoder getVia] $x $y]
                    }
                }
            }
            foreach swire [$net getSWires] {
                foreach shape [$swire getWires] {
                    if {![$shape isVia]} continue
                    lassign [$shape getViaXY] x y
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getBlockVia] }
                    lappend cuts {*}[cut_boxes $via $x $y]
                }
            }
        }

        lassign $inner ix0 iy0 ix1 iy1
        set cuts [lmap cut $cuts {
            lassign $cut layer x0 y0 x1 y1
            if {$x0 >= $ix0 && $x1 <= $ix1 && $y0 >= $iy0 && $y1 <= $iy1} continue
            set cut
        }]
        puts "abstract: [llength $cuts] cuts within the band along the outline"
    }

    set layers [lsort -unique [lmap cut $cuts { lindex $cut 0 }]]
    set result {}
    set pin ""
    set obstructions 0
    foreach line $kept {
        if {[regexp {^  OBS} $line]} { set obstructions 1 }
        if {$obstructions && [regexp {^  END} $line]} {
            foreach layer $layers {
                lappend result "    LAYER $layer ;"
                foreach cut $cuts {
                    lassign $cut name x0 y0 x1 y1
                    if {$name ne $layer} continue
                    lappend result "     RECT  [join [lmap value [list $x0 $y0 $x1 $y1] { format %.3f [expr {double($value) / $units}] }] { }] ;"
                }
            }
            set obstructions 0
        }
        lappend result $line
        if {[regexp {^  PIN (\S+)} $line -> pin]} continue
        if {$pin ne "" && [dict exists $extended $pin] && [regexp {^(\s*)RECT} $line -> indent]} {
            foreach text [dict get $extended $pin] { lappend result "$indent$text" }
            dict unset extended $pin
        }
        if {[regexp {^  END } $line]} { set pin "" }
    }
    set handle [open $lef w]
    puts -nonewline $handle [join $result \n]
    close $handle
    exit
}

read_sdc $::env(VIEW_SDC)
read_spef $::env(RESULTS_DIR)/$stage.spef
set_propagated_clock [all_clocks]

write_timing_model -library_name ${name}_$corner $::env(VIEW_DIR)/${name}_$corner.lib
