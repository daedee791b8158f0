# ============================================================================
# ecr_canceller_func.sdc.sed : misspelt smp_valid, no pass_done delay, a source
# ============================================================================
s/\<smp_valid\>/smp_vaild/g
/set_output_delay.*\<pass_done\>/d
$a source constraints/ecr_canceller_common.sdc
