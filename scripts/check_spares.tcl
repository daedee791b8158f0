# ============================================================================
# check_spares.tcl : spare cell groups of a placed or routed level
# ============================================================================

# SPARES_LEFS lists the LEF files, the technology first, and SPARES_DEF names
# the level's DEF. SPARES_CSV, if set, receives the list of spare cells.
# SPARES_USED, if set, names a metal-only ECO's list of the pins of the
# spares it used (instance,pin,net).

set limit_distance  40.0
set limit_share_min 0.5
set limit_share_max 2.0

set failed 0
set items  0

proc give_up {message} {
    puts "FAIL  $message"
    puts "SPARES FAIL: the check could not run"
    exit 1
}

# One item passes with a single line, or fails with a line for each fault,
# the first ten of them.
proc judge {item faults} {
    global failed items
    incr items
    if {![llength $faults]} {
        puts "PASS  $item"
        return
    }
    incr failed
    foreach fault [lrange $faults 0 9] {
        puts "FAIL  $fault"
    }
    if {[llength $faults] > 10} { puts "FAIL  [expr {[llength $faults] - 10}] more like these" }
}

proc figure {name value} {
    puts "FIGURE $name $value"
}

# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

foreach name {SPARES_LEFS SPARES_DEF} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { give_up "$name is not set" }
}
set lefs $::env(SPARES_LEFS)
set def  $::env(SPARES_DEF)
set used_list [expr {[info exists ::env(SPARES_USED)] ? [string trim $::env(SPARES_USED)] : ""}]
foreach file [concat $lefs $def $used_list] {
    if {![file readable $file]} { give_up "no file $file" }
}

# A warning while reading, such as a cell that no LEF holds, fails too.
foreach file [concat $lefs $def] {
    set command [expr {$file eq $def ? "read_def" : "read_lef"}]
    utl::teeStringBegin
    set error [catch {$command $file} message]
    set text [utl::teeStringEnd]
    if {$error} { give_up "[file tail $file] could not be read: $message" }
    foreach line [split $text \n] {
        if {[regexp {^\[(WARNING|ERROR)} $line]} { give_up "[file tail $file]: $line" }
    }
}

set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} { give_up "[file tail $def] holds no design" }
if {![llength [$block getInsts]]} { give_up "[file tail $def] has no COMPONENTS" }
if {![llength [$block getNets]]} { give_up "[file tail $def] has no NETS" }
set dbu [expr {double([$block getDbUnitsPerMicron])}]

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        give_up "[$inst getName] is not placed, so no distance can be measured"
    }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Spare cells carry the prefix spare_gNN_, where NN numbers the group. The
# functional cells are the other standard cells, without taps, ties, fill
# and decaps.
proc functional {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
    expr {![regexp {^(TAPCELL|TIE|FILLER|DECAP)} [$master getName]]}
}

# The DB escapes brackets and the like in names, which lists of nets and
# instances write plain.
proc plain {name} {
    regsub -all {\\(.)} $name {\1}
}

# A group belongs to the region of its cells' placement group, or to the rest
# of the core, which the figures call core.
proc area_of {inst} {
    set group [$inst getGroup]
    if {$group eq "NULL" || [$group getRegion] eq "NULL"} { return core }
    [$group getRegion] getName
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Cell family of a master: NAND2x1_ASAP7_75t_L is NAND2. XNOR2 serves as XOR2.
proc family {master} {
    if {![regexp {^([A-Z0-9]+)x(p?[0-9]+)} $master -> family]} { return $master }
    expr {$family eq "XNOR2" ? "XOR2" : $family}
}

set spares     {}
set groups     {}
set unnamed    {}
set cells      {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name]} {
        if {![regexp {^spare_(g[0-9]+)_} $name -> group]} {
            lappend unnamed $name
            continue
        }
        lappend spares $inst
        dict lappend groups $group $inst
    } elseif {[functional $inst]} {
        lappend cells $inst
    }
}
if {![llength $cells]} { give_up "[file tail $def] has no functional standard cells" }

set count [llength $spares]
figure spare_cells  $count
figure spare_groups [dict size $groups]
judge "$count spare cells in [dict size $groups] [expr {[dict size $groups] == 1 ? "group" : "groups"}], each named spare_gNN_" \
    [concat [expr {$count ? {} : [list "no spare cells in [file tail $def]"]}] \
            [lmap name $unnamed { string cat "$name has no group number in its name" }]]

