# ============================================================================
# handoff_sdc.tcl : standalone SDC with measured mean clock arrivals
# ============================================================================

# HANDOFF_SOURCE names a mode's SDC under constraints/, HANDOFF_CORNER one
# corner (slow, fast or typical) and HANDOFF_SDC the file to write. The port
# budgets of the project's SDC count from the clock arrival at the register
# nearest the mean of each clock's registers, which the sign-off's helper
# finds on the layout. Here that register's early and late arrivals at the
# corner are written as numbers, and every sourced file is inlined, so that
# the result reads without the helper or the project's folders.
#
# The session also writes the slack of every port's worst paths to
# HANDOFF_SLACKS. With HANDOFF_PHASE=compare, a second session reads the
# written SDC instead and fails where an input's slack moved by more than
# HANDOFF_TOLERANCE ps, or an output's rose by more or fell by more than the
# common-path credit that it loses.

set source_sdc $::env(HANDOFF_SOURCE)
set corner     $::env(HANDOFF_CORNER)
set output     $::env(HANDOFF_SDC)
set slack_file $::env(HANDOFF_SLACKS)
set phase      [expr {[info exists ::env(HANDOFF_PHASE)] ? $::env(HANDOFF_PHASE) : "write"}]
set stage      6_final

proc fail {text} {
    puts "HANDOFF FAIL: $text"
    exit 1
}

# Worst setup and hold slack of the paths from each input and to each output,
# clock ports aside
proc port_slacks {} {
    set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
    set slacks {}
    foreach port [lsort -unique [concat [all_inputs] [all_outputs]]] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach delay {max min} {
            set paths [find_timing_paths $side $port -path_delay $delay]
            if {[llength $paths]} {
                dict set slacks $name $delay [format %.3f [get_property [lindex $paths 0] slack]]
            } else {
                dict set slacks $name $delay none
            }
        }
    }
    return $slacks
}

# ----------------------------------------------------------------------------
# Second session on the written file
# ----------------------------------------------------------------------------

if {$phase eq "compare"} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
    read_db $::env(RESULTS_DIR)/$stage.odb
    read_spef $::env(RESULTS_DIR)/$stage.spef
    read_sdc $output

    if {![file readable $slack_file]} { fail "no slacks of the project's SDC in $slack_file" }
    set handle [open $slack_file]
    set expected [read $handle]
    close $handle
    set tolerance $::env(HANDOFF_TOLERANCE)
    set spread [tcl::mathfunc::max {*}[lmap clock [array names ::late_arrival] {
        expr {$::late_arrival($clock) - $::early_arrival($clock)}
    }]]
    set found [port_slacks]
    set worst 0.0
    set moved 0
    dict for {port delays} $expected {
        dict for {delay slack} $delays {
            if {![dict exists $found $port $delay]} { fail "no port $port in the written SDC's design" }
            set other [dict get $found $port $delay]
            if {$slack eq "none" || $other eq "none"} {
                if {$slack ne $other} {
                    puts "moved: $port $delay slack $slack with the project's SDC, $other with [file tail $output]"
                    incr moved
                }
                continue
            }
            # Without the reference register, the clock paths of an output's
            # launch and capture share no pins, so the output loses the
            # common-path credit that the project's SDC gives it. That costs
            # at most the early to late spread of the arrival.
            set difference [expr {$other - $slack}]
            set output_port [expr {[get_property [get_ports $port] direction] eq "output"}]
            set credit [expr {$output_port ? $spread : 0.0}]
            set worst [expr {max($worst, abs($difference))}]
            if {$difference > $tolerance || $difference < -$credit - $tolerance} {
                puts "moved: $port $delay slack $slack with the project's SDC, $other with [file tail $output]"
                incr moved
            }
        }
    }
    puts [format "port slacks of %s against the project's SDC: %d ports, largest difference %.3f ps, outputs allowed %.3f ps less" \
        [file tail $output] [dict size $expected] $worst $spread]
    foreach delay {max min} check {setup hold} {
        set own   [lmap {port delays} $expected { dict get $delays $delay }]
        set other [lmap {port delays} $found { dict get $delays $delay }]
        puts [format "worst port %s slack: %.3f ps with the project's SDC, %.3f ps with %s" $check \
            [tcl::mathfunc::min {*}[lsearch -all -inline -not $own none]] \
            [tcl::mathfunc::min {*}[lsearch -all -inline -not $other none]] [file tail $output]]
    }
    if {$moved} { fail "$moved port slacks moved by more than $tolerance ps" }
    puts "HANDOFF PASS: [file tail $output]"
    exit 0
}

# ----------------------------------------------------------------------------
# Text of the mode, sourced files inlined
# ----------------------------------------------------------------------------

