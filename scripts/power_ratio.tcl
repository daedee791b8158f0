#!/usr/bin/env tclsh
# ============================================================================
# power_ratio.tcl : idle to full-load standard-cell power
# ============================================================================

# Usage:
#   tclsh scripts/power_ratio.tcl windows ARGS.f RUN.log...
#     checks that the workload runs passed and agree on their windows, and
#     writes the first run's windows as plusargs
#   tclsh scripts/power_ratio.tcl judge LEVEL.tsv...
#     adds the levels' power per window and judges the ratio

set ratio_limit    15.0
set annotation_min 50.0

# The simulators may schedule the testbench's drives a few cycles apart, so
# runs agree on a window when its ends lie within 50 ns. The testbench keeps
# 200 ns between the full-load window and each end of the passes.
set window_slack_ns 50

proc give_up {message} {
    puts "POWER FAIL: $message"
    exit 1
}

proc read_file {path} {
    if {![file readable $path]} { give_up "no $path" }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# ----------------------------------------------------------------------------
# Windows of the workload run
# ----------------------------------------------------------------------------

proc windows {args_file logs} {
    set figures {idle_from_ns idle_to_ns full_from_ns full_to_ns}
    set agreed {}
    foreach log $logs {
        set text [read_file $log]
        if {![regexp -line {^BENCH PASS$} $text] || [regexp -line {^BENCH FAIL} $text]} {
            give_up "the workload run did not pass, see $log"
        }
        set values {}
        foreach name $figures {
            if {![regexp -line "^FIGURE $name (\\d+)" $text -> value]} {
                give_up "the workload run printed no $name, see $log"
            }
            lappend values $value
        }
        if {$agreed eq {}} {
            set agreed $values
            continue
        }
        foreach first $agreed value $values {
            if {abs($value - $first) > $::window_slack_ns} {
                give_up "the workload runs disagree on the windows: $agreed against $values in $log"
            }
        }
    }
    lassign $agreed idle_from idle_to full_from full_to
    if {$idle_to <= $idle_from || $full_to <= $full_from || $full_from < $idle_to} {
        give_up "windows out of order: idle $idle_from to $idle_to ns, full $full_from to $full_to ns"
    }
    set channel [open $args_file w]
    puts $channel "+window=idle:$idle_from:$idle_to +window=full:$full_from:$full_to"
    close $channel
    puts "windows: idle $idle_from to $idle_to ns, full load $full_from to $full_to ns"
}

# ----------------------------------------------------------------------------
# Ratio
# ----------------------------------------------------------------------------

proc judge {tables} {
    set power [dict create idle 0.0 full 0.0]
    set failures {}
    puts [format "%-6s %-30s %12s %12s" window scope "power (mW)" "annotated"]
    foreach table $tables {
        set lines {}
        foreach line [split [string trim [read_file $table]] \n] {
            if {![string match #* $line]} { lappend lines $line }
        }
        if {[llength $lines] < 3} { give_up "$table holds no results" }
        foreach line [lrange $lines 1 end] {
            lassign [split $line \t] window scope standard sequential combinational clock annotated
            dict set power $window [expr {[dict get $power $window] + $standard}]
            puts [format "%-6s %-30s %12.3f %11.1f%%" $window $scope [expr {1000.0 * $standard}] $annotated]
            if {$annotated < $::annotation_min} {
                lappend failures "$window activity annotates only $annotated% of $scope"
            }
        }
    }

    set idle [dict get $power idle]
    set full [dict get $power full]
    if {$full <= 0.0} { give_up "no full-load power" }
    set ratio [expr {100.0 * $idle / $full}]
    puts ""
    puts [format "idle %.3f mW, full load %.3f mW, ratio %.1f%%, limit %.0f%%" \
              [expr {1000.0 * $idle}] [expr {1000.0 * $full}] $ratio $::ratio_limit]
    puts "FIGURE power_idle_mw [format %.3f [expr {1000.0 * $idle}]]"
    puts "FIGURE power_full_mw [format %.3f [expr {1000.0 * $full}]]"
    puts "FIGURE power_idle_full_pct [format %.2f $ratio]"
    if {$ratio > $::ratio_limit} {
        lappend failures "idle power is [format %.1f $ratio]% of full load"
    }
    if {[llength $failures]} {
        puts "POWER FAIL: [join $failures {, }]"
        exit 1
    }
    puts "POWER PASS"
}

set arguments [lassign $argv command]
switch -- $command {
    windows { windows [lindex $arguments 0] [lrange $arguments 1 end] }
    judge   { judge $arguments }
    default {
        puts stderr "usage: power_ratio.tcl windows RUN.log ARGS.f | judge LEVEL.tsv..."
        exit 2
    }
}
