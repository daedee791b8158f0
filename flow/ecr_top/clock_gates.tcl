# ============================================================================
# clock_gates.tcl : regional clock gates at their region entries
# ============================================================================

# Each partition's gate stands in the channel between the partition rows, in
# the row next to the partition's clock pin. The read-side gate stands at the
# ring bank's east edge, at its south end. The register that drives a gate's
# enable stands beside it in the same row. Gates and registers are fixed here,
# after the taps, so that placement and the tree builder leave them where they
# are.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The row nearest to y that spans x, and its free site nearest to x. Rows are
# cut round the macros, so the nearest row lies outside their halos.
proc free_spot {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} continue
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $row] }
  }
  if {$best eq ""} { error "clock gates: no row at [expr {$x / 1000.0}] [expr {$y / 1000.0}]" }
  set row [lindex $best 1]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set row_y [$box yMin]
  set start [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
  for {set step 0} {$step < 200} {incr step} {
    foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
      if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} continue
      set clear 1
      foreach other [$block getInsts] {
        if {[$other getPlacementStatus] eq "NONE" || [$other getPlacementStatus] eq "UNPLACED"} continue
        set obox [$other getBBox]
        if {[$obox xMin] < $candidate + $width && $candidate < [$obox xMax] &&
            [$obox yMin] < $row_y + 1 && $row_y < [$obox yMax]} {
          set clear 0
          break
        }
      }
      if {$clear} { return [list $candidate $row_y [$row getOrient]] }
    }
  }
  error "clock gates: no free site for [$inst getName]"
}

proc fix_cell {kind inst x y} {
  lassign [free_spot $inst $x $y] x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "%-15s %-44s at %8.3f %8.3f" $kind [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# The register behind a gate's enable, through at most four cells
proc enable_register {gate} {
  set iterm [$gate findITerm ENA]
  for {set depth 0} {$depth <= 4} {incr depth} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} break
    if {[$driver findITerm CLK] ne "NULL"} { return $driver }
    set iterm ""
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set iterm $input; break }
    }
    if {$iterm eq ""} break
  }
  error "clock gates: no enable register within four cells of [$gate getName]"
}

proc fix_gate {gate x y} {
  fix_cell "clock gate" $gate $x $y
  set box [$gate getBBox]
  fix_cell "enable register" [enable_register $gate] [$box xMax] [$box yMin]
}

# ----------------------------------------------------------------------------
# Gates and their regions
# ----------------------------------------------------------------------------

set partitions {}
set bank_x1 0
set bank_y  ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "ecr_canceller" && [regexp {canceller[^/.]*?([0-3])} [$inst getName] -> index]} {
    dict set partitions $index $inst
  } elseif {$master eq "fakeram7_2048x39"} {
    set bank_x1 [expr {max($bank_x1, [$box xMax])}]
    set bank_y  [expr {$bank_y eq "" ? [$box yMin] : min($bank_y, [$box yMin])}]
  }
}

set placed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[regexp {cg_part_([0-3])} $name -> index]} {
    set partition [dict get $partitions $index]
    set pin [[$partition findITerm core_clk] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    # R0 partitions face the channel with their south edge, MX ones with their north edge.
    if {[$partition getOrient] eq "R0"} {
      set y [expr {[[$partition getBBox] yMin] - $row_height}]
    } else {
      set y [expr {[[$partition getBBox] yMax]}]
    }
    fix_gate $inst $x $y
    incr placed
  } elseif {[string match *cg_read* $name]} {
    set west [lindex [lsort -integer [lmap p [dict values $partitions] { [$p getBBox] xMin }]] 0]
    fix_gate $inst [expr {($bank_x1 + $west) / 2}] $bank_y
    incr placed
  }
}
if {$placed != 5} { error "clock gates: placed $placed of 5 regional gates" }
