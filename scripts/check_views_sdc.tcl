# ============================================================================
# check_views_sdc.tcl : one hand-off SDC read onto the final netlist
# ============================================================================

set level   $::env(VIEWS_LEVEL)
set folder  $::env(VIEWS_DIR)
set mode    $::env(VIEWS_MODE)
set corner  $::env(VIEWS_CORNER)
set macros  $::env(VIEWS_MACROS)
set sdc     $folder/${level}_${mode}_$corner.sdc
set name    [file tail $sdc]
set netlist $folder/$level.v
set kit     $::env(FLOW_HOME)/platforms/asap7
set process [dict get {slow SS typical TT fast FF} $corner]

set failed 0
set items  0

proc give_up {message} {
    global name
    puts "FAIL  $name: $message"
    puts "VIEWS FAIL $name: the check could not run"
    exit 1
}

# One item passes with a single line, or fails with a line for each fault.
proc judge {item faults} {
    global name failed items
    incr items
    if {![llength $faults]} {
        puts "PASS  $name: $item"
        return
    }
    incr failed
    foreach fault $faults {
        puts "FAIL  $name: $fault"
    }
}

# ----------------------------------------------------------------------------
# Views of this corner
# ----------------------------------------------------------------------------

# Kit cells of the three threshold voltages, the rings, and the partitions'
# own views where the level holds them
set lefs [list $kit/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
    lappend lefs $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $kit/lef/fakeram7_2048x39.lef

# The kit's releases as the platform names them. SIMPLE RVT FF has a second
# name for the same file, which would be read twice.
set libs {}
foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach vt {LVT RVT SLVT} {
        set found [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_$release.lib*]
        if {[llength $found] != 1} { give_up "[llength $found] kit libraries for $family $vt at $process" }
        lappend libs {*}$found
    }
}
lappend libs $kit/lib/NLDM/fakeram7_2048x39.lib

foreach macro $macros {
    lappend lefs $folder/$macro.lef
    lappend libs $folder/${macro}_$corner.lib
}

foreach file [list $sdc $netlist {*}$lefs {*}$libs] {
    if {![file readable $file]} { give_up "no $file" }
}

# ----------------------------------------------------------------------------
# Source commands
# ----------------------------------------------------------------------------

