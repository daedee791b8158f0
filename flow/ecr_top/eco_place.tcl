# ============================================================================
# eco_place.tcl : changed cone into the routed top, placed and routed globally
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)

set block  [ord::get_db_block]
set db     [ord::get_db]
set stages $::env(RESULTS_DIR)

set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
puts "eco: start, setup WNS [format %.1f [worst_slack -max]], hold WNS [format %.1f [worst_slack -min]]"

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

# Fill cells come back after routing. Every other cell of the start is
# recorded with its place, so that the placement below can lock it.
remove_fillers

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ----------------------------------------------------------------------------
# Lookups
# ----------------------------------------------------------------------------

# An unchanged net by the cell that drives it in the start netlist, or by its
# name where that cell is gone
proc start_net {name driver pin} {
  set block [ord::get_db_block]
  if {$driver ne ""} {
    set inst [$block findInst $driver]
    if {$inst ne "NULL"} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} { return $net }
    }
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name in the start database" }
  return $net
}

proc cone_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet "eco_$name"]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block "eco_$name"] }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nets that lose or gain a pin, whose wires are routed again
set touched {}

# ----------------------------------------------------------------------------
# Cone
# ----------------------------------------------------------------------------

source $::env(ECO_CONE)

# Gates take an ECO name, registers keep their own, with the brackets escaped
# as in the rest of the database. Synthesis maps registers to DFFHQN, and the
# layout holds their scan twins.
set new_cells {}
set new_flops {}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  if {[regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> suffix]} {
    set master_name SDFH$suffix
    set inst_name [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
  } else {
    set inst_name "eco_$name"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no cell $master_name" }
  set inst [odb::dbInst_create $block $master $inst_name]
  if {$inst eq "NULL"} { error "eco: $inst_name exists already" }
  lappend new_cells $inst
  if {[string match SDFH* $master_name]} { lappend new_flops $inst }

  foreach {pin kind ref} $connections {
    if {$pin eq "CLK"} continue
    if {$kind eq "new"} {
      set net [cone_net $ref]
    } else {
      set net [start_net {*}$ref]
    }
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
}

# Changed data pins move to the cone. What fed them alone is swept below.
set orphans {}
foreach change $eco_reconnect {
  lassign $change name pin kind ref
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  if {$kind eq "new"} {
    set net [cone_net $ref]
  } else {
    set net [start_net {*}$ref]
  }
  $iterm connect $net
  dict set touched [$old getName] 1
  dict set touched [$net getName] 1
  lappend orphans [$old getName]
}

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------

# A gate, buffer or inverter whose outputs drive nothing goes, and then the
# nets that fed it are looked at in turn. Registers, clock gates, macros and
# cells kept by dont_touch stay.
set removed {}
while {[llength $orphans]} {
  set net [$block findNet [lindex $orphans 0]]
  set orphans [lrange $orphans 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads || $driver eq ""} continue
  set master [$driver getMaster]
  if {[$master isBlock] || [$driver isDoNotTouch] ||
      [regexp {^(SDF|DFF|ICG|ASYNC|DHL|DLL|TIE)} [$master getName]]} continue
  set outputs_used 0
  foreach iterm [$driver getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [$iterm getNet] eq $net} continue
    set other [$iterm getNet]
    if {[llength [$other getBTerms]] || [llength [$other getITerms]] > 1} { set outputs_used 1 }
  }
  if {$outputs_used} continue
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend orphans [[$iterm getNet] getName]
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}

set listed [llength $eco_dead]
set matched [llength [lmap name $removed { expr {[lsearch -exact $eco_dead $name] >= 0 ? 1 : [continue]} }]]
puts "eco: [llength $new_cells] cells of the cone added ([llength $new_flops] registers),\
  [llength $eco_reconnect] data pins moved, [llength $removed] dead cells removed\
  ($matched of the $listed that the netlists give, the rest repair buffers of the old cone)"

set names [open $stages/7_1_eco_removed.txt w]
puts $names [join [lsort $removed] \n]
close $names
write_db $stages/7_1_eco_netlist.odb

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell starts at the mean place of the placed cells on its nets, in a
# few rounds so that cells behind other new cells follow them. Nets of more
# than 16 pins say little about place and count only for a cell that has no
# other.
proc aim {inst placed limit} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] eq "CLK" || [llength [$net getITerms]] > $limit} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {[dict exists $placed [$neighbour getName]]} {
        lassign [dict get $placed [$neighbour getName]] x y
      } elseif {[$neighbour isPlaced]} {
        lassign [centre $neighbour] x y
      } else {
        continue
      }
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {!$count} { return {} }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

set placed {}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_cells {
    set point [aim $inst $placed 16]
    if {![llength $point]} { set point [aim $inst $placed 1000000] }
    if {[llength $point]} { dict set placed [$inst getName] $point }
  }
}
# The top's logic lies in placement regions, whose groups the legalizer keeps
# apart. A new cell joins the group that most of its placed neighbours are in.
proc neighbour_group {inst} {
  set votes {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} continue
    foreach other [$net getITerms] {
      set group [[$other getInst] getGroup]
      if {$group ne "NULL"} { dict incr votes [$group getName] }
    }
  }
  set best ""
  set best_votes 0
  dict for {name count} $votes {
    if {$count > $best_votes} { set best $name; set best_votes $count }
  }
  return $best
}

set joined {}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_cells {
    if {[$inst getGroup] ne "NULL"} continue
    set name [neighbour_group $inst]
    if {$name eq ""} continue
    [$block findGroup $name] addInst $inst
    dict incr joined $name
  }
}
puts "eco: new cells by region group: $joined"

