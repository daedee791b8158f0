# ============================================================================
# clock_routed.tcl : core_clk regions evened out on the extracted routes
# ============================================================================

source flow/ecr_top/clock_regions.tcl
source flow/ecr_top/leaves_routed.tcl

# clock_even.tcl leaves the region means within a few ps on the global routes,
# but extraction moved them 5 to 12 ps apart. This step runs after detailed
# routing: it extracts the routes, sizes the region's own delay buffers
# against them, legalizes, routes the nets of every cell that changed or
# moved, and extracts again, for at most three rounds.
set block [ord::get_db_block]
set tolerance 2.0

# The rounds stop once the region means lie within TOP_REGION_SPREAD_AIM. A
# sized buffer moves its region by 5 to 10 ps after rerouting, so an aim that
# is too tight can leave the means swinging round it until the last round.
set spread_aim $::env(TOP_REGION_SPREAD_AIM)
set slew_limit 60.0

# The tree builder left the always-on region 65 to 81 ps wide after routing
# in otherwise equal runs, against its share of 70 ps. Its leaf buffers that
# lie more than 15 ps from the region's mean are sized toward it in the same
# rounds, with the slew at their registers held to 75 ps at the slow corner.
set skew_aim   55.0
set leaf_band  15.0
set sink_slew  75.0
set spef $::env(RESULTS_DIR)/5_2_clock_routed.spef

proc extract_routes {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc all_means {} {
  set means {}
  dict for {region sinks} [region_latencies slow] {
    dict set means $region [lindex [region_figures $sinks] 0]
  }
  return $means
}

proc region_skew {region} {
  lassign [region_figures [dict get [region_latencies slow] $region]] mean earliest latest
  expr {$latest - $earliest}
}

proc leaf_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [clock_arrival $pin slow]}] }
  expr {$sum / [llength $pins]}
}

proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins { set worst [expr {max($worst, [get_property [get_pins $pin] slew_max_rise])}] }
  return $worst
}

proc spread {means} {
  set values [dict values $means]
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# Buffers that shift one region alone: the delay buffers of clock_even.tcl
# and those in front of the read gate but the first. A buffer that is sized
# has its nets routed again, and the first read buffer and the always-on
# branch buffer hang on trunk nets that the other regions share.
proc region_tunables {region} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match core_clk_${region}_delay_* $name]
        || ($region eq "read" && [string match clock_trunk_read_* $name] && $name ne "clock_trunk_read_1")} {
      lappend names $name
    }
  }
  return $names
}

