# ============================================================================
# scan_partitions.tcl : top segments, top chains and partition chain ends
# ============================================================================

set block [ord::get_db_block]
set band  [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
source flow/common/scan_procs.tcl

# ----------------------------------------------------------------------------
# Partition chain inputs
# ----------------------------------------------------------------------------

set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ecr_canceller"} continue
  if {![regexp {canceller[^/.]*?([0-3])} [$inst getName] -> partition]} {
    error "scan: partition [$inst getName] has no index in its name"
  }
  for {set chain 0} {$chain < 4} {incr chain} {
    set iterm [$inst findITerm "scan_in\[$chain\]"]
    set box [$iterm getBBox]
    lappend pins [list [expr {4 * $partition + $chain}] $iterm \
                    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $pins] != 16} { error "scan: [llength $pins] partition chain inputs, not 16" }

# ----------------------------------------------------------------------------
# Segment length
# ----------------------------------------------------------------------------

# The top's core_clk flops are shared out between the 16 partition chains
# and the top's own core_clk chain, so that a segment plus the longest
# partition chain and the rest on the top's chain come out about equal.
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[clock_source [[$inst findITerm CLK] getNet]] ne "core_clk"} continue
  lappend core_flops $inst
}
set partition_chain $::env(SCAN_PARTITION_CHAIN_FLOPS)
set segment [expr {([llength $core_flops] - $partition_chain) / ([llength $pins] + 1)}]
set rest    [expr {[llength $core_flops] - [llength $pins] * $segment}]
if {$segment < 1} { error "scan: no segment length for [llength $core_flops] core_clk flops" }

# The westmost flops, farthest from the partitions, stay on the top's chain.
set by_x [lmap flop $core_flops { list [lindex [centre $flop] 0] $flop }]
set by_x [lmap entry [lsort -integer -index 0 $by_x] { lindex $entry 1 }]
set segment_flops [lrange $by_x $rest end]

# ----------------------------------------------------------------------------
# Segments by location
# ----------------------------------------------------------------------------

# Halves along the longer side of their spread, until each holds one segment
proc split_segments {flops count size} {
  if {$count == 1} { return [list $flops] }
  set xs [lmap flop $flops { lindex [centre $flop] 0 }]
  set ys [lmap flop $flops { lindex [centre $flop] 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lmap flop $flops { list [lindex [centre $flop] $axis] $flop }]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
  set first [expr {$count / 2}]
  set cut [expr {$first * $size}]
  concat [split_segments [lrange $sorted 0 [expr {$cut - 1}]] $first $size] \
         [split_segments [lrange $sorted $cut end] [expr {$count - $first}] $size]
}

set pieces [split_segments $segment_flops [llength $pins] $segment]

# Each segment goes to the nearest free chain input, the closest pairs first.
set pairs {}
for {set piece 0} {$piece < [llength $pieces]} {incr piece} {
  set flops [lindex $pieces $piece]
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [centre $flop] x y
    incr sum_x $x
    incr sum_y $y
  }
  set cx [expr {$sum_x / [llength $flops]}]
  set cy [expr {$sum_y / [llength $flops]}]
  for {set pin 0} {$pin < [llength $pins]} {incr pin} {
    lassign [lindex $pins $pin] index iterm px py
    lappend pairs [list [expr {abs($px - $cx) + abs($py - $cy)}] $piece $pin]
  }
}
set piece_of {}
set piece_used {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance piece pin
  if {[dict exists $piece_of $pin] || [dict exists $piece_used $piece]} continue
  dict set piece_of $pin $piece
  dict set piece_used $piece 1
}

# Whether a net reaches a pin of the instance, directly or through buffers
# and inverters
proc reaches_instance {net target} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {$inst eq $target} { return 1 }
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend further [$output getNet] }
        }
      }
    }
    set nets $further
  }
  return 0
}

# A segment runs from the port's buffer to the partition pin, in the
# serpentine direction that ends nearer the pin. Its last flop must not also
# drive a functional pin of the same partition (u_regs.cfg_sel did so in one
# layout), because the partition's timing model then sees two of its pins
# switch as one and a chip's timing reports it. The nearest flop before it
# that drives none takes the end.
set ::scan_stitched {}
set units [[$block getDataBase] getDbuPerMicron]
for {set pin 0} {$pin < [llength $pins]} {incr pin} {
  lassign [lindex $pins $pin] index iterm px py
  set flops [lindex $pieces [dict get $piece_of $pin]]
  set best ""
  foreach direction {1 -1} {
    set order [serpentine $flops $direction $band]
    lassign [centre [lindex $order end]] x y
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set chosen $order
    }
  }

  set partition [$iterm getInst]
  for {set last [expr {[llength $chosen] - 1}]} {$last >= 0} {incr last -1} {
    if {![reaches_instance [output_net $block [lindex $chosen $last] QN] $partition]} break
  }
  if {$last < 0} { error "scan: every flop of the segment ahead of [$partition getName] drives it" }
  if {$last != [llength $chosen] - 1} {
    set end [lindex $chosen $last]
    set chosen [concat [lreplace $chosen $last $last] [list $end]]
    puts "scan: [$end getName] ends the segment ahead of [$partition getName] in place of a flop that drives it"
  }

  set previous [$iterm getNet]
  if {$previous eq "NULL"} { error "scan: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is open" }
  $iterm disconnect
  foreach flop $chosen {
    move_to [$flop findITerm SI] $previous
    set previous [output_net $block $flop QN]
    dict set ::scan_stitched [$flop getName] 1
  }
  $iterm connect $previous
  puts [format "scan: segment of %d core_clk flops ahead of %s/scan_in, chain %d, end %.1f um from the pin" \
          [llength $chosen] [[$iterm getInst] getName] $index [expr {double($best) / $units}]]
}
puts "scan: [llength $core_flops] core_clk flops, 16 segments of $segment, $rest on the top's chain"

# ----------------------------------------------------------------------------
# Top chains and scan enable
# ----------------------------------------------------------------------------

source flow/common/scan_stitch.tcl

# Each partition's chains already start at scan_in[4p+i] in the netlist. Their
# ends are joined here to scan_out[4p+i], in place of the tie that the RTL left.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ecr_canceller"} continue
  if {![regexp {canceller[^/.]*?([0-3])} [$inst getName] -> partition]} {
    error "scan: partition [$inst getName] has no index in its name"
  }
  for {set chain 0} {$chain < 4} {incr chain} {
    set index [expr {4 * $partition + $chain}]
    set port [$block findBTerm "scan_out\[$index\]"]
    set out_net [$port getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }

    set pin [$inst findITerm "scan_out\[$chain\]"]
    set chain_net [$pin getNet]
    if {$chain_net eq "NULL"} {
      set chain_net [odb::dbNet_create $block "[$inst getName]_scan_out_$chain"]
      $pin connect $chain_net
    }

    # The port buffer stays and takes the chain end, a tie is removed.
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      $input disconnect
      $input connect $chain_net
    } else {
      if {$driver ne ""} { $driver disconnect }
      $pin disconnect
      $pin connect $out_net
    }
    puts "scan: chain $index ends at [$inst getName]/scan_out\[$chain\]"
  }
}

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { set used 1 }
  }
  if {!$used} { odb::dbInst_destroy $inst }
}
