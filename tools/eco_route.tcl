# ============================================================================
# eco_route.tcl : router calls of the metal-only ECO stage
# ============================================================================

# These use the router's own options: a route without timing whose antenna
# cure adds no cell, a rule check that routes nothing, and its wiring check.

proc eco_detailed_route {low high report} {
    detailed_route -bottom_routing_layer $low -top_routing_layer $high -no_timing \
        -bridge_antennas -output_drc $report -verbose 1
}

proc eco_rule_check {low high report} {
    detailed_route -check_only -bottom_routing_layer $low -top_routing_layer $high -output_drc $report
}

proc eco_wiring_faults {} {
    return [check_wiring -verbose]
}
