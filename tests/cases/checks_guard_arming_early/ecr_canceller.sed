# ============================================================================
# ecr_canceller.sed : guard armed at the second edge of reset
# ============================================================================
s/^    if (!srst_n && (reset_edges == 3'd3)) begin$/    if (!srst_n \&\& (reset_edges == 3'd1)) begin/
