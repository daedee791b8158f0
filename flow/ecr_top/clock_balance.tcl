# ============================================================================
# clock_balance.tcl : rings onto the tree, regions to one mean latency
# ============================================================================

source flow/ecr_top/clock_regions.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Rings onto the always-on register tree
# ----------------------------------------------------------------------------

# The ring clock pins lie at the north end of the pair channels, where few
# always-on registers stand, because the ring write registers sit by the
# address and data pins further south. A leaf net stretched up there would be
# late and would slow its own registers. Each pair channel gets a buffer of
# its own by the two clock pins that face it instead. The buffer joins the net
# of the always-on tree that brings those two rings closest to the mean of
# the always-on registers, from among the nets of the upper three levels and
# the ten whose drivers lie nearest. Its size then trims what is left.
set tree_nets {}
set upper_nets {}
set queue [list [list [$block findNet core_clk_always_on] 0]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net level
  if {$level > 0} { lappend tree_nets $net }
  if {$level > 0 && $level <= 3} { lappend upper_nets $net }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_clock_repeater [$iterm getInst]]} continue
    set out [[[$iterm getInst] findITerm Y] getNet]
    if {$out ne "NULL"} { lappend queue [list $out [expr {$level + 1}]] }
  }
}
set always_on_mean [region_mean always_on]

set pairs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} continue
  if {![regexp {(ds|us)[^/.]*?([0-3])} [$inst getName] -> stream channel]} continue
  dict lappend pairs $channel [$inst findITerm clk]
}

proc pair_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival "[[$pin getInst] getName]/clk" slow]}]
  }
  expr {$sum / [llength $pins]}
}

set ring_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
                BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach channel [lsort [dict keys $pairs]] {
  set pins [dict get $pairs $channel]
  lassign [center [lindex $pins 0]] x0 y
  lassign [center [lindex $pins 1]] x1 y
  set point [list [expr {($x0 + $x1) / 2}] [expr {$y - 2 * $row_height}]]
  set buffer [clock_buffer clock_ring_$channel BUFx12f_ASAP7_75t_L [lindex $tree_nets 0] $pins $point]

  set nearest {}
  foreach net $tree_nets {
    lassign [center [driver_of $net]] x y
    lappend nearest [list [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}] $net]
  }
  set candidates [lsort -unique [concat $upper_nets \
    [lmap item [lrange [lsort -integer -index 0 $nearest] 0 9] { lindex $item 1 }]]]

  # A net behind an odd number of inverters carries no rising edge to the
  # rings and is passed by.
  set best ""
  foreach net $candidates {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    if {[catch {pair_mean $pins} mean]} continue
    set gap [expr {$mean - $always_on_mean}]
    if {$best eq "" || abs($gap) < abs([lindex $best 0])} { set best [list $gap $net] }
  }
  lassign $best gap net
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net

  set best_cell [[$buffer getMaster] getName]
  foreach cell $ring_cells {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set trial [expr {[pair_mean $pins] - $always_on_mean}]
    if {abs($trial) < abs($gap)} {
      set gap $trial
      set best_cell $cell
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $best_cell]
  puts [format "clock balance: rings of pair %s on %s through %s, %+.1f ps from the always-on mean" \
    $channel [$net getName] $best_cell $gap]
}
global_connect
estimate_parasitics -placement

source flow/ecr_top/clock_even.tcl
