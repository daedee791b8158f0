# ============================================================================
# picture.tcl : placement picture of the top
# ============================================================================

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_DEF)

# Cells and macros only: the supply mesh would hide them.
set hidden {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  lappend hidden -display_option [list "Layers/[$layer getName]" false]
}
save_image -resolution 0.25 {*}$hidden $::env(TOP_IMAGE)
