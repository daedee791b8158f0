# ============================================================================
# scan_swap.tcl : replace plain flops by their scan twins
# ============================================================================

# Every DFFHQN becomes the SDFH of the same drive and threshold, with its scan
# enable on the scan_en port. The scan inputs stay open until the chains are
# stitched after global placement. Flops whose names match SCAN_KEEP_PLAIN
# (synchronizers) stay as they are.

set block [ord::get_db_block]
set db    [ord::get_db]

set keep_plain {}
if {[info exists ::env(SCAN_KEEP_PLAIN)]} { set keep_plain $::env(SCAN_KEEP_PLAIN) }

# Scan enable net
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} { error "scan swap: the design has no scan_en port" }
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set swapped 0
set plain   0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive vt]} continue

    set name [$inst getName]
    set kept 0
    foreach pattern $keep_plain {
        if {[string match $pattern $name]} { set kept 1 }
    }
    if {$kept} {
        incr plain
        continue
    }

    set twin [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} { error "scan swap: no scan twin for [[$inst getMaster] getName]" }

    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_en
    incr swapped
}

puts "scan swap: $swapped flops swapped, $plain kept plain"
