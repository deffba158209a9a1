# ============================================================================
# eco_place.tcl : placement and timing of the ECO's new cells
# ============================================================================
#
# openroad -no_init -exit flow/eco_place.tcl, with ECO_DIR holding the
# output of eco_netlist.py (eco_1_netlist.odb, eco_1_cells.txt,
# eco_1_pins.txt). BUILD_DIR and THREADS are those of flow/load.tcl, and
# ECO_THREADS (default 4) sets the threads here. Writes ECO_DIR/eco.odb and
# ECO_DIR/eco_place.txt. ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ps) are the
# slacks that the repair of new paths aims at, by default setup_margin and
# hold_margin of flow/settings.tcl.

source flow/load.tcl
set eco_dir $::env(ECO_DIR)
set threads 4
if {[info exists ::env(ECO_THREADS)]} { set threads $::env(ECO_THREADS) }
set_thread_count $threads
set place_start [clock seconds]

# read_design_db reads from the build folder, so it is pointed at the ECO's.
set ::build_dir $eco_dir
read_design_db eco_1_netlist.odb
set ::clock_tree_built 1
read_checked_sdc constraints/trv_tile_flow.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_list {file} {
    set handle [open $file]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    return [lsearch -all -inline -not -exact $lines ""]
}

set new_cells {}
foreach name [read_list $eco_dir/eco_1_cells.txt] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "new cell $name is missing from the database" }
    dict set new_cells $name $inst
}
set old_pins [read_list $eco_dir/eco_1_pins.txt]

# Cells are looked up again by name after every repair, since replace_cell
# may give a cell a new handle.
proc refresh_new_cells {} {
    global block new_cells
    dict for {name inst} $new_cells {
        dict set new_cells $name [$block findInst $name]
    }
}

set report [open $eco_dir/eco_place.txt w]
proc note {line} {
    puts $line
    puts $::report $line
}

# ============================================================================
# Initial locations
# ============================================================================