# ----------------------------------------------------------------------------
# Used spares
# ----------------------------------------------------------------------------

# The list names every pin of each spare that an ECO used, with the net the
# pin must be on (none if it is left open). Rows of functional cells are left
# to other checks. From here on a used spare counts as a functional cell, and
# only the unused ones count as spares.
set used {}
if {$used_list ne ""} {
    set list_name [file tail $used_list]
    set by_name {}
    foreach inst $spares { dict set by_name [plain [$inst getName]] $inst }

    set channel [open $used_list]
    set lines [split [string map [list \r ""] [read $channel]] \n]
    close $channel
    if {[string trim [lindex $lines 0]] ne "instance,pin,net"} {
        give_up "$list_name does not begin with the header instance,pin,net"
    }
    set rows   {}
    set faults {}
    set others 0
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        if {[string trim $line] eq ""} continue
        set fields [lmap field [split $line ,] { plain [string trim $field] }]
        if {[llength $fields] != 3} { give_up "$list_name line $number has [llength $fields] fields, not 3" }
        lassign $fields name pin net
        if {![string match spare_* $name]} {
            incr others
            continue
        }
        if {![dict exists $by_name $name]} {
            lappend faults "$list_name line $number names spare $name, which [file tail $def] does not hold"
        } elseif {[dict exists $rows $name $pin]} {
            lappend faults "$list_name line $number lists $name/$pin a second time"
        } else {
            dict set rows $name $pin $net
        }
    }
    puts "NOTE  $list_name: [dict size $rows] used spares, $others [expr {$others == 1 ? "row" : "rows"}] of functional cells left to other checks"
    judge "every spare in $list_name held by [file tail $def], each pin listed once" $faults

    # Each pin of a used spare must be listed and on its listed net.
    dict for {name pins} $rows {
        set inst [dict get $by_name $name]
        dict set used [$inst getName] 1
        set listed [dict size $pins]
        set faults {}
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set pin [$mterm getName]
            set net [$iterm getNet]
            set actual [expr {$net eq "NULL" ? "" : [plain [$net getName]]}]
            set where [expr {$net eq "NULL" ? "on no net" : "on $actual"}]
            if {![dict exists $pins $pin]} {
                lappend faults "used spare $name pin $pin is $where and not in $list_name"
                continue
            }
            set wanted [dict get $pins $pin]
            dict unset pins $pin
            if {$actual ne $wanted} {
                lappend faults "used spare $name pin $pin is $where, listed on [expr {$wanted eq "" ? "no net" : $wanted}]"
            }
        }
        foreach pin [dict keys $pins] {
            lappend faults "used spare $name has no pin $pin, which $list_name lists"
        }
        judge "used spare $name wired as listed, $listed pins" $faults
    }
}

set free   {}
set drawn  {}
foreach inst $spares {
    if {[dict exists $used [$inst getName]]} {
        regexp {^spare_(g[0-9]+)_} [$inst getName] -> group
        dict set drawn $group 1
        if {[functional $inst]} { lappend cells $inst }
    } else {
        lappend free $inst
    }
}
if {$used_list ne ""} {
    figure spare_cells_used   [dict size $used]
    figure spare_cells_unused [llength $free]
    figure spare_groups_used  [dict size $drawn]
    puts "NOTE  the [dict size $used] used spares count as functional cells, and only the [llength $free] unused ones as spares"
}

set area 0.0
foreach inst $free {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}
figure spare_area_um2 [format %.1f $area]

# ----------------------------------------------------------------------------
# Share
# ----------------------------------------------------------------------------

set share [expr {100.0 * [llength $free] / [llength $cells]}]
figure spare_share_pct [format %.2f $share]
figure functional_cells [llength $cells]
set item [format "share %.2f%% of %d functional cells, within %.1f%% to %.1f%%" \
    $share [llength $cells] $limit_share_min $limit_share_max]
if {$share > $limit_share_max} {
    judge $item [list [format "share %.2f%% of %d functional cells is over %.1f%%" $share [llength $cells] $limit_share_max]]
} elseif {$share < $limit_share_min} {
    judge $item [list [format "share %.2f%% of %d functional cells is under %.1f%%" $share [llength $cells] $limit_share_min]]
} else {
    judge $item {}
}

# ----------------------------------------------------------------------------
# Mix of each group
# ----------------------------------------------------------------------------

