# ============================================================================
# eco_finish.tcl : check the spliced layout and write its database
# ============================================================================

# The spliced DEF is checked with its true shapes: the router's rule check
# and the wiring check must find nothing, as on the start layout.

source $::env(ECO_ROUTE_HOOKS)
foreach lef $::env(ECO_LEFS) { read_lef $lef }
read_def $::env(ECO_DEF)
set_thread_count $::env(ECO_THREADS)

eco_rule_check M1 M7 $::env(ECO_OUT)/eco_check_drc.rpt

set violations 0
set file [open $::env(ECO_OUT)/eco_check_drc.rpt]
foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} { incr violations }
}
close $file
set faults [eco_wiring_faults]
puts "ECO check: $violations rule violations, $faults wiring faults"
if {$violations || $faults} {
    puts "ECO FINISH FAIL"
    exit 1
}

write_db $::env(ECO_ODB)
puts "ECO FINISH PASS"
