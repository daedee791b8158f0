# ============================================================================
# config.mk : flow settings shared by both levels
# ============================================================================

export PLATFORM = asap7

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# LVT first, so that flops and clock buffers come in LVT. SLVT stays under the
# specification's 35% of cells because synthesis charges its leakage.
export ASAP7_USE_VT = LVT RVT SLVT

# The platform's default corner is the fast one. The netlist is read at the slow
# corner, and every later stage times both.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_FAST_LIBS)

# Typical corner, for reports and timing views only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_TYPICAL_LIBS)

# DFFHQx4 has no scan twin, and the platform's list would be lost if this were a
# plain assignment, because its config.mk is read after this file.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* *DFFHQx4*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export POST_FLOORPLAN_TCL    = flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS   = 1

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Cut layers along the outline go into the abstract's obstructions, so that
# the top's router keeps its vias clear of the partition's own.
export ABSTRACT_CUT_OBSTRUCTIONS = 1