# Each new cell starts at the mean of the pins it connects to, in a few
# rounds, so that cells between new cells follow them. Nets of more than
# 40 pins (clock leaves, scan enable) are left out.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set estimates {}
for {set round 0} {$round < 20} {incr round} {
    dict for {name inst} $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                set other_name [$neighbour getName]
                if {$other_name eq $name} continue
                if {[dict exists $new_cells $other_name]} {
                    if {![dict exists $estimates $other_name]} continue
                    lassign [dict get $estimates $other_name] x y
                } else {
                    lassign [centre $neighbour] x y
                }
                lappend xs $x
                lappend ys $y
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
            }
        }
        if {[llength $xs]} {
            dict set estimates $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                           [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}

set core [$block getCoreArea]
dict for {name inst} $new_cells {
    if {![dict exists $estimates $name]} { error "new cell $name connects to no placed cell" }
    lassign [dict get $estimates $name] x y
    set master [$inst getMaster]
    set x [expr {int($x - [$master getWidth] / 2.0)}]
    set y [expr {int($y - [$master getHeight] / 2.0)}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# ============================================================================
# Legalization of the new cells
# ============================================================================

# Every other cell is locked, so that only new and resized cells move. The
# bands are lifted meanwhile, since the legalizer keeps cells of no group out
# of them, and put back with their members as they were. A new cell that
# lies wholly in a band joins its group, as in the flow.
proc legalize_new {} {
    global block new_cells
    refresh_new_cells
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $new_cells [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    set bands {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        set box [lindex [$region getBoundaries] 0]
        lappend bands [list [$group getName] [$region getRegionType] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$group getInsts]]
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }

    set_placement_padding -global -left 0 -right 0
    detailed_placement
    check_placement -verbose

    foreach band $bands {
        lassign $band name type x0 y0 x1 y1 members
        set region [odb::dbRegion_create $block $name]
        $region setRegionType $type
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        set group [odb::dbGroup_create $region $name]
        foreach inst $members {
            $group addInst $inst
        }
        dict for {cell inst} $new_cells {
            if {[$inst getGroup] ne "NULL"} continue
            set box [$inst getBBox]
            if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
                $group addInst $inst
            }
        }
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

legalize_new
global_connect

set moved 0.0
set worst_move 0.0
dict for {name inst} $new_cells {
    lassign [dict get $estimates $name] x y
    lassign [centre $inst] cx cy
    set distance [expr {(abs($cx - $x) + abs($cy - $y)) / $dbu}]
    set moved [expr {$moved + $distance}]
    set worst_move [expr {max($worst_move, $distance)}]
}
note "# ECO placement and timing report"
note ""
note [format "%-28s %10d" "new cells placed" [dict size $new_cells]]
note [format "%-28s %10.2f um" "mean move from estimate" [expr {$moved / max(1, [dict size $new_cells])}]]
note [format "%-28s %10.2f um" "largest move" $worst_move]

# ============================================================================
# Timing of the new paths
# ============================================================================

# Wires are estimated from placement for every net, as at placement, since
# the changed nets have no routes yet. The figures therefore compare with
# the flow's placement reports rather than with sign-off.

# Every new path ends on a pin of a new flop or on an old pin that the ECO
# rewired, since the new logic feeds only new and changed registers. Data
# paths end on D (or a rewired macro or port buffer pin), shift paths on SI
# and SE.
proc new_endpoints {kind} {
    global new_cells old_pins
    set pins {}
    dict for {name inst} $new_cells {
        if {![[$inst getMaster] isSequential]} continue
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] || $pin eq "CLK"} continue
            if {($kind eq "shift") == ($pin in {SI SE})} {
                lappend pins [get_pins [$iterm getName]]
            }
        }
    }
    foreach name $old_pins {
        if {($kind eq "shift") == ([lindex [split $name /] end] in {SI SE})} {
            lappend pins [get_pins $name]
        }
    }
    return $pins
}

# The worst path into the given pins, as its slack, start and end pins and
# the cells on it. Path objects are read at once, since the next search
# frees them.
proc worst_path {delay corner ends} {
    if {![llength $ends]} { return "" }
    foreach path_end [find_timing_paths -path_delay $delay -corner $corner -to $ends \
                          -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
        set pins [[$path_end path] pins]
        set cells {}
        foreach pin $pins {
            lappend cells [get_full_name [$pin instance]]
        }
        return [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
                    [get_full_name [get_property $path_end endpoint]] [lsort -unique $cells]]
    }
    return ""
}

# Slew, load and fanout misses on nets that a new cell is on
proc slew_misses {} {
    global new_cells
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set text [sta::redirect_string_end]
    set found {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        foreach other [get_pins -quiet -of_objects $net] {
            if {[dict exists $new_cells [get_full_name [$other instance]]]} {
                lappend found $name
                break
            }
        }
    }
    return [lsort -unique $found]
}

proc summary {label} {
    refresh_new_cells
    estimate_parasitics -placement
    set data [new_endpoints data]
    set shift [new_endpoints shift]
    set setup [worst_path max ss $data]
    set hold [worst_path min ff $data]
    set shift_setup [worst_path max ss $shift]
    set shift_hold [worst_path min ff $shift]
    set slews [slew_misses]
    note ""
    note "$label"
    note ""
    note [format "%-28s %10s %s" "check" "slack" "path"]
    foreach {kind worst} [list "data setup ss" $setup "data hold ff" $hold \
                              "shift setup ss" $shift_setup "shift hold ff" $shift_hold] {
        if {$worst eq ""} {
            note [format "%-28s %10s" $kind "none"]
            continue
        }
        lassign $worst slack from to
        note [format "%-28s %10.1f %s -> %s" $kind $slack $from $to]
    }
    note [format "%-28s %10d" "slew, cap, fanout misses" [llength $slews]]
    foreach name $slews {
        note "  $name"
    }
    note [format "%-28s %10.1f" "design wns ss" [sta::worst_slack -max -corner ss]]
    note [format "%-28s %10.1f" "design whs ff" [sta::worst_slack -min -corner ff]]
    return [list [list $setup $shift_setup] [list $hold $shift_hold] $slews]
}

lassign [summary "New paths after legalization (placement parasitics, ps)"] setups holds slews

# ============================================================================
# Repair of the new paths
# ============================================================================

# Misses are mended on new cells only: a new cell on the worst setup path,
# or a new driver of a net over its slew limit, becomes the next stronger
# cell of its footprint family and Vt, and a hold miss gets a delay cell in
# front of its new endpoint. A round ends with the new cells legalized again.
proc stronger_cell {inst} {
    set master [lindex [get_lib_cells -of_objects $inst] 0]
    sta::make_equiv_cells [$master liberty_library]
    set vt [lindex [split [get_name $master] _] end]
    set drive [get_property $master area]
    set best ""
    foreach cell [sta::find_equiv_cells $master] {
        set name [get_name $cell]
        if {![string match *_$vt $name] || [string match HB* $name] || [get_property $cell dont_use]} continue
        set area [get_property $cell area]
        if {$area > $drive && ($best eq "" || $area < [get_property $best area])} {
            set best $cell
        }
    }
    return $best
}

# The placement estimate is used with the flow's placement margins.
set setup_target $setup_margin
set hold_target $hold_margin
if {[info exists ::env(ECO_SETUP_MARGIN)]} { set setup_target $::env(ECO_SETUP_MARGIN) }
if {[info exists ::env(ECO_HOLD_MARGIN)]} { set hold_target $::env(ECO_HOLD_MARGIN) }
set resized {}
set delay_cells {}
for {set round 0} {$round < 6} {incr round} {
    set changed 0
    foreach setup $setups {
        if {$setup eq "" || [lindex $setup 0] >= $setup_target} continue
        foreach name [lindex $setup 3] {
            if {![dict exists $new_cells $name]} continue
            if {[[[dict get $new_cells $name] getMaster] isSequential]} continue
            set inst [get_cells $name]
            set stronger [stronger_cell $inst]
            if {$stronger eq ""} continue
            replace_cell $inst $stronger
            dict set resized $name [get_name $stronger]
            set changed 1
        }
    }
    foreach name $slews {
        set net [get_nets -of_objects [get_pins $name]]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set inst_name [get_full_name [$driver instance]]
            if {![dict exists $new_cells $inst_name]} continue
            set stronger [stronger_cell [$driver instance]]
            if {$stronger eq ""} continue
            replace_cell [$driver instance] $stronger
            dict set resized $inst_name [get_name $stronger]
            set changed 1
        }
    }
    # insert_buffer stops on parasitics older than the last resize.
    estimate_parasitics -placement
    foreach hold $holds {
        if {$hold eq "" || [lindex $hold 0] >= $hold_target} continue
        set endpoint [lindex $hold 2]
        set prefix [lindex [split [lindex [split $endpoint /] 0] .] 0]
        if {[string first . $endpoint] < 0} { set prefix eco }
        set name $prefix.eco_hold_[llength $delay_cells]
        unset_dont_use HB1xp67_ASAP7_75t_L
        insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins [list $endpoint] \
            -buffer_name $name -net_name ${name}_net
        set_dont_use HB1xp67_ASAP7_75t_L
        # The tool appends a number to the name, so the cell is found from the pin.
        set buffer [[[[sta::sta_to_db_pin [get_pins $endpoint]] getNet] getFirstOutput] getInst]
        dict set new_cells [$buffer getName] $buffer
        lappend delay_cells "[$buffer getName] before $endpoint"
        set changed 1
    }
    if {!$changed} break
    legalize_new
    global_connect
    lassign [summary "After repair round [expr {$round + 1}]"] setups holds slews
}

note ""
note [format "%-28s %10.1f ps" "setup margin aimed at" $setup_target]
note [format "%-28s %10.1f ps" "hold margin aimed at" $hold_target]
note [format "%-28s %10d" "new cells resized" [dict size $resized]]
dict for {name master} $resized {
    note "  $name -> $master"
}
note [format "%-28s %10d" "delay cells added" [llength $delay_cells]]
foreach line $delay_cells {
    note "  $line"
}

# ============================================================================
# Output
# ============================================================================

# Every net on a new cell is routed again, so no wire may remain on it.
refresh_new_cells
dict for {name inst} $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

check_placement -verbose
check_supplies
write_db $eco_dir/eco.odb
set handle [open $eco_dir/eco_place_cells.txt w]
puts $handle [join [dict keys $new_cells] \n]
close $handle

note ""
note [format "%-28s %10.1f s" "run time" [expr {[clock seconds] - $place_start}]]
close $report
