# ============================================================================
# scan_stitch.tcl : scan chains and scan enable tree by location
# ============================================================================

# Runs after the first global placement. SCAN_CHAINS lists, for each clock port,
# the index of its first chain and its number of chains, such as "core_clk 0 4".
# A chain runs from scan_in[i] up one half of its strip and back down the other to
# scan_out[i], since both ports lie on the south edge. SDFH has only QN, so every
# flop inverts the shifted data.

set block [ord::get_db_block]
set db    [ord::get_db]

# Bands of four rows for the serpentine order
set band  [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

source flow/common/scan_procs.tcl

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------

# Flops that the caller has stitched already, such as the top's segments in
# front of the partitions, are left out.
if {![info exists ::scan_stitched]} { set ::scan_stitched {} }
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[dict exists $::scan_stitched [$inst getName]]} continue
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    dict lappend domains $clock $inst
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

foreach {clock first count} $::env(SCAN_CHAINS) {
    if {![dict exists $domains $clock]} { error "scan stitch: no scan flops on $clock" }
    set flops [dict get $domains $clock]
    dict unset domains $clock

    # Strips of equal size, west to east
    set by_x [lmap flop $flops { list [lindex [centre $flop] 0] $flop }]
    set by_x [lmap entry [lsort -integer -index 0 $by_x] { lindex $entry 1 }]
    set size [expr {int(ceil([llength $by_x] / double($count)))}]

    for {set chain 0} {$chain < $count} {incr chain} {
        set index [expr {$first + $chain}]
        set strip [lrange $by_x [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
        set half  [expr {[llength $strip] / 2}]
        set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] 1 $band] \
                          [serpentine [lrange $strip $half end] -1 $band]]

        set previous [port_net $block "scan_in\[$index\]"]
        foreach flop $order {
            move_to [$flop findITerm SI] $previous
            set previous [output_net $block $flop QN]
        }

        # The port's old driver is a tie cell, or a port buffer behind one.
        set out_net [port_net $block "scan_out\[$index\]"]
        set driver ""
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            move_to [[$driver getInst] findITerm A] $previous
        } else {
            if {$driver ne ""} { $driver disconnect }
            set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
            move_to [$buffer findITerm A] $previous
            move_to [$buffer findITerm Y] $out_net
            lassign [centre [lindex $order end]] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }
        puts "scan stitch: chain $index on $clock, [llength $order] flops"
    }
}

if {[dict size $domains]} {
    error "scan stitch: scan flops on clocks without chains: [dict keys $domains]"
}

# Tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} { set used 1 }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $inst }
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# The scan enable is held by case analysis in both modes, so timing repair never
# sees it. It gets a tree of BUFx4 here, each driving at most 24 pins of its
# neighbourhood, with groups split at the median of their longer side.

set tree_cell [$db findMaster BUFx4_ASAP7_75t_R]
set fanout    24
set buffers   0

proc split_groups {loads fanout} {
    if {[llength $loads] <= $fanout} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
           [split_groups [lrange $sorted $half end] $fanout]
}

# Timing repair may already have buffered the enable without regard to place.
# Every scan enable pin goes back on the enable net below the port buffer, and
# the cells that served only them are removed.
set root [port_net $block scan_en]
while {[llength [$root getITerms]] == 1} {
    set inst [[lindex [$root getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set root [[$inst findITerm Y] getNet]
}

set loads {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm SE]
    move_to $iterm $root
    lassign [centre $inst] x y
    lappend loads [list $iterm $x $y]
}

set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0)} continue
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} { odb::dbNet_destroy $out }
        incr removed
    }
}

set level 0
while {[llength $loads] > $fanout} {
    set next {}
    foreach group [split_groups $loads $fanout] {
        set name "scan_en_tree_${level}_$buffers"
        set buffer [odb::dbInst_create $block $tree_cell $name]
        set net [odb::dbNet_create $block "${name}_out"]
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach load $group {
            move_to [lindex $load 0] $net
            incr sum_x [lindex $load 1]
            incr sum_y [lindex $load 2]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list [$buffer findITerm A] $x $y]
        incr buffers
    }
    set loads $next
    incr level
}

# Sign-off wants a buffer at every port, and the resizer gives none to an input
# held by case analysis. The port net therefore drives one buffer by the pin,
# which drives the top of the tree.
set port [$block findBTerm scan_en]
if {[$root getBTerms] ne {}} {
    set buffer [odb::dbInst_create $block $tree_cell scan_en_port_buffer]
    set net [odb::dbNet_create $block scan_en_port_buffer_out]
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    set pin  [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set root $net
    incr buffers
}
foreach load $loads { move_to [lindex $load 0] $root }

puts "scan stitch: scan_en tree of $buffers buffers in $level levels"

# New cells join the supply nets.
global_connect
