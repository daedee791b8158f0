# ============================================================================
# pins.tcl : ports of ecr_top where release 1.2 has them
# ============================================================================

# A chip built for release 1.2 takes release 1.3 in its place, so every
# signal port keeps its layer, place and shape. The table holds release
# 1.2's ports as its LEF view gives them. They were placed by the pin placer
# within these ranges: west, the register port beside its region and the
# sample streams beside capture; east, the report and replay link under the
# partitions; south, core_clk and core_rst_n at the middle and scan east of
# them. Pins placed here are fixed, so the pin placer leaves them.
set table flow/ecr_top/pins_release_1_2.txt
set channel [open $table]
set placed 0
foreach line [split [read $channel] \n] {
  if {![regexp {^pin (\S+) (INPUT|OUTPUT) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name direction layer x0 y0 x1 y1]} {
    continue
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  incr placed
}
close $channel

set ports [llength [lsearch -all -inline -not -regexp [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getSigType }] {POWER|GROUND}]]
if {$placed != $ports} {
  error "pins: $placed ports placed from $table, the design has $ports signal ports"
}
puts "pins: $placed ports placed from $table"
