# ============================================================================
# ecr_canceller.sed : pass start loaded while a pass runs after reset
# ============================================================================
s/^    pass_request <= core_srst_n && pass_start;$/    pass_request <= core_srst_n \&\& (pass_start || !srst_n);/
s/^      running   <= 1'b0;$/      running   <= 1'b1;/
