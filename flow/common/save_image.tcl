# ============================================================================
# save_image.tcl : placement picture from a DEF
# ============================================================================

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(DEF)
save_image -resolution 0.1 $::env(IMAGE)
