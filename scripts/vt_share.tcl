#!/usr/bin/env tclsh
# ============================================================================
# vt_share.tcl : SLVT share per level and partition utilization
# ============================================================================

# Usage: tclsh scripts/vt_share.tcl PARTITION.def TOP.def
# Cells are the kit's standard cells less fill, decap and tap cells. The
# utilization counts every standard cell but fill and decap over the rows.

set slvt_limit  35.0
set util_limit  60.0
set partition   ecr_canceller

if {[llength $argv] != 2} {
    puts stderr "usage: vt_share.tcl PARTITION.def TOP.def"
    exit 2
}
lassign $argv partition_def top_def
set failures 0

proc fail {message} {
    puts "FAIL  $message"
    incr ::failures
}

# ----------------------------------------------------------------------------
# Cell classes and sizes from the kit's LEF
# ----------------------------------------------------------------------------

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set cells {}
set site_height 0.27
foreach lef [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef] {
    set channel [open $lef]
    set macro ""
    set class ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
            set class ""
            continue
        }
        if {[regexp {^SITE\s+asap7sc7p5t} $line]} {
            set macro ""
            continue
        }
        if {$macro eq "" && [regexp {^\s*SIZE\s+[\d.]+\s+BY\s+([\d.]+)} $line -> height]} {
            set site_height $height
        }
        if {$macro eq ""} continue
        regexp {^\s*CLASS\s+([^;]+?)\s*;} $line -> class
        if {[regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
            dict set cells $macro [list $class [expr {$width * $height}]]
            set macro ""
        }
    }
    close $channel
}

# ----------------------------------------------------------------------------
# Components and rows of one DEF
# ----------------------------------------------------------------------------

# Returns a dict: counts by Vt, cell area, row area, and instances of masters
# outside the kit.
proc survey {def} {
    if {![file readable $def]} {
        fail "no DEF $def"
        return {}
    }
    set result [dict create SL 0 L 0 R 0 other 0 area 0.0 rows 0.0 outside {}]
    set dbu 1000.0
    set in_components 0
    set channel [open $def]
    while {[gets $channel line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
            set dbu [expr {double($units)}]
        } elseif {[regexp {^ROW\s+\S+\s+\S+\s+\S+\s+\S+\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)} $line -> across up step]} {
            dict set result rows [expr {[dict get $result rows] + $across * $up * $step / $dbu * $::site_height}]
        } elseif {[regexp {^COMPONENTS\s} $line]} {
            set in_components 1
        } elseif {[regexp {^END COMPONENTS} $line]} {
            set in_components 0
        } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
            if {![dict exists $::cells $master]} {
                dict update result outside outside { dict incr outside $master }
                continue
            }
            lassign [dict get $::cells $master] class area
            if {$class eq "CORE SPACER"} continue
            dict set result area [expr {[dict get $result area] + $area}]
            if {$class eq "CORE WELLTAP"} continue
            if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} { set vt other }
            dict incr result $vt
        }
    }
    close $channel
    return $result
}

proc total {counts} {
    expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R] + [dict get $counts other]}
}

proc share {slvt all} {
    if {$all == 0} { return 100.0 }
    expr {100.0 * $slvt / $all}
}

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

set bottom [survey $partition_def]
set top    [survey $top_def]
if {$bottom eq {} || $top eq {}} {
    puts "VT FAIL: a level could not be read"
    exit 1
}

set copies 0
dict for {master number} [dict get $top outside] {
    if {$master eq $partition} { set copies $number }
}
if {$copies == 0} { fail "the top DEF places no $partition" }

puts [format "%-20s %8s %8s %8s %8s %7s %6s" level cells SLVT LVT RVT SLVT% limit]
set levels [list $partition $bottom 1 ecr_top $top 1]
foreach {name counts weight} $levels {
    set all [total $counts]
    set value [share [dict get $counts SL] $all]
    puts [format "%-20s %8d %8d %8d %8d %6.1f%% %5.0f%%" $name $all [dict get $counts SL] \
              [dict get $counts L] [dict get $counts R] $value $slvt_limit]
    if {$all == 0} { fail "$name has no standard cells" }
    if {$value > $slvt_limit} { fail "$name SLVT share [format %.1f $value]% over $slvt_limit%" }
    puts "FIGURE slvt_pct_$name [format %.2f $value]"
}

set block_all  [expr {[total $top] + $copies * [total $bottom]}]
set block_slvt [expr {[dict get $top SL] + $copies * [dict get $bottom SL]}]
set block      [share $block_slvt $block_all]
puts [format "%-20s %8d %8d %8s %8s %6.1f%% %5.0f%%" "block ($copies + 1)" $block_all $block_slvt - - \
          $block $slvt_limit]
puts "FIGURE slvt_pct_block [format %.2f $block]"
if {$block > $slvt_limit} { fail "block SLVT share [format %.1f $block]% over $slvt_limit%" }

# ----------------------------------------------------------------------------
# Partition utilization
# ----------------------------------------------------------------------------

set rows [dict get $bottom rows]
if {$rows <= 0} {
    fail "$partition has no rows"
} else {
    set utilization [expr {100.0 * [dict get $bottom area] / $rows}]
    puts ""
    puts [format "%s utilization %.1f%% (%.0f um2 of cells in %.0f um2 of rows), limit %.0f%%" \
              $partition $utilization [dict get $bottom area] $rows $util_limit]
    puts "FIGURE utilization_pct_$partition [format %.2f $utilization]"
    if {$utilization > $util_limit} {
        fail "$partition utilization [format %.1f $utilization]% over $util_limit%"
    }
}

foreach {name counts weight} $levels {
    dict for {master number} [dict get $counts outside] {
        if {$master ne $partition && ![string match fakeram7_* $master]} {
            fail "$name: $number instances of $master, which is no kit cell or known macro"
        }
    }
}

if {$failures} {
    puts "VT FAIL: $failures misses"
    exit 1
}
puts "VT PASS"
