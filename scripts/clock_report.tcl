# ============================================================================
# clock_report.tcl : clock figures of ecr_top against their limits
# ============================================================================

source flow/ecr_top/clock_regions.tcl

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# The specification's limits, in ps. The region skew and the mismatch of the
# region means are the shares of the 100 ps block-wide skew that are left
# after 25 ps of trunk spread. CLOCK_LIMITS can set any of them, as
# name=value pairs.
set limits {
  gate_arrival     200
  gate_spread       25
  insertion        600
  region_skew       70
  mean_mismatch      5
  block_skew       100
  stream_insertion 350
  stream_skew       80
  enable_depth       4
  enable_setup       0
  enable_hold        0
}
if {[info exists ::env(CLOCK_LIMITS)]} {
  foreach pair $::env(CLOCK_LIMITS) {
    lassign [split $pair =] name value
    if {![dict exists $limits $name]} { error "clock report: no limit named $name" }
    dict set limits $name $value
  }
}

set misses 0

# A figure against its limit; minimum limits are those of slack
proc check {label value limit {kind max}} {
  global misses
  set met [expr {$kind eq "max" ? $value <= $limit : $value >= $limit}]
  if {!$met} { incr misses }
  puts [format "  %-34s %9.1f %9.1f  %s" $label $value $limit [expr {$met ? "met" : "MISSED"}]]
}

# A figure that the specification gives no limit
proc show {label value} {
  puts [format "  %-34s %9.1f %9s" $label $value -]
}

# ----------------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(CLOCK_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# Port budgets and clocks as they are with the tree built
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set parasitics "extracted ($stage.spef)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
puts "clock report of $stage, parasitics $parasitics"

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

set gates [regional_gates]
puts "\ntrunk of core_clk: arrival at the regional gates, slow corner (ps)"
puts [format "  %-34s %9s %9s" figure value limit]
set arrivals {}
dict for {region gate} $gates {
  set arrival [clock_arrival "[$gate getName]/CLK" slow]
  lappend arrivals $arrival
  check "$region gate ([$gate getName])" $arrival [dict get $limits gate_arrival]
}
check "spread" [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
  [dict get $limits gate_spread]

# Trunk padding that is mostly cell delay shrinks at the fast corner, where
# the spread can open up, so the trunk is judged there as well.
puts "\ntrunk of core_clk: arrival at the regional gates, fast corner (ps)"
puts [format "  %-34s %9s %9s" figure value limit]
set arrivals {}
dict for {region gate} $gates {
  set arrival [clock_arrival "[$gate getName]/CLK" fast]
  lappend arrivals $arrival
  check "$region gate ([$gate getName])" $arrival [dict get $limits gate_arrival]
}
check "spread" [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
  [dict get $limits gate_spread]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# A partition's sink is its clock pin, and its latency adds the tree inside
# it from the partition's view.
puts "\nregions of core_clk, slow corner (ps)"
puts [format "  %-10s %6s %9s %9s %9s" region sinks mean earliest insertion]
set means {}
set skews {}
set earliest_all ""
set latest_all ""
dict for {region sinks} [region_latencies slow] {
  lassign [region_figures $sinks] mean earliest latest
  dict set means $region $mean
  dict set skews $region [expr {$latest - $earliest}]
  set earliest_all [expr {$earliest_all eq "" ? $earliest : min($earliest_all, $earliest)}]
  set latest_all [expr {$latest_all eq "" ? $latest : max($latest_all, $latest)}]
  puts [format "  %-10s %6d %9.1f %9.1f %9.1f" $region [llength $sinks] $mean $earliest $latest]
}
puts [format "  %-34s %9s %9s" figure value limit]
dict for {region skew} $skews {
  check "$region skew" $skew [dict get $limits region_skew]
}
set mean_values [dict values $means]
check "mismatch of the region means" \
  [expr {[tcl::mathfunc::max {*}$mean_values] - [tcl::mathfunc::min {*}$mean_values]}] \
  [dict get $limits mean_mismatch]
check "core_clk insertion" $latest_all [dict get $limits insertion]
check "core_clk skew, block-wide" [expr {$latest_all - $earliest_all}] [dict get $limits block_skew]

# ----------------------------------------------------------------------------
# Stream clocks
# ----------------------------------------------------------------------------

# Register clock pins behind the port, through buffers and inverters
proc stream_sinks {clock} {
  set pins {}
  set queue [list [[[ord::get_db_block] findBTerm $clock] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_clock_repeater $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins "[$inst getName]/CLK"
      }
    }
  }
  return $pins
}

# The specification limits the two stream clocks only. reg_clk is reported
# beside them for the chip's own timing.
puts "\nstream and register clocks, slow corner (ps)"
puts [format "  %-34s %9s %9s" figure value limit]
foreach clock {ds_clk us_clk reg_clk} {
  set latencies [lmap pin [stream_sinks $clock] { clock_arrival $pin slow $clock }]
  set latest [tcl::mathfunc::max {*}$latencies]
  set earliest [tcl::mathfunc::min {*}$latencies]
  if {$clock eq "reg_clk"} {
    show "$clock insertion ([llength $latencies] sinks)" $latest
    show "$clock skew" [expr {$latest - $earliest}]
    continue
  }
  check "$clock insertion ([llength $latencies] sinks)" $latest [dict get $limits stream_insertion]
  check "$clock skew" [expr {$latest - $earliest}] [dict get $limits stream_skew]
}

# ----------------------------------------------------------------------------
# Gate enables
# ----------------------------------------------------------------------------

# The cells between the enable register and the gate are counted from the
# netlist. Setup is timed at the slow corner and hold at the fast one, both
# with propagated clocks, so the register launches late from the always-on
# tree and the gate captures early from the trunk.
proc enable_cells {gate} {
  set iterm [$gate findITerm ENA]
  set cells 0
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || [$driver findITerm CLK] ne "NULL"} { return [list $cells $driver] }
    incr cells
    set iterm ""
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set iterm $input; break }
    }
    if {$iterm eq "" || $cells > 16} { return [list $cells ""] }
  }
}

proc enable_slack {pin delay corner} {
  set paths [find_timing_paths -to [get_pins $pin] -path_delay $delay -corner $corner]
  if {![llength $paths]} { error "clock report: no timed path to $pin" }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path startpoint]]
}

puts "\ngate enables (ps)"
puts [format "  %-34s %9s %9s" figure value limit]
dict for {region gate} $gates {
  lassign [enable_cells $gate] cells register
  if {$register eq ""} {
    puts "  $region: no enable register found"
    incr misses
    continue
  }
  lassign [enable_slack "[$gate getName]/ENA" max slow] setup start
  lassign [enable_slack "[$gate getName]/ENA" min fast] hold
  puts "  $region enable from $start"
  if {[string first [string map {\\ ""} [$register getName]] $start] != 0} {
    puts "  $region: the worst path starts at $start, not at [$register getName]"
    incr misses
  }
  check "$region cells before the gate" $cells [dict get $limits enable_depth]
  check "$region setup slack, slow" $setup [dict get $limits enable_setup] min
  check "$region hold slack, fast" $hold [dict get $limits enable_hold] min
}

puts ""
if {$misses} {
  puts "clock report: $misses figures missed their limits"
  exit 1
}
puts "clock report: every figure within its limit"
