# ============================================================================
# pins.tcl : canceller pins on the south edge
# ============================================================================

# In the top the partitions stand in two rows, the lower row flipped (MX), so that
# every partition's south edge faces the channel between the rows. All pins go on
# that edge. The sample pairs come from the ring bank in the west and the
# cancelled samples leave to the east, so the edge runs from smp_ in the west to
# out_ in the east, with core_clk at its middle.

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]

# The flow sources this file inside a procedure, so what the procedures below
# share lives in the global namespace.
set ::pin_layer    M5
set ::pin_width    0.024
set ::pin_length   0.192

# M5 tracks, as the platform makes them
set ::track_offset 0.012
set ::track_pitch  0.048

# ----------------------------------------------------------------------------
# Tracks under the supply straps
# ----------------------------------------------------------------------------

# A pin on a strap's track could not leave the edge upright, so those tracks
# and their neighbours are taken out.
set blocked {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] eq "NULL"} continue
            if {[[$wire getTechLayer] getName] ne $::pin_layer} continue
            lappend blocked [list [expr {[$wire xMin] / double($dbu) - 0.06}] \
                                  [expr {[$wire xMax] / double($dbu) + 0.06}]]
        }
    }
}

proc track_is_free {x blocked} {
    foreach span $blocked {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} { return 0 }
    }
    return 1
}

proc ports_matching {block patterns} {
    set found {}
    foreach pattern $patterns {
        set names {}
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
        }
        lappend found {*}[lsort -dictionary $names]
    }
    return $found
}

# Spreads pins evenly over a span of the edge, each on the next free track.
proc place_on_edge {names from to blocked} {
    set step [expr {($to - $from) / max(1, [llength $names])}]
    set last -1
    set index 0
    foreach name $names {
        set ideal [expr {$from + ($index + 0.5) * $step}]
        set track [expr {max(int(round(($ideal - $::track_offset) / $::track_pitch)), $last + 2)}]
        while {![track_is_free [expr {$::track_offset + $track * $::track_pitch}] $blocked]} {
            incr track
        }
        set x [expr {$::track_offset + $track * $::track_pitch}]
        place_pin -pin_name $name -layer $::pin_layer -location [list $x [expr {$::pin_length / 2}]] \
            -pin_size [list $::pin_width $::pin_length]
        set last $track
        incr index
    }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set west   [expr {[$core xMin] / double($dbu) + 1.0}]
set east   [expr {[$core xMax] / double($dbu) - 1.0}]
set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]

# Clock at the middle
place_on_edge {core_clk} [expr {$middle - 0.2}] [expr {$middle + 0.2}] $blocked

# West half: sample pairs, pass control, tap access
set west_pins [ports_matching $block {
    smp_valid smp_ready smp_ref* smp_rx*
    pass_start pass_done
    cfg_req cfg_we cfg_sel cfg_addr* cfg_wdata* cfg_ack cfg_rdata*
}]
place_on_edge $west_pins $west [expr {$middle - 1.0}] $blocked

# East half: reset, scan, cancelled samples
set east_pins [ports_matching $block {
    core_srst_n scan_en scan_in* scan_out*
    out_valid out_ready out_data*
}]
place_on_edge $east_pins [expr {$middle + 1.0}] $east $blocked

# Every port must have found its place.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} {
        error "pin [$bterm getName] was not placed"
    }
}
