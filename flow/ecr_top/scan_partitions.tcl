# ============================================================================
# scan_partitions.tcl : top chains, then the partitions' scan outputs
# ============================================================================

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