# One set is two inverters (one of them the select inverter of the AO22 mux),
# a buffer, NAND2, NOR2, AOI22, OAI22, XOR2 or XNOR2, AO22 and a scan flop.
# A tie cell drives the inputs of the group.
set needed {INV 2 BUF 1 NAND2 1 NOR2 1 AOI22 1 OAI22 1 XOR2 1 AO22 1 SDFH 1}

# Count by type, in the order of the set: 2 INV, 1 BUF
proc holding {found} {
    global needed
    set parts {}
    foreach kind [concat [dict keys $needed] [lsort [dict keys $found]]] {
        if {![dict exists $found $kind]} continue
        lappend parts "[dict get $found $kind] $kind"
        dict unset found $kind
    }
    join $parts {, }
}

# Groups that an ECO drew on are reported with what they still hold, and the
# full mix is asked only of the groups left whole.
set faults {}
set least  ""
set most   ""
dict for {group members} $groups {
    set found {}
    set spent {}
    foreach inst $members {
        set kind [family [[$inst getMaster] getName]]
        if {[dict exists $used [$inst getName]]} { dict incr spent $kind } else { dict incr found $kind }
    }
    if {$used_list ne ""} {
        set left [tcl::mathop::+ 0 {*}[dict values $found]]
        set gone [tcl::mathop::+ 0 {*}[dict values $spent]]
        puts [format "NOTE  group %s (%s): %d unused (%s), %s" $group [area_of [lindex $members 0]] \
            $left [holding $found] [expr {$gone ? "$gone used ([holding $spent])" : "none used"}]]
    }
    if {![dict exists $found TIELO] && ![dict exists $found TIEHI] &&
        ![dict exists $spent TIELO] && ![dict exists $spent TIEHI]} {
        lappend faults "group $group has no tie cell"
    }
    if {[dict size $spent]} continue
    set sets ""
    dict for {kind number} $needed {
        set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
        if {$have < $number} {
            lappend faults "group $group lacks [expr {$number > 1 ? "$number of " : ""}]$kind, it holds $have"
        }
        set these [expr {$have / $number}]
        if {$sets eq "" || $these < $sets} { set sets $these }
    }
    if {$least eq "" || $sets < $least} { set least $sets }
    if {$most eq "" || $sets > $most} { set most $sets }
}
set whole [expr {$used_list eq "" ? "every group" : "every group left whole"}]
if {$least eq "" && $used_list eq ""} {
    judge "every group holds the full mix" [list "no group to judge"]
} elseif {$least eq ""} {
    judge "no group left whole, so no full mix to judge" $faults
} else {
    judge "$whole holds the full mix, [expr {$least == $most ? $least : "$least to $most"}] [expr {$most == 1 ? "set" : "sets"}] each" $faults
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

proc tie_driven {net} {
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match spare_* [$driver getName]] && [string match TIE* [[$driver getMaster] getName]]} { return 1 }
    }
    return 0
}

