# ============================================================================
# abstract_lef.tcl : partition abstract with real shapes near the outline
# ============================================================================

# laypnr's -edge_detail keeps the shapes of the busy layers within 1 um of
# the outline and closes those layers inside. With OpenROAD's own writer the
# same abstract takes -bloat_factor 0 and a closing step of its own.
write_abstract_lef -bloat_factor 0 -edge_detail 1 $::env(VIEW_LEF)
