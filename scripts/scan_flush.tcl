#!/usr/bin/env tclsh
# ============================================================================
# scan_flush.tcl : scan flop count and shift length for flush
# ============================================================================

# Usage: tclsh scripts/scan_flush.tcl TOP ARGS.f NETLIST...
# Writes the plusargs of scripts/scan_flush.sv: the number of scan flops under
# TOP, spare flops left out, and a shift long enough for one chain that holds
# them all.

if {[llength $argv] < 3} {
    puts stderr "usage: scan_flush.tcl TOP ARGS.f NETLIST..."
    exit 2
}
set netlists [lassign $argv top args_file]

# ----------------------------------------------------------------------------
# Instances of each module
# ----------------------------------------------------------------------------

set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri}
set modules {}
foreach netlist $netlists {
    if {![file readable $netlist]} {
        puts "FLUSH FAIL: no netlist $netlist"
        exit 1
    }
    set channel [open $netlist]
    set module ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*module\s+([^\s(]+)} $line -> module]} {
            dict set modules $module {}
            continue
        }
        if {$module eq ""} continue
        if {[regexp {^\s*endmodule} $line]} {
            set module ""
            continue
        }
        # Spare cells (spare_gNN_) stay off the chains, so they are not counted.
        if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\S+)\s*\(} $line -> master instance] && $master ni $keywords} {
            if {[regexp {^\\?spare_g[0-9]+_} $instance]} continue
            set masters [dict get $modules $module]
            dict incr masters $master
            dict set modules $module $masters
        }
    }
    close $channel
}

if {![dict exists $modules $top]} {
    puts "FLUSH FAIL: module $top is in none of the netlists"
    exit 1
}

# ----------------------------------------------------------------------------
# Scan flops under the top
# ----------------------------------------------------------------------------

proc scan_flops {name} {
    set count 0
    dict for {master number} [dict get $::modules $name] {
        if {[string match SDF* $master]} {
            incr count $number
        } elseif {[dict exists $::modules $master]} {
            incr count [expr {$number * [scan_flops $master]}]
        }
    }
    return $count
}

set flops [scan_flops $top]
if {$flops == 0} {
    puts "FLUSH FAIL: no scan flop under $top"
    exit 1
}
dict for {name masters} $modules {
    puts [format "%-16s %6d scan flops" $name [scan_flops $name]]
}

set channel [open $args_file w]
puts $channel "+flops=$flops +cycles=[expr {$flops + 64}]"
close $channel
