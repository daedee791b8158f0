# ============================================================================
# save_image.tcl : layout picture from a DEF
# ============================================================================

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(DEF)

# Cells and pins only, since the supply straps would hide the cells. With
# IMAGE_WIRES set, the wires and straps are drawn too.
set hidden {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[info exists ::env(IMAGE_WIRES)]} break
    if {[$layer getType] ni {ROUTING CUT}} continue
    lappend hidden -display_option [list "Layers/[$layer getName]" false]
}
save_image -resolution 0.1 {*}$hidden $::env(IMAGE)