# Each file loses its ruled banner, since the result carries its own.
proc file_lines {path} {
    if {![file readable $path]} { fail "no file $path" }
    set handle [open $path]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    if {[regexp {^# =+$} [lindex $lines 0]] && [regexp {^# =+$} [lindex $lines 2]]} {
        set lines [lrange $lines 3 end]
        while {[llength $lines] && [lindex $lines 0] eq ""} { set lines [lrange $lines 1 end] }
    }
    return $lines
}

set text {}
set inlined {}
set helper_line -1
foreach line [file_lines $source_sdc] {
    if {[regexp {^\s*source\s+(constraints/\S+\.sdc)\s*$} $line -> path]} {
        lappend inlined $path
        lappend text {*}[file_lines $path]
    } elseif {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
        set helper_line [llength $text]
    } else {
        lappend text $line
    }
}
if {$helper_line < 0} { fail "$source_sdc does not source the arrival helper" }

# Clocks whose mean arrival the budgets name
set offsets {}
foreach line $text {
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
        dict set offsets $name $clock
    }
}
if {![dict size $offsets]} { fail "$source_sdc has no at_mean_arrival" }

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/$stage.odb

# The helper measures only once the tree is marked as built. The parasitics
# come before the constraints, in the order of the sign-off's timing.
set ::clock_tree_built 1
read_spef $::env(RESULTS_DIR)/$stage.spef
read_sdc $source_sdc

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
set handle [open $slack_file w]
puts $handle [port_slacks]
close $handle

# The helper times each budget from one register whose clock arrives nearest
# the mean of all, late for an input's setup and an output's hold and early
# for the other two, as derated by the SDC. Those two arrivals are written
# down, so that the file times the ports exactly as the project's does.
proc register_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    foreach line [split $text \n] {
        if {[regexp "^\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $line -> early late]} {
            return [list $early $late]
        }
    }
    fail "no rising $clock arrival at $pin"
}

# The SDC keeps what the helper gave it in its own variables.
set arrivals {}
dict for {name clock} $offsets {
    if {[dict exists $arrivals $clock]} continue
    if {![info exists ::$name]} { fail "the SDC left no $name" }
    set options [set ::$name]
    set mean [mean_clock_arrival $clock]
    set at [lsearch -exact $options -reference_pin]
    if {$at < 0 || ![string is double -strict $mean] || $mean <= 0} {
        fail "no register arrival of $clock at the $corner corner"
    }
    set pin [get_full_name [lindex $options $at+1]]
    lassign [register_arrival $pin $clock] early late
    dict set arrivals $clock [list $early $late $mean $pin]
    puts [format "%-8s at %s: early %.3f ps, late %.3f ps, mean of all registers %.3f ps, %s corner" \
        $clock $pin $early $late $mean $corner]
}

# ----------------------------------------------------------------------------
# Standalone text
# ----------------------------------------------------------------------------

set mode [lindex [split [file rootname [file tail $source_sdc]] _] end]
set arrival_lines [list \
    "# Clock arrival at the register that stands for the mean of each clock's" \
    "# registers, early and late with this file's derates, on the final layout" \
    "# at the $corner corner, in ps. The port budgets count from it."]
set width [tcl::mathfunc::max {*}[lmap clock [dict keys $arrivals] { string length $clock }]]
dict for {clock values} $arrivals {
    lassign $values early late mean pin
    set pad [string repeat " " [expr {$width - [string length $clock]}]]
    lappend arrival_lines "" [format "# %s at %s (mean of all registers %.1f ps)" $clock $pin $mean] \
        [format "set early_arrival(%s)%s %.3f" $clock $pad $early] \
        [format "set late_arrival(%s)%s  %.3f" $clock $pad $late]
}

set body {}
set index 0
foreach line $text {
    if {$index == $helper_line} { lappend body {*}$arrival_lines }
    incr index
    if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent name clock]} {
        lappend body "${indent}set $name {-clock $clock}"
        continue
    }
    foreach name [dict keys $offsets] {
        if {[string first "\{*\}\$$name " $line] < 0} continue
        set clock [dict get $offsets $name]
        if {![regexp {^(\s*(set_input_delay|set_output_delay)\s+\{\*\}\$\w+\s+-(max|min)\s+)(\S+)(\s.*)$} \
                $line -> head command delay value tail] || ![string is double -strict $value]} {
            fail "cannot read the budget in: $line"
        }
        # An input's setup and an output's hold take the late arrival. The
        # arrival adds to an input's delay and comes off an output's.
        set input [expr {$command eq "set_input_delay"}]
        set edge [expr {($delay eq "max") == $input ? "late" : "early"}]
        set sign [expr {$input ? "+" : "-"}]
        set line "$head\[expr \{$value $sign \$${edge}_arrival($clock)\}\]$tail"
    }
    if {![regexp {^\s*#} $line] && [regexp {at_mean_arrival|mean_clock_arrival|\ysource\y} $line]} {
        fail "left unresolved: $line"
    }
    lappend body $line
}
if {$helper_line >= [llength $text]} { lappend body {*}$arrival_lines }
lappend body "" \
    "# The block is routed, so its clocks are propagated." \
    "set_propagated_clock \[all_clocks\]"

set sources [join [concat [list $source_sdc] $inlined] " and "]
set commit $::env(HANDOFF_COMMIT)
set run    $::env(HANDOFF_RUN)
set rule   "# [string repeat = 76]"
set header [list $rule "# [file tail $output] : $mode mode at the $corner corner, standalone" $rule "" \
    "# Generated by scripts/handoff_sdc.tcl from $sources," \
    "# with the mean clock arrivals measured on the final layout of run $run" \
    "# (commit $commit). Change the constraints there, not here." ""]

file mkdir [file dirname $output]
set handle [open $output w]
puts $handle [join [concat $header $body] \n]
close $handle
puts "wrote $output"