foreach inst $new_cells {
  if {![dict exists $placed [$inst getName]]} { error "eco: no place found for [$inst getName]" }
  lassign [dict get $placed [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Legal sites for the new cells only: every start cell is locked meanwhile.
proc lock_start_cells {lock} {
  upvar start_cells start_cells
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    set status [lindex [dict get $start_cells $name] 0]
    if {$status ni {PLACED LOCKED}} continue
    $inst setPlacementStatus [expr {$lock ? "LOCKED" : $status}]
  }
}

lock_start_cells 1
detailed_placement
lock_start_cells 0

set moved 0
foreach inst $new_cells {
  lassign [centre $inst] x y
  lassign [dict get $placed [$inst getName]] aim_x aim_y
  set moved [expr {max($moved, abs($x - $aim_x) + abs($y - $aim_y))}]
}
puts "eco: new cells legalized, largest move from the aim [format %.2f [expr {$moved / 1000.0}]] um"

# ----------------------------------------------------------------------------
# Clock, scan enable and scan chain of the new registers
# ----------------------------------------------------------------------------

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set input [$iterm getNet]; break }
    }
    if {$input eq ""} { return "" }
    set net $input
  }
  return ""
}

# Scan flops on the core clock in the new flops' own modules, the new ones
# aside
set modules [lsort -unique [lmap flop $new_flops { lindex [split [$flop getName] .] 0 }]]
set block_flops {}
foreach inst [$block getInsts] {
  if {[lindex [split [$inst getName] .] 0] ni $modules} continue
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[lsearch -exact $new_flops $inst] >= 0} continue
  if {[clock_source [[$inst findITerm CLK] getNet]] ne "core_clk"} continue
  lappend block_flops $inst
}

proc nearest {inst candidates} {
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  foreach other $candidates {
    lassign [centre $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

# Each new flop takes the clock leaf and the scan enable net of the nearest
# flop of the register block.
set leaves {}
foreach flop $new_flops {
  set neighbour [nearest $flop $block_flops]
  foreach pin {CLK SE} {
    set net [[$neighbour findITerm $pin] getNet]
    [$flop findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
  dict incr leaves [[[$neighbour findITerm CLK] getNet] getName]
}
dict for {leaf count} $leaves {
  puts "eco: clock leaf $leaf takes $count new flops"
}

# The scan input pin that a net feeds, through buffers and delay cells that
# repair put on the chain
proc next_scan_pin {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$pin eq "SI"} { return $iterm }
        if {[regexp {^(BUF|HB)} $master]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend further [$output getNet] }
          }
        }
      }
    }
    set nets $further
  }
  return ""
}

# The core clock's chain of the top, in shift order from its scan input
set chain_index ""
foreach {clock first count} $::env(SCAN_CHAINS) {
  if {$clock eq "core_clk"} { set chain_index $first }
}
proc chain_flops {index} {
  set chain {}
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  while {[set iterm [next_scan_pin $net]] ne ""} {
    lappend chain [$iterm getInst]
    set net [[[$iterm getInst] findITerm QN] getNet]
  }
  return $chain
}
set chain [chain_flops $chain_index]
set length_before [llength $chain]

# Each new flop goes into the chain in front of the nearest chain flop, at
# that flop's scan input, so that repair cells on the way stay in place.
foreach flop $new_flops {
  set after [nearest $flop $chain]
  set scan_pin [$after findITerm SI]
  set shifted [$scan_pin getNet]
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$flop getName]_QN"]
    [$flop findITerm QN] connect $output
  }
  $scan_pin disconnect
  $scan_pin connect $output
  [$flop findITerm SI] connect $shifted
  dict set touched [$shifted getName] 1
  dict set touched [$output getName] 1
  lappend chain $flop
}
set chain [chain_flops $chain_index]
puts "eco: core_clk chain $chain_index from $length_before to [llength $chain] flops"
foreach flop $new_flops {
  if {[lsearch -exact $chain $flop] < 0} { error "eco: [$flop getName] is not on the chain" }
}

global_connect
write_db $stages/7_2_eco_place.odb

# ----------------------------------------------------------------------------
# Repair of the new nets
# ----------------------------------------------------------------------------

# Start cells are dont_touch here, so that repair sizes and buffers only the
# new cells and nets.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 1 }
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] || [string match eco_* [$net getName]]} continue
  set new_pin 0
  foreach iterm [$net getITerms] {
    if {![dict exists $start_cells [[$iterm getInst] getName]]} { set new_pin 1; break }
  }
  if {$new_pin} continue
  $net setDoNotTouch 1
  lappend kept_nets $net
}
set cells_before [llength [$block getInsts]]

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setDoNotTouch [lindex [dict get $start_cells $name] 1]
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} { dict set touched [[$iterm getNet] getName] 1 }
    }
  }
}
foreach net $kept_nets { $net setDoNotTouch 0 }

# Repair cells take the ECO prefix too, so that one name pattern covers every
# cell that the ECO added.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] || [lsearch -exact $new_cells $inst] >= 0} continue
  $inst rename "eco_$name"
}
puts "eco: repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"

lock_start_cells 1
detailed_placement
lock_start_cells 0
check_placement -verbose

# ----------------------------------------------------------------------------
# Global routing of the touched nets
# ----------------------------------------------------------------------------

set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "eco: $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

estimate_parasitics -global_routing
puts "eco: global route, setup WNS [format %.1f [worst_slack -max]], hold WNS [format %.1f [worst_slack -min]]"

set names [open $stages/7_3_eco_rerouted.txt w]
puts $names [join [lsort [dict keys $touched]] \n]
close $names
write_db $stages/7_3_eco_grt.odb
