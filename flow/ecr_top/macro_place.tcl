# ============================================================================
# macro_place.tcl : ring bank, partitions and the top-logic band
# ============================================================================

# Macro sizes and the core come from the database. With the partition at
# 78.57 x 78.57 um the arrangement is, in um:
#
#   ring bank            8 x 20.33 + 4 x 11.88             210.16 x 166.60
#   bank to partitions   channel                            11.56
#   partition block      2 x 78.57 wide, 6 nm apart          157.15
#                        2 x 78.57 + 11.88 high             169.02
#   band under the bank  core height - bank - 4.32 margin   210.16 x 80.17
#
# The bank stands against the west and north edges of the core and the
# partition block against the north and east edges. The band under the bank
# is a placement region for the top's own logic, not a channel.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set pair_channel  11.88
set row_channel   11.88
set band_margin   4.32

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc lock_macro {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus LOCKED
  puts [format "macro %-28s %-3s at %8.3f %8.3f" $name $orient $x $y]
}

# ----------------------------------------------------------------------------
# Find the macros
# ----------------------------------------------------------------------------

set rings {}
set partitions {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master_name eq "fakeram7_2048x39"} {
    if {![regexp {(ds|us)[^/.]*?([0-3])} $name -> stream channel]} {
      error "ring $name: no stream and channel in its name"
    }
    dict set rings $stream$channel $inst
  } elseif {$master_name eq "ecr_canceller"} {
    if {![regexp {canceller[^/.]*?([0-3])} $name -> channel]} {
      error "partition $name: no channel in its name"
    }
    dict set partitions $channel $inst
  }
}
if {[dict size $rings] != 8 || [dict size $partitions] != 4} {
  error "found [dict size $rings] rings and [dict size $partitions] partitions, expected 8 and 4"
}

# ----------------------------------------------------------------------------
# Ring bank
# ----------------------------------------------------------------------------

# Each pair has the downstream ring mirrored (pins east) and the upstream ring
# in R0 (pins west) across one channel that holds the ring registers. The
# pairs abut back to back, where neither ring has pins.
# The router reaches a macro pin only from a track that crosses it. The bank
# stands as high as it can with the rings' M4 pins on M4 tracks, and the
# partition block as far east as it can with the partitions' M5 pins on M5
# tracks.
proc on_track {position layer axis pin_offset} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set pin [expr {round(($position + $pin_offset) * $dbu)}]
  set track [expr {$origin + (($pin - $origin) / $pitch) * $pitch}]
  expr {$track / double($dbu) - $pin_offset}
}

