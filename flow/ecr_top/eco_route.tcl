# ============================================================================
# eco_route.tcl : detailed routing of the ECO's nets, antennas and fill
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/7_3_eco_grt.odb

set block [ord::get_db_block]

# Nets that still hold their wires keep them. The router takes the nets
# without wires, on the guides of the incremental global route.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)] && $::env(OR_SEED) ne ""} { lappend route_args -or_seed $::env(OR_SEED) }
detailed_route {*}$route_args

# Rerouted nets can break the antenna rule again.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
if {[check_antennas]} { error "eco: antenna violations remain after three rounds" }

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
if {$unrouted} { error "eco: $unrouted nets without wires" }

write_db $::env(RESULTS_DIR)/7_4_eco_route.odb
write_db $::env(RESULTS_DIR)/6_1_fill.odb
