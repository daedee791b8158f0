# ============================================================================
# pins.tcl : port sides and ranges of ecr_top
# ============================================================================

# West and east pins stay below the macros, where the band of top logic and
# the strip under the partitions meet the die edge. The ranges follow the
# placed macros and the regions of the band.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]

set bank_bottom ""
set strip_top   ""
foreach inst [$block getInsts] {
  set bottom [expr {[[$inst getBBox] yMin] / double($dbu)}]
  switch [[$inst getMaster] getName] {
    fakeram7_2048x39 { set bank_bottom [expr {$bank_bottom eq "" ? $bottom : min($bank_bottom, $bottom)}] }
    ecr_canceller    { set strip_top [expr {$strip_top eq "" ? $bottom : min($strip_top, $bottom)}] }
  }
}

proc span {low high} { format "%.2f-%.2f" $low $high }

# West edge, beside the regions of the register port and of capture
proc region_span {block name} {
  set dbu [$block getDbUnitsPerMicron]
  set box [lindex [[$block findRegion $name] getBoundaries] 0]
  list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}
lassign [region_span $block reg_port] port_low port_high
lassign [region_span $block capture] capture_low capture_high
set capture_middle [expr {($capture_low + $capture_high) / 2}]

set_io_pin_constraint -region left:[span [expr {$port_low + 2.0}] $port_high] \
  -pin_names {reg_clk reg_rst_n csr_req csr_we csr_addr* csr_wdata* csr_ack csr_rdata*}
set_io_pin_constraint -region left:[span $capture_low $capture_middle] \
  -pin_names {ds_clk ds_rst_n dsin_*}
set_io_pin_constraint -region left:[span $capture_middle [expr {$bank_bottom - 3.0}]] \
  -pin_names {us_clk us_rst_n usin_*}

# East edge, under the partitions
set east_top [expr {$strip_top - 3.0}]
set east_middle [expr {(4.0 + $east_top) / 2}]
set_io_pin_constraint -region right:[span 4.0 $east_middle] -pin_names {bf_*}
set_io_pin_constraint -region right:[span $east_middle $east_top] -pin_names {rp_*}

# South edge: core clock and reset at the middle, scan east of them
set middle [expr {$die_width / 2}]
set_io_pin_constraint -region bottom:[span [expr {$middle - 2.0}] [expr {$middle + 2.0}]] \
  -pin_names {core_clk core_rst_n}
set_io_pin_constraint -region bottom:[span [expr {$middle + 40.0}] [expr {$middle + 140.0}]] \
  -pin_names {scan_en scan_in* scan_out*}
