# ============================================================================
# clock_even.tcl : core_clk regions to one mean latency
# ============================================================================

source flow/ecr_top/clock_regions.tcl

# The step runs after the tree on placed wires and again on the global
# routes, which bring the always-on tree 20 to 30 ps closer to its extracted
# latency than the placement does. CLOCK_WIRES names the estimate, and the
# cells of each step carry its name.
set block [ord::get_db_block]
set wires [expr {[info exists ::env(CLOCK_WIRES)] ? $::env(CLOCK_WIRES) : "placement"}]
estimate_parasitics -$wires

# The buffers of an earlier step are freed while this one works.
set added {}
foreach inst [$block getInsts] {
  if {[string match *_delay_* [$inst getName]] || [string match clock_ring_* [$inst getName]]} {
    unset_dont_touch [$inst getName]
    if {[string match *_delay_* [$inst getName]]} { lappend added [$inst getName] }
  }
}

# The partitions' mean latency includes the tree inside them, from their
# views. The tree builder balances each net that it is given, but not one
# region against another, so a region that comes early gets buffers at the
# root of its tree. Each buffer takes the size whose delay comes nearest to
# what the region lacks, until every region lies within the tolerance of the
# latest. A size that leaves a slew over 50 ps behind it is passed by, and
# the region takes another buffer in the next round instead. A buffer may
# carry a region past the latest where that leaves a smaller gap, and up to
# three passes then even out what is left.
set delay_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
                 BUFx16f_ASAP7_75t_L}
set tolerance 2.0
set slew_limit 50.0
set roots {always_on core_clk_always_on read core_clk_read
           part_0 core_clk_part_0 part_1 core_clk_part_1
           part_2 core_clk_part_2 part_3 core_clk_part_3}

set added {}
for {set pass 1} {$pass <= 3} {incr pass} {
  for {set round 1} {$round <= 12} {incr round} {
    set means {}
    dict for {region sinks} [region_latencies slow] {
      dict set means $region [lindex [region_figures $sinks] 0]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set changed 0
    dict for {region mean} $means {
      set lacking [expr {$latest - $mean}]
      if {$lacking <= $tolerance} continue

      set root [$block findNet [dict get $roots $region]]
      set driver [driver_of $root]
      set loads [lmap iterm [$root getITerms] { expr {$iterm eq $driver ? [continue] : $iterm} }]
      set buffer [clock_buffer [dict get $roots $region]_delay_[string index $wires 0]${pass}_$round [lindex $delay_cells 0] \
        $root $loads [center [$driver getInst]]]
      set best ""
      foreach cell $delay_cells {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -$wires
        set gained [expr {[region_mean $region] - $mean}]
        set error [expr {abs($lacking - $gained)}]
        if {$error >= $lacking - $tolerance / 2} continue
        if {[get_property [get_pins "[$buffer getName]/Y"] slew_max_rise] > $slew_limit} continue
        if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $cell $gained] }
      }
      if {$best eq ""} {
        remove_clock_buffer $buffer
        continue
      }
      $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
      lappend added [$buffer getName]
      set changed 1
      puts [format "clock balance: %-10s lacked %5.1f ps, %s adds %5.1f" \
        $region $lacking [lindex $best 1] [lindex $best 2]]
    }
    if {!$changed} break
    global_connect
    estimate_parasitics -$wires
  }

  # What is left is below the smallest buffer's delay. The sizes of the
  # region's own delay buffers, of the buffer that they drive and of the
  # always-on branch buffer take it up.
  set means {}
  dict for {region sinks} [region_latencies slow] {
    dict set means $region [lindex [region_figures $sinks] 0]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  dict for {region mean} $means {
    set lacking [expr {$latest - $mean}]
    if {$lacking <= $tolerance} continue
    set root [dict get $roots $region]
    set tunable [lsearch -all -inline -glob $added ${root}_delay_*]
    set tree_root [$block findNet $root]
    while {1} {
      set next ""
      foreach iterm [$tree_root getITerms] {
        if {[$iterm isInputSignal] && [string match ${root}_delay_* [[$iterm getInst] getName]]} {
          set next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      if {$next eq ""} break
      set tree_root $next
    }
    foreach iterm [$tree_root getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend tunable [[$iterm getInst] getName]
      }
    }
    if {$region eq "always_on"} {
      unset_dont_touch clock_trunk_always_on
      lappend tunable clock_trunk_always_on
    }
    foreach name $tunable {
      set inst [$block findInst $name]
      set best [list $lacking [[$inst getMaster] getName]]
      foreach cell {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
                    BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
                    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -$wires
        set left [expr {$latest - [region_mean $region]}]
        if {abs($left) < abs([lindex $best 0]) &&
            [get_property [get_pins $name/Y] slew_max_rise] <= $slew_limit} {
          set best [list $left $cell]
        }
      }
      $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
      set lacking [lindex $best 0]
      puts [format "clock balance: %-10s %s sized to %s, %5.1f ps left" $region $name [lindex $best 1] $lacking]
      if {abs($lacking) <= $tolerance} break
    }
  }
  global_connect
  estimate_parasitics -$wires

  set means {}
  dict for {region sinks} [region_latencies slow] {
    dict set means $region [lindex [region_figures $sinks] 0]
  }
  set values [dict values $means]
  if {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] <= 2 * $tolerance} break
}
set_dont_touch clock_trunk_always_on
detailed_placement
estimate_parasitics -$wires
foreach inst [$block getInsts] {
  if {[string match clock_ring_* [$inst getName]] || [string match *_delay_* [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}

puts "clock balance: mean latency of each region, slow corner (ps)"
dict for {region sinks} [region_latencies slow] {
  lassign [region_figures $sinks] mean earliest latest
  puts [format "  %-10s %5d sinks  mean %7.1f  from %7.1f to %7.1f" $region [llength $sinks] $mean $earliest $latest]
}
