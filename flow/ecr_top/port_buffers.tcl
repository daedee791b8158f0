# ============================================================================
# port_buffers.tcl : keep the buffer behind every port
# ============================================================================

# Sign-off wants a buffer at every port that switches, and setup repair
# took 19 of the register port's input buffers out as not paying. The lone
# buffer on each port's net is kept from here on.
set kept 0
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set_dont_touch [$inst getName]
  incr kept
}
puts "port buffers: $kept kept"
