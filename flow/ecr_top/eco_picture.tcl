# ============================================================================
# eco_picture.tcl : picture of a metal-only ECO's area
# ============================================================================

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# The DEF holds only the nets that the ECO touched, so the picture shows
# cell outlines and the ECO's wiring on M2 to M4. The cells' own M1, fill,
# tracks and blockages would hide it.
set options {}
foreach name {M1 V0 V1} {
    lappend options -display_option [list "Layers/$name" false]
}
foreach control {"Instances/Physical/Fill cell" "Tracks/Pref" "Misc/Instances/Blockages" "Blockages/Placement"} {
    lappend options -display_option [list $control false]
}
save_image -area $::env(PICTURE_AREA) -resolution 0.012 {*}$options $::env(PICTURE_IMAGE)