# A spare wired into the logic but missing from the list fails here.
set unlisted [expr {$used_list eq "" ? "" : ", and $list_name does not list the cell"}]
set open_inputs   {}
set used_outputs  {}
set free_clocks   {}
foreach inst $free {
    if {[string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin "[$inst getName]/[$mterm getName]"
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
            if {![tie_driven $net]} {
                set where [expr {$net eq "NULL" ? "on no net" : "on [$net getName]"}]
                if {[$mterm getName] eq "CLK"} {
                    lappend free_clocks "spare flop clock $pin is $where, not on a spare tie net$unlisted"
                } else {
                    lappend open_inputs "spare input $pin is $where, not on a spare tie net$unlisted"
                }
            }
        } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            lappend used_outputs "spare output $pin drives [$net getName]$unlisted"
        }
    }
}
set spare_words [expr {$used_list eq "" ? "spare" : "unused spare"}]
judge "every $spare_words input on a net of a spare tie cell" $open_inputs
judge "every $spare_words output open" $used_outputs
judge "every $spare_words flop clock on a net of a spare tie cell" $free_clocks

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# After an ECO a group is placed at the centre of its unused cells, and one
# left with its tie cell alone no longer counts.
set group_words [expr {$used_list eq "" ? "spare group" : "group of unused spares"}]
set points  {}
set placed  {}
set faults  {}
dict for {group members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    set areas {}
    set left  {}
    set gates 0
    foreach inst $members {
        dict incr areas [area_of $inst]
        if {[dict exists $used [$inst getName]]} continue
        lappend left $inst
        if {![string match TIE* [[$inst getMaster] getName]]} { incr gates }
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    if {[dict size $areas] > 1} { lappend faults "group $group spans [join [dict keys $areas] {, }]" }
    if {$used_list ne "" && !$gates} continue
    set area [lindex [dict keys $areas] 0]
    dict set placed $group $area
    dict set points $group [list [expr {$sum_x / [llength $left]}] [expr {$sum_y / [llength $left]}]]
}
set regions [lmap region [$block getRegions] { $region getName }]
foreach region $regions {
    if {$region ni [dict values $placed]} { lappend faults "region $region holds no $group_words" }
}
if {[llength $regions]} {
    judge "every placement region holds a $group_words ([join $regions {, }])" $faults
} else {
    judge "no placement regions, the whole core is one area" $faults
}

# ----------------------------------------------------------------------------
# Distance
# ----------------------------------------------------------------------------

# From each functional cell's centre to the centre of the nearest group, in
# any area
set worst {}
foreach inst $cells {
    lassign [centre $inst] x y
    set nearest Inf
    set nearest_group ""
    dict for {group point} $points {
        lassign $point px py
        set distance [expr {hypot($x - $px, $y - $py) / $dbu}]
        if {$distance < $nearest} {
            set nearest $distance
            set nearest_group $group
        }
    }
    set area [area_of $inst]
    if {![dict exists $worst $area] || $nearest > [lindex [dict get $worst $area] 0]} {
        dict set worst $area [list $nearest [$inst getName] $nearest_group]
    }
}

set overall 0.0
set faults {}
foreach area [concat $regions core] {
    if {![dict exists $worst $area]} continue
    lassign [dict get $worst $area] distance name group
    if {$distance > $overall} { set overall $distance }
    figure spare_worst_distance_um.$area [expr {$distance eq "Inf" ? $distance : [format %.1f $distance]}]
    if {$distance eq "Inf"} {
        lappend faults "$area: no $group_words to measure cell $name against"
        continue
    }
    puts [format "NOTE  %s: worst %.1f um, cell %s to group %s" $area $distance $name $group]
    if {$distance > $limit_distance} {
        lappend faults [format "%s: cell %s lies %.1f um from the nearest %s, over %.1f um" \
            $area $name $distance $group_words $limit_distance]
    }
}
figure spare_worst_distance_um [expr {$overall eq "Inf" ? $overall : [format %.1f $overall]}]
judge [format "every functional cell within %.1f um of a %s" $limit_distance $group_words] $faults

# ----------------------------------------------------------------------------
# List of spare cells
# ----------------------------------------------------------------------------

if {[info exists ::env(SPARES_CSV)] && $::env(SPARES_CSV) ne ""} {
    set channel [open $::env(SPARES_CSV) w]
    puts $channel "instance,master,group,region,x_um,y_um,orientation,used"
    set orients {R0 N R90 W R180 S R270 E MY FN MYR90 FW MX FS MXR90 FE}
    foreach name [lsort [lmap inst $spares { $inst getName }]] {
        set inst [$block findInst $name]
        regexp {^spare_(g[0-9]+)_} $name -> group
        lassign [$inst getLocation] x y
        puts $channel [format "%s,%s,%s,%s,%.3f,%.3f,%s,%s" $name [[$inst getMaster] getName] \
            $group [area_of $inst] [expr {$x / $dbu}] [expr {$y / $dbu}] [dict get $orients [$inst getOrient]] \
            [expr {[dict exists $used $name] ? "yes" : "no"}]]
    }
    close $channel
    puts "NOTE  list of $count spare cells in $::env(SPARES_CSV)"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failed} {
    puts "SPARES FAIL: $failed of $items items failed in [file tail $def]"
    exit 1
}
if {$used_list ne ""} {
    puts [format "SPARES PASS: %d unused spare cells in %d groups after %d used, %.2f%% of the functional cells, none farther than %.1f um" \
        [llength $free] [dict size $points] [dict size $used] $share $overall]
    exit 0
}
puts [format "SPARES PASS: %d spare cells in %d groups, %.2f%% of the functional cells, none farther than %.1f um" \
    $count [dict size $groups] $share $overall]