# A hand-off SDC stands alone. Any source command in it, wherever it stands on
# its line, fails.
set channel [open $sdc]
set lines [split [read $channel] \n]
close $channel
set faults {}
set number 0
foreach line $lines {
    incr number
    if {[regexp {^\s*#} $line]} continue
    if {[regexp {(^|[;\[\{])\s*source\M} $line]} {
        lappend faults "line $number sources a file: [string trim $line]"
    }
}
judge "no source command in [llength $lines] lines" $faults

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The whole session's output is kept, so that every warning can be judged.
utl::teeStringBegin
foreach lef $lefs {
    if {[catch {read_lef $lef} message]} {
        utl::teeStringEnd
        give_up "[file tail $lef] could not be read: $message"
    }
}
foreach lib $libs {
    if {[catch {read_liberty $lib} message]} {
        utl::teeStringEnd
        give_up "[file tail $lib] could not be read: $message"
    }
}
if {[catch {read_verilog $netlist; link_design $level} message]} {
    utl::teeStringEnd
    give_up "$level.v could not be read and linked: $message"
}

# ----------------------------------------------------------------------------
# Constraints with object queries recorded
# ----------------------------------------------------------------------------

# Each query is run again for each of its patterns on its own, so that a
# pattern that matches nothing is found even where others in the list match.
set finders {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs
             get_port get_pin get_cell get_net get_clock get_lib_cell get_lib_pin get_lib}
set empty    {}
set queries  0
set sourced  {}

proc record_query {finder arguments} {
    global empty queries
    set options  {}
    set patterns {}
    set objects  0
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in {-filter -hsc -of_objects}} {
            if {$word eq "-of_objects"} { set objects 1 }
            lappend options $word [lindex $arguments [incr index]]
        } elseif {[string match -* $word]} {
            if {$word ne "-quiet"} { lappend options $word }
        } else {
            lappend patterns {*}$word
        }
    }
    incr queries
    if {$objects || ![llength $patterns]} {
        if {![llength [::views_real_$finder -quiet {*}$options {*}$patterns]]} {
            lappend empty "$finder $arguments"
        }
        return
    }
    foreach pattern $patterns {
        if {[regexp {^_[0-9a-f]+_p_} $pattern]} continue
        if {![llength [::views_real_$finder -quiet {*}$options [list $pattern]]]} {
            lappend empty "$finder $pattern[expr {[llength $options] ? " ($options)" : ""}]"
        }
    }
}

foreach finder $finders {
    if {[info commands ::$finder] eq ""} continue
    rename ::$finder ::views_real_$finder
    proc ::$finder {args} [string map [list @FINDER@ $finder] {
        record_query @FINDER@ $args
        uplevel 1 [list ::views_real_@FINDER@ {*}$args]
    }]
}
rename ::source ::views_real_source
proc ::source {args} {
    lappend ::sourced $args
    uplevel 1 [list ::views_real_source {*}$args]
}

set error [catch {read_sdc $sdc} message]

rename ::source ""
rename ::views_real_source ::source
foreach finder $finders {
    if {[info commands ::views_real_$finder] eq ""} continue
    rename ::$finder ""
    rename ::views_real_$finder ::$finder
}
set text [utl::teeStringEnd]

judge "read_sdc read every line" [expr {$error ? [list "read_sdc stopped: $message"] : {}}]
judge "no file sourced while reading" [lmap call $sourced { string cat "sourced $call" }]
judge "each pattern of $queries object queries matched" [lmap query $empty { string cat "$query matches nothing" }]

# ----------------------------------------------------------------------------
# Warnings
# ----------------------------------------------------------------------------

# Fill, decap and tap cells have no Liberty view, so the link warns of each
# such master. Those warnings are expected, but a logic cell without one fails.
set physical 0
set faults {}
foreach line [split $text \n] {
    if {![regexp -nocase {^\[?(warning|error)} $line -> kind]} continue
    if {[regexp {LEF master (\S+) has no liberty cell} $line -> master]} {
        set found [[ord::get_db] findMaster $master]
        if {$found ne "NULL" && [$found getType] in {CORE_SPACER CORE_WELLTAP}} {
            incr physical
            continue
        }
    }
    lappend faults "[string tolower $kind]: $line"
}
judge "no warning while reading ($physical on physical-only masters without Liberty)" $faults

# ----------------------------------------------------------------------------
# Clocks and endpoints
# ----------------------------------------------------------------------------

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
judge "clocks defined: [join $clocks {, }]" \
    [expr {[llength $clocks] ? {} : [list "no clock is defined"]}]

# check_setup answers 1 when it finds no gap. Any line of its report other than
# the count and the endpoints is a warning of its own, and fails apart.
# A message named in VIEWS_ALLOWED is counted and not failed. The layout
# tool's make include names each with its reason.
set allowed [expr {[info exists ::env(VIEWS_ALLOWED)] ? $::env(VIEWS_ALLOWED) : {}}]
set clean [with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }]
set faults {}
set others {}
set passed {}
set count  0
set listed 0
foreach line [split $report \n] {
    if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> count]} continue
    set known [lsearch -inline -all -exact $allowed [lindex [regexp -inline {[A-Z]+-[0-9]+} $line] 0]]
    if {[llength $known] && [lindex $known 0] ne ""} {
        lappend passed [lindex $known 0]
        continue
    }
    if {[regexp {^\s+(\S+)$} $line -> endpoint]} {
        incr listed
        if {$listed <= 40} { lappend faults "unconstrained endpoint $endpoint" }
    } elseif {[string trim $line] ne ""} {
        lappend others "check_setup: [string trim $line]"
    }
}
if {$listed > 40} { lappend faults "and [expr {$listed - 40}] more unconstrained endpoints" }
if {$count != $listed} { lappend faults "check_setup counts $count unconstrained endpoints and lists $listed" }
if {!$clean && ![llength $faults]} { lappend faults "check_setup finds a gap without naming an endpoint" }
judge "no unconstrained endpoint" $faults
set note [expr {[llength $passed] ? " ([llength $passed] allowed: [join [lsort -unique $passed] {, }])" : ""}]
judge "no other warning of check_setup$note" $others

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failed} {
    puts "VIEWS FAIL $name: $failed of $items items failed"
    exit 1
}
puts "VIEWS PASS $name: $items items"
