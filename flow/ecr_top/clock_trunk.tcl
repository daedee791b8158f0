# ============================================================================
# clock_trunk.tcl : core_clk trunk from the pin to the regional gates
# ============================================================================

source flow/ecr_top/clock_regions.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Rings off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the rings on one macro tree of their own and
# clock them far ahead of their registers. Their clock pins are cut here and
# joined to leaves of the always-on register tree once it stands.
set rings {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} continue
  [$inst findITerm clk] disconnect
  lappend rings [$inst getName]
}
puts "clock trunk: [llength $rings] ring clock pins cut"

# ----------------------------------------------------------------------------
# Places from the floorplan
# ----------------------------------------------------------------------------

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

set core [$block getCoreArea]
set port_box [[$block findBTerm core_clk] getBBox]
set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

set bank_x1 0
set bank_y ""
set partition_x0 ""
set partition_x1 0
set lower_top 0
set upper_bottom ""
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeram7_2048x39 {
      set bank_x1 [expr {max($bank_x1, [um [$box xMax]])}]
      set bank_y [expr {$bank_y eq "" ? [um [$box yMin]] : min($bank_y, [um [$box yMin]])}]
    }
    ecr_canceller {
      set partition_x0 [expr {$partition_x0 eq "" ? [um [$box xMin]] : min($partition_x0, [um [$box xMin]])}]
      set partition_x1 [expr {max($partition_x1, [um [$box xMax]])}]
      if {[$inst getOrient] eq "MX"} {
        set lower_top [expr {max($lower_top, [um [$box yMax]])}]
      } else {
        set upper_bottom [expr {$upper_bottom eq "" ? [um [$box yMin]] : min($upper_bottom, [um [$box yMin]])}]
      }
    }
  }
}

# The trunk runs north from the pin to the ring bank's south-east corner, up
# the channel between the bank and the partitions, and east along the channel
# between the partition rows to the middle of the partition block. From there
# the four partition gates lie at equal distances, two to the west and two to
# the east.
set channel_x    [expr {($bank_x1 + $partition_x0) / 2}]
set row_channel  [expr {($lower_top + $upper_bottom) / 2}]
set root_point   [list $port_x [um [$core yMin]]]
set branch_point [list [expr {$port_x - 2.0}] [expr {[um [$core yMin]] + 2 * $row_height}]]
set bank_point   [list $channel_x [expr {$bank_y - 6 * $row_height}]]
set channel_point [list $channel_x $row_channel]
set block_point  [list [expr {($partition_x0 + $partition_x1) / 2}] $row_channel]

# ----------------------------------------------------------------------------
# Trunk cells
# ----------------------------------------------------------------------------

set trunk_cell BUFx16f_ASAP7_75t_L
set delay_cell BUFx4_ASAP7_75t_L

# A buffer at a point, driven by a net, driving a new clock net
proc trunk_buffer {name master_name point input {net_name ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block [expr {$net_name eq "" ? "${name}_net" : $net_name}]]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lassign $point x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $output
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

set gates [regional_gates]
set port_net [[$block findBTerm core_clk] getNet]
set gate_pins [lmap {region gate} $gates { $gate findITerm CLK }]
set always_on_pins {}
foreach iterm [$port_net getITerms] {
  if {$iterm ni $gate_pins} { lappend always_on_pins $iterm }
}

set root_net     [trunk_buffer clock_trunk_root $trunk_cell $root_point $port_net]
set always_on    [trunk_buffer clock_trunk_always_on $trunk_cell $branch_point $root_net core_clk_always_on]
set bank_net     [trunk_buffer clock_trunk_bank $trunk_cell $bank_point $root_net]
set channel_net  [trunk_buffer clock_trunk_channel $trunk_cell $channel_point $bank_net]
set block_net    [trunk_buffer clock_trunk_partitions $trunk_cell $block_point $channel_net]

move_loads $always_on_pins $always_on
move_loads [lmap region {part_0 part_1 part_2 part_3} { [dict get $gates $region] findITerm CLK }] $block_net
move_loads [list [[dict get $gates read] findITerm CLK]] $bank_net

# The tree builder works on named nets below the gates.
dict for {region gate} $gates {
  [[$gate findITerm GCLK] getNet] rename core_clk_$region
}
global_connect

# ----------------------------------------------------------------------------
# Read-side delay
# ----------------------------------------------------------------------------

# The read gate stands at the bank corner, where the trunk passes about 200 um
# before it reaches the partition gates. Buffers in front of that gate take up
# the difference, added one at a time until the gate lies within half a
# buffer's delay of the partition gates' mean.
set_propagated_clock [get_clocks core_clk]
estimate_parasitics -placement

proc gate_arrivals {gates} {
  set arrivals {}
  dict for {region gate} $gates {
    dict set arrivals $region [clock_arrival "[$gate getName]/CLK" slow]
  }
  return $arrivals
}

proc partition_mean {arrivals} {
  expr {([dict get $arrivals part_0] + [dict get $arrivals part_1] +
         [dict get $arrivals part_2] + [dict get $arrivals part_3]) / 4.0}
}

set read_gate [dict get $gates read]
set gate_box [$read_gate getBBox]
set read_point [list [um [$gate_box xMin]] [expr {[um [$gate_box yMin]] - $row_height}]]
set arrivals [gate_arrivals $gates]
set step 0.0
for {set count 1} {$count <= 16} {incr count} {
  set missing [expr {[partition_mean $arrivals] - [dict get $arrivals read]}]
  if {$missing <= $step / 2} break
  set pin [$read_gate findITerm CLK]
  set input [$pin getNet]
  set output [trunk_buffer clock_trunk_read_$count $delay_cell $read_point $input]
  move_loads [list $pin] $output
  estimate_parasitics -placement
  set before [dict get $arrivals read]
  set arrivals [gate_arrivals $gates]
  set step [expr {[dict get $arrivals read] - $before}]
}

# ----------------------------------------------------------------------------
# Keep the trunk
# ----------------------------------------------------------------------------

# The always-on branch net stays free, because the tree builder starts there.
detailed_placement
foreach inst [$block getInsts] {
  if {![string match clock_trunk_* [$inst getName]]} continue
  $inst setPlacementStatus FIRM
  set_dont_touch [$inst getName]
  set net [[$inst findITerm Y] getNet]
  if {$net ne $always_on} { set_dont_touch [$net getName] }
}
dict for {region gate} $gates {
  set_dont_touch [$gate getName]
}
set_dont_touch [$port_net getName]

estimate_parasitics -placement
set arrivals [gate_arrivals $gates]
puts "clock trunk: arrival at the regional gates, slow corner (ps)"
dict for {region arrival} $arrivals {
  puts [format "  %-8s %8.1f" $region $arrival]
}
set values [dict values $arrivals]
puts [format "  spread   %8.1f" [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