# A few sinks stand for a region while sizes are tried, since a buffer at the
# region's root moves all of its sinks alike.
proc sample_mean {region sinks} {
  set step [expr {max(1, [llength $sinks] / 40)}]
  set sum 0.0
  set count 0
  for {set i 0} {$i < [llength $sinks]} {incr i $step} {
    set pin [lindex $sinks $i]
    set arrival [clock_arrival $pin slow]
    if {[string match part_* $region]} {
      lassign [partition_tree_delay $pin slow] inside_min inside_max
      set arrival [expr {$arrival + ($inside_min + $inside_max) / 2.0}]
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  expr {$sum / $count}
}

set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
           BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
           BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

set rounds 4
for {set round 1} {1} {incr round} {
  extract_routes $spef
  set means [all_means]
  set always_on_skew [region_skew always_on]
  puts [format "clock routed: round %d, region means %s, spread %.1f ps, always-on skew %.1f ps" $round \
    [join [lmap {region mean} $means { format "%s %.1f" $region $mean }] ", "] [spread $means] $always_on_skew]
  if {([spread $means] <= $spread_aim && $always_on_skew <= $skew_aim) || $round > $rounds} break

  # Each region aims at the middle between the latest and the earliest mean,
  # so that both ends may move.
  set values [dict values $means]
  set target [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2.0}]
  set region_sinks [clock_region_sinks]

  global_route -start_incremental
  set locations {}
  foreach inst [$block getInsts] { dict set locations [$inst getName] [$inst getLocation] }
  set changed {}

  # Always-on leaves far from the region's mean
  if {$always_on_skew > $skew_aim} {
    set always_on_mean [dict get $means always_on]
    set leaves {}
    foreach pin [dict get $region_sinks always_on] {
      set driver [driver_of [[iterm_of $pin] getNet]]
      if {$driver ne ""} { dict lappend leaves [[$driver getInst] getName] $pin }
    }
    dict for {name pins} $leaves {
      set inst [$block findInst $name]
      set original [[$inst getMaster] getName]
      if {![regexp {^BUF\S*_ASAP7_75t_(\w+)$} $original -> flavour]} continue
      set offset [expr {[leaf_arrival $pins] - $always_on_mean}]
      if {abs($offset) <= $leaf_band} continue
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set cap [expr {max($sink_slew, [worst_slew $pins])}]
      set best [list $offset $original]
      foreach size {2 3 4 5 6f 8 10 12f 16f 24} {
        set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$flavour]
        if {$master eq "NULL"} continue
        $inst swapMaster $master
        set left [expr {[leaf_arrival $pins] - $always_on_mean}]
        if {abs($left) < abs([lindex $best 0]) && [worst_slew $pins] <= $cap} {
          set best [list $left [$master getName]]
        }
      }
      $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
      $inst setDoNotTouch $kept
      if {[lindex $best 1] ne $original} {
        lappend changed $name
        puts [format "clock routed: always_on  leaf %s %s to %s, %+.1f ps from the mean (was %+.1f)" \
          $name $original [lindex $best 1] [lindex $best 0] $offset]
      }
    }
    set means [all_means]
    set values [dict values $means]
    set target [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2.0}]
  }

  dict for {region mean} $means {
    set missing [expr {$target - $mean}]
    if {abs($missing) <= $tolerance / 2} continue
    set sinks [dict get $region_sinks $region]
    foreach name [region_tunables $region] {
      set inst [$block findInst $name]
      unset_dont_touch $name
      set before [sample_mean $region $sinks]
      set original [[$inst getMaster] getName]
      set best [list $missing $original]
      foreach cell $sizes {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        set left [expr {$missing - ([sample_mean $region $sinks] - $before)}]
        if {abs($left) < abs([lindex $best 0]) &&
            [get_property [get_pins $name/Y] slew_max_rise] <= $slew_limit} {
          set best [list $left $cell]
        }
      }
      $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
      set_dont_touch $name
      if {[lindex $best 1] ne $original} {
        lappend changed $name
        puts [format "clock routed: %-10s %s %s to %s, %+.1f ps left" $region $name $original \
          [lindex $best 1] [lindex $best 0]]
      }
      set missing [lindex $best 0]
      if {abs($missing) <= $tolerance / 2} break
    }
  }
  if {![llength $changed]} {
    global_route -end_incremental
    break
  }

  # Legalize, then route again every net of a cell that was sized or moved,
  # and of the cells beside them, whose pin wires a wider cell may now cover.
  set firm {}
  foreach name $changed {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      lappend firm $inst
    }
  }
  detailed_placement
  foreach inst $firm { $inst setPlacementStatus FIRM }
  set near 1500
  set areas {}
  foreach name $changed {
    set box [[$block findInst $name] getBBox]
    lappend areas [list [expr {[$box xMin] - $near}] [expr {[$box yMin] - $near}] \
                        [expr {[$box xMax] + $near}] [expr {[$box yMax] + $near}]]
  }
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    set touched [expr {$name in $changed || ![dict exists $locations $name]
                       || [dict get $locations $name] ne [$inst getLocation]}]
    if {![[$inst getMaster] isBlock]} {
      foreach area $areas {
        lassign $area x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} { set touched 1 }
      }
    }
    if {!$touched} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "clock routed: [llength $changed] buffers sized, [dict size $nets] nets routed again"
  global_connect
  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt
}
file delete $spef

source flow/ecr_top/slew_routed.tcl
