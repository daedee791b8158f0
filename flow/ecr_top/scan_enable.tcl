# ============================================================================
# scan_enable.tcl : scan enable tree held to the slew limit
# ============================================================================

# The scan enable is held by case analysis in both modes, so no repair sees
# its tree, and the port's buffer drives the tree's upper level across the
# whole die (up to 830 ps of slew at the slow corner). repair_design with
# the case analysis lifted buffered thousands of other nets as long wires on
# the global routes, so the tree is mended here alone. Each of its nets whose
# slew passes 80% of the limit gets its loads split into groups of four by
# place, a buffer at the middle of each group, and its driver sized up.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set group_size 4
set margin     0.8

proc scan_enable_nets {} {
  set nets {}
  set queue [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend queue $out }
    }
  }
  return $nets
}

proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# Loads as {iterm x y}, split at the median of the longer side
proc split_loads {loads size} {
  if {[llength $loads] <= $size} { return [list $loads] }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
         [split_loads [lrange $sorted $half end] $size]
}

# Liberty's slew limit at the slow corner is 320 ps on every pin of the tree.
set limit [expr {$margin * 320.0}]
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]

set added 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set mended 0
  foreach net [scan_enable_nets] {
    if {[worst_load_slew $net] <= $limit} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
      if {![$iterm isInputSignal]} continue
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    # The port buffer is kept from repair elsewhere, but not from this.
    set kept {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend kept $inst
      }
    }
    # A net with few loads left gets one buffer half way to them instead.
    set groups [split_loads $loads $group_size]
    set halfway [expr {[llength $groups] == 1 && $driver ne ""}]
    foreach group $groups {
      set x 0
      set y 0
      foreach load $group {
        incr x [lindex $load 1]
        incr y [lindex $load 2]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      if {$halfway} {
        set box [$driver getBBox]
        set x [expr {($x + ([$box xMin] + [$box xMax]) / 2) / 2}]
        set y [expr {($y + ([$box yMin] + [$box yMax]) / 2) / 2}]
      }
      set pins [lmap load $group {
        set iterm [lindex $load 0]
        get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }]
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pins \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name scan_en_split -net_name scan_en_split
      incr added
    }
    if {$driver ne "" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      $driver swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
    }
    foreach inst $kept { $inst setDoNotTouch 1 }
    incr mended
  }
  estimate_parasitics -global_routing
  if {!$mended} break
}

set worst 0.0
foreach net [scan_enable_nets] { set worst [expr {max($worst, [worst_load_slew $net])}] }
set_case_analysis 0 [get_ports scan_en]
puts [format "scan enable: %d buffers added, worst slew %.1f ps against %.1f" $added $worst $limit]
