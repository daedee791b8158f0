# ============================================================================
# clock_regions.tcl : core_clk regions and their clock arrivals
# ============================================================================

# The flow sources hooks inside a procedure, so these are all procedures and
# keep nothing between calls but the Liberty tables in ::clock_tree_paths.

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Regional gates by region name: part_0 to part_3 and read
proc regional_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[regexp {cg_part_([0-3])} [$inst getName] -> index]} {
      dict set gates part_$index $inst
    } elseif {[string match *cg_read* [$inst getName]]} {
      dict set gates read $inst
    }
  }
  if {[dict size $gates] != 5} { error "clock regions: found [dict size $gates] of 5 regional gates" }
  return $gates
}

proc iterm_of {pin} {
  set split [string last / $pin]
  set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$split - 1}]]]
  $inst findITerm [string range $pin [expr {$split + 1}] end]
}

proc is_clock_repeater {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]}
}

# Sinks of core_clk by region: {region {pin ...}}. A sink is a register clock
# pin, a ring's clock pin or a partition's clock pin. The walk follows buffers
# and inverters from the port, and a regional gate starts its own region.
proc clock_region_sinks {} {
  set block [ord::get_db_block]
  set gate_region {}
  dict for {region gate} [regional_gates] { dict set gate_region [$gate getName] $region }
  set sinks {}
  set queue [list [list [[$block findBTerm core_clk] getNet] always_on]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net region
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $gate_region [$inst getName]]} {
        set out [[$inst findITerm GCLK] getNet]
        if {$out ne "NULL"} { lappend queue [list $out [dict get $gate_region [$inst getName]]] }
      } elseif {[[$inst getMaster] isBlock]} {
        dict lappend sinks $region $pin
      } elseif {[is_clock_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [list [$out getNet] $region] }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        dict lappend sinks $region $pin
      }
    }
  }
  return $sinks
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Late arrival of the rising clock edge at a pin, in ps, at one corner
proc clock_arrival {pin corner {clock core_clk}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  foreach line [split $text \n] {
    if {[regexp "^\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $line -> early late]} { return $late }
  }
  error "clock regions: no rising $clock arrival at $pin"
}

# Clock tree delay inside a partition, {min max} from its Liberty view at the
# pin's slew. The view's path is given by ECR_CANCELLER_SLOW_LIB or
# ECR_CANCELLER_FAST_LIB.
proc partition_tree_delay {pin corner} {
  set key [string toupper $corner]
  if {![info exists ::clock_tree_paths($key)]} {
    set ::clock_tree_paths($key) [read_clock_tree_paths $::env(ECR_CANCELLER_${key}_LIB)]
  }
  lassign $::clock_tree_paths($key) index minimum maximum
  set slew [get_property [get_pins $pin] slew_max_rise]
  list [interpolate $index $minimum $slew] [interpolate $index $maximum $slew]
}

# {index min_values max_values} of the rising clock tree paths of core_clk
proc read_clock_tree_paths {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set templates {}
  foreach {all name body} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{([^\}]*)\}} $text] {
    if {[regexp {index_1\s*\("([^"]*)"\)} $body -> index]} { dict set templates $name [split $index ,] }
  }
  set start [string first {pin("core_clk")} $text]
  if {$start < 0} { error "clock regions: $file has no core_clk pin" }
  set found {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
    if {$at < 0} { error "clock regions: $file has no ${kind}_clock_tree_path" }
    set table [string range $text $at [string first \} $text $at]]
    if {![regexp {cell_rise\((\w+)\)[^v]*values\("([^"]*)"\)} $table -> template values]} {
      error "clock regions: unreadable ${kind}_clock_tree_path in $file"
    }
    set index [expr {$template eq "scalar" ? {0} : [dict get $templates $template]}]
    dict set found $kind [split $values ,]
  }
  list $index [dict get $found min] [dict get $found max]
}

proc interpolate {index values x} {
  if {[llength $values] == 1} { return [lindex $values 0] }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / double($x1 - $x0)}
}

# Latency of every sink, {region {{pin earliest latest} ...}}. A partition's
# sink spans the tree delay inside it.
proc region_latencies {corner} {
  set found {}
  dict for {region pins} [clock_region_sinks] {
    foreach pin $pins {
      set arrival [clock_arrival $pin $corner]
      if {[string match part_* $region]} {
        lassign [partition_tree_delay $pin $corner] inside_min inside_max
        dict lappend found $region [list $pin [expr {$arrival + $inside_min}] [expr {$arrival + $inside_max}]]
      } else {
        dict lappend found $region [list $pin $arrival $arrival]
      }
    }
  }
  return $found
}

# {mean earliest latest} of one region's sinks
proc region_figures {sinks} {
  set sum 0.0
  set earliest ""
  set latest ""
  foreach sink $sinks {
    lassign $sink pin early late
    set sum [expr {$sum + ($early + $late) / 2.0}]
    set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
    set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
  }
  list [expr {$sum / [llength $sinks]}] $earliest $latest
}

# ----------------------------------------------------------------------------
# Clock buffers
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A buffer between a net's driver and the given loads, placed at a point in
# database units, driving a new clock net of its own name
proc clock_buffer {name cell net loads point} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  if {$inst eq "NULL"} { error "clock balance: cannot make $name" }
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  return $inst
}

proc remove_clock_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Mean latency of one region's sinks at the slow corner
proc region_mean {region} {
  set sinks [dict get [region_latencies slow] $region]
  lindex [region_figures $sinks] 0
}
