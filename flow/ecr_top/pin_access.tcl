# ============================================================================
# pin_access.tcl : partition abstract with its pin edge open
# ============================================================================

# The partition's abstract blocks M1 to M6 over the whole die, its own pins
# included, and the detailed router then finds no way into any of them
# (DRT-0073). Windows of 0.12 um round each pin left the pin access step
# without a legal via, so this copy opens a strip 0.5 um deep along the
# south edge, where all signal pins lie, on M4, M5 and M6. The partition's
# own wires in that strip are not in the copy, so the merged layout must be
# checked for shorts there.
#
#   tclsh flow/ecr_top/pin_access.tcl PARTITION.lef OUT.lef

lassign $argv source target
set depth  0.5
set layers {M4 M5 M6}

set handle [open $source]
set text [read $handle]
close $handle

if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
  error "pin access: no SIZE in $source"
}

# Every signal pin must lie in the strip.
set pin ""
set pins 0
foreach line [split $text \n] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
    set signal 0
  } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {$pin ne "" && [string match "*USE SIGNAL*" $line]} {
    set signal 1
  } elseif {$pin ne "" && $signal && [regexp {RECT\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)} $line -> x0 y0 x1 y1]} {
    if {$y0 != 0 || $y1 > $depth} { error "pin access: pin $pin lies outside the south strip" }
    incr pins
  }
}

foreach layer $layers {
  set pattern "    LAYER $layer ;\n     RECT  0 0 $width $height ;"
  if {[string first $pattern $text] < 0} {
    error "pin access: $source does not block $layer over the whole die"
  }
  set text [string map [list $pattern "    LAYER $layer ;\n     RECT  0 $depth $width $height ;"] $text]
}
puts "pin access: $pins pin shapes, strip of $depth um opened on $layers"

file mkdir [file dirname $target]
set handle [open $target w]
puts -nonewline $handle $text
close $handle