proc pin_offset {inst pin axis} {
  set box [[[$inst getMaster] findMTerm $pin] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {$axis eq "y" ? ([$box yMin] + [$box yMax]) / 2.0 / $dbu : ([$box xMin] + [$box xMax]) / 2.0 / $dbu}
}

lassign [master_size [dict get $rings ds0]] ring_width ring_height
set bank_y [on_track [expr {$core_y1 - $ring_height}] M4 y [pin_offset [dict get $rings ds0] clk y]]
for {set channel 0} {$channel < 4} {incr channel} {
  set pair_x [expr {$core_x0 + $channel * (2 * $ring_width + $pair_channel)}]
  lock_macro [[dict get $rings ds$channel] getName] $pair_x $bank_y MY
  lock_macro [[dict get $rings us$channel] getName] \
    [expr {$pair_x + $ring_width + $pair_channel}] $bank_y R0
}
set bank_x1 [expr {$core_x0 + 4 * (2 * $ring_width + $pair_channel)}]

# Every wire between the band and the rings enters a pair channel at its
# south end. The read side's decoders, left free, settled there and took the
# tracks, so global placement keeps the lowest 40 um of each channel free.
# The blockage is soft, because the taps of those rows stand in it.
set mouth_length 40.0
for {set channel 0} {$channel < 4} {incr channel} {
  set x0 [expr {$core_x0 + $channel * (2 * $ring_width + $pair_channel) + $ring_width}]
  set box [list $x0 $bank_y [expr {$x0 + $pair_channel}] [expr {$bank_y + $mouth_length}]]
  set blockage [odb::dbBlockage_create $block {*}[lmap value $box { expr {round($value * $dbu)} }]]
  $blockage setSoft
  puts [format "channel mouth %d kept free: %7.2f %7.2f %7.2f %7.2f um" $channel {*}$box]
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# P0 and P2 form the upper row in R0, P1 and P3 the lower row in MX, so that
# the pins of all four face the channel between the rows. The block sits
# against the north and east edges of the core.
lassign [master_size [dict get $partitions 0]] part_width part_height
# The partition is 78.57 um wide, not a whole number of M5 pitches, so the
# west column stands 6 nm apart from the east one to keep its pins on the
# tracks too. A pin off its track leaves the router only vias that overlap
# the partition's own wire beside the pin.
set pin_x  [pin_offset [dict get $partitions 0] core_clk x]
set east_x [on_track [expr {$core_x1 - $part_width}] M5 x $pin_x]
set west_x [on_track [expr {$east_x - $part_width}] M5 x $pin_x]

# The upper row's south edge and the lower row's north edge stand on row
# boundaries, so the channel between them holds whole rows.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set upper_y [expr {$core_y0 + floor(($core_y1 - $part_height - $core_y0) / $row_height + 1e-6) * $row_height}]
set lower_y [expr {$upper_y - $row_channel - $part_height}]
lock_macro [[dict get $partitions 0] getName] $west_x $upper_y R0
lock_macro [[dict get $partitions 2] getName] $east_x $upper_y R0
lock_macro [[dict get $partitions 1] getName] $west_x $lower_y MX
lock_macro [[dict get $partitions 3] getName] $east_x $lower_y MX

# The channel between the bank and the partitions carries the partitions'
# signals north from the band. It is kept free of cells from the corner below
# its south end up to the channel between the partition rows.
set box [list [expr {$bank_x1 - $pair_channel}] [expr {$bank_y - 20.0}] \
              [expr {$west_x + $pair_channel}] [expr {$lower_y + $part_height}]]
set blockage [odb::dbBlockage_create $block {*}[lmap value $box { expr {round($value * $dbu)} }]]
$blockage setSoft
puts [format "partition channel mouth kept free: %7.2f %7.2f %7.2f %7.2f um" {*}$box]

set bank_channel [expr {$west_x - $bank_x1}]
puts [format "channels: ring pair %.2f, bank to partitions %.2f, partition rows %.2f um" \
  $pair_channel $bank_channel $row_channel]
if {$bank_channel > 12.0 || $bank_channel < 0} {
  error "bank to partition channel of $bank_channel um is outside 0 to 12 um"
}

# ----------------------------------------------------------------------------
# Top-logic band
# ----------------------------------------------------------------------------

# Three regions under the bank hold the top's own logic. At the west end,
# beside the sample and register pins, capture lies above the register port.
# The controller, the register file, ring write and the reset synchronizers
# fill the rest, up to the middle of the south edge.
#
# Three groups of registers are left out: the ring write outputs, which belong
# in the ring channels by the macro pins, the controller's report input
# registers, which belong by their pins on the east edge, and the clock gate
# enables, which stand beside their gates. The read side is left free as a
# whole. The regions stop 4.32 um short of the bank, where the wires turn up
# into the pair channels.
set band_top   [expr {$bank_y - $band_margin}]
set west_width $::env(TOP_WEST_WIDTH)
set west_split $::env(TOP_WEST_SPLIT)

proc make_region {name box units {except {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
    set name_of [$inst getName]
    set excepted 0
    foreach pattern $except {
      if {[string match $pattern $name_of]} { set excepted 1 }
    }
    if {$excepted} continue
    foreach unit $units {
      if {[string match "$unit.*" $name_of] || [string match "$unit/*" $name_of]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts [format "region %-10s %7.2f %7.2f %7.2f %7.2f um, %5d cells" $name {*}$box $members]
}

set west_x1 [expr {$core_x0 + $west_width}]
make_region reg_port [list $core_x0 $core_y0 $west_x1 $west_split] {u_regs.u_port}
make_region capture  [list $core_x0 $west_split $west_x1 $band_top] {u_capture_ds u_capture_us}
make_region control  [list $west_x1 $core_y0 $bank_x1 $band_top] \
  {u_replay_ctrl u_regs u_ring_write u_rst_*} \
  {u_ring_write.ring_* u_replay_ctrl.rep_* u_replay_ctrl.part_enable* u_replay_ctrl.read_enable*}

# Synthesis keeps the unit names on registers only. Logic joins a region when
# every register in its fan-in and fan-out cones belongs to that region, so
# that a cone between two regions, or between a region and free registers,
# stays free. Nets of more than 32 pins (clocks, resets, scan enable) and
# ports are not followed.
proc is_register {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]}
}

proc cone_label {inst} {
  if {[$inst getGroup] ne "NULL"} { return [[$inst getGroup] getName] }
  return free
}

# The regional clock gates are placed on their own, at their region entries.
set logic {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL" || [is_register $inst]} continue
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  lappend logic $inst
}

# Labels of the registers that reach each cell, and that each cell reaches
foreach direction {in out} {
  set labels($direction) [dict create]
  for {set pass 0} {$pass < 64} {incr pass} {
    set changed 0
    foreach inst $logic {
      set found [expr {[dict exists $labels($direction) $inst] ? [dict get $labels($direction) $inst] : {}}]
      set before [llength $found]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {($direction eq "in") != [$iterm isInputSignal]} continue
        set pins [$net getITerms]
        if {[llength $pins] > 32} continue
        foreach other $pins {
          if {($direction eq "in") != [$other isOutputSignal]} continue
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          if {[is_register $neighbour] || [[$neighbour getMaster] isBlock]} {
            set add [list [cone_label $neighbour]]
          } elseif {[dict exists $labels($direction) $neighbour]} {
            set add [dict get $labels($direction) $neighbour]
          } else {
            set add {}
          }
          foreach label $add {
            if {$label ni $found} { lappend found $label }
          }
        }
      }
      if {[llength $found] != $before} {
        dict set labels($direction) $inst $found
        set changed 1
      }
    }
    if {!$changed} break
  }
}

set joined 0
foreach inst $logic {
  set cone {}
  foreach direction {in out} {
    if {[dict exists $labels($direction) $inst]} {
      lappend cone {*}[dict get $labels($direction) $inst]
    }
  }
  set cone [lsort -unique $cone]
  if {[llength $cone] == 1 && $cone ne "free"} {
    [$block findGroup $cone] addInst $inst
    incr joined
  }
}
puts "regions: $joined logic cells joined the registers of their region"
foreach group [$block getGroups] {
  puts [format "  %-10s %5d cells" [$group getName] [llength [$group getInsts]]]
}
