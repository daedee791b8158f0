# ============================================================================
# pdn.tcl : supply mesh of ecr_top, M1 to M9
# ============================================================================

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The top's supply pins are its M9 straps. A strap pitch of 12.8 um puts a
# strap of each net within 6.4 um of any feed point on a 50 um grid.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 12.8 -offset 3.2
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 12.8 -offset 3.2

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's rules want wider cut spacing on V6 and V8 than the default arrays.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Rings
# ----------------------------------------------------------------------------

# Ring supply pins are M4 bars across the macro, reached by the M5 stripes.
define_pdn_grid -name rings -voltage_domains CORE -macro -cells fakeram7_2048x39 \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid rings -layers {M4 M5}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The partition's abstract shows its own shapes along the pin edge, and the
# core grid would lay straps into the gaps between them. Each outline is
# blocked on M1 to M6 while the grid is built, and pdn_open.tcl takes the
# blockages away again before the signals are placed and routed.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ecr_canceller"} continue
  set box [$inst getBBox]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Partition supply pins are M6 bars, joined from the top's M7 straps.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells ecr_canceller \
  -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
