# ============================================================================
# synth.tcl : gatesyn script for both levels
# ============================================================================

# Called by tools.mk with the level's settings in the environment:
# SYNTH_TOP, SYNTH_SOURCES, SYNTH_SDC, SYNTH_OUT, and optionally
# SYNTH_BLACKBOXES, SYNTH_MACRO_LIBS and SYNTH_THREADS.

set top     $::env(SYNTH_TOP)
set out     $::env(SYNTH_OUT)
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner in all three thresholds. The first file sets the units (ps, fF), and
# macro views come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
if {[info exists ::env(SYNTH_MACRO_LIBS)]} {
    foreach lib $::env(SYNTH_MACRO_LIBS) { read_liberty $lib }
}

# DFFHQx4 has no scan twin, so every register must map to DFFHQN, which the
# floorplan step swaps for SDFH. Scan flops, clock gates, latches, falling-edge
# flops and the platform's smallest drives stay out of synthesis. Instantiated
# clock gates are kept all the same. DFFASRHQN stays for the reset synchronizers,
# which are off the chains.
set_dont_use {
    *DFFHQx4_ASAP7*
    *SDF*_ASAP7* *ICG*_ASAP7* *DHL*_ASAP7* *DLL*_ASAP7* *DFFLQ*_ASAP7*
    *x1p*_ASAP7* *xp*_ASAP7*
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}]
foreach module $blackboxes { read_rtl -blackbox $module }
read_slang -top $top {*}$::env(SYNTH_SOURCES)

# Registers keep their names and polarity, and constant or equal registers stay, so
# that the sign-off RTL check and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff -read_dir [file dirname $::env(SYNTH_SDC)] $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

file mkdir $out/reports
synthesize -effort medium -stages $out/stages

write_netlist $out/netlist.v
write_register_record $out/registers.tsv
report_results                > $out/reports/results.txt
report_cell_usage             > $out/reports/cell_usage.txt
report_estimate -path_count 5 > $out/reports/estimate.txt
report_checks -path_count 5   > $out/reports/checks.txt
