# ============================================================================
# route_eco.tcl : last setup and slew misses by Vt swap, routing kept
# ============================================================================

source flow/load.tcl
source flow/stage_report.tcl
read_design_db 5_2_repair.odb
set ::clock_tree_built 1
read_checked_sdc constraints/trv_tile_flow.sdc
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_2_repair.spef
}

# The block routed again after R11's repair missed setup by 5.2 ps, so the
# swaps aim at a margin.
set eco_setup_margin 5.0

# An LVT cell and its SLVT twin have the same pins in the platform's LEFs,
# so a swap keeps every wire and the repair's parasitics stay valid. Cells
# on the data paths that miss setup at SS are swapped, a pass at a time.
# Clock tree cells keep their flavour, since a faster branch moves the
# arrivals that the tree was balanced to.
proc clock_cell {name} {
    return [expr {[string match clkbuf_* $name] || [string match delaybuf_* $name]}]
}

set start [clock seconds]
set wns_before [sta::worst_slack -max -corner ss]
set swapped {}
for {set pass 0} {$pass < 8} {incr pass} {
    if {[sta::worst_slack -max -corner ss] >= $eco_setup_margin} break
    set cells {}
    foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 1000 \
                          -endpoint_path_count 1 -slack_max $eco_setup_margin] {
        foreach pin [[$path_end path] pins] {
            set inst [$pin instance]
            if {$inst eq "NULL" || $inst eq ""} continue
            set name [get_full_name $inst]
            set master [get_name [$inst cell]]
            if {![string match *_ASAP7_75t_L $master] || [clock_cell $name]} continue
            dict set cells $name [string map {_ASAP7_75t_L _ASAP7_75t_SL} $master]
        }
    }
    if {![dict size $cells]} break
    dict for {name master} $cells {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
        dict set swapped $name $master
    }
    puts [format "pass %d: %d cells to SLVT, wns ss %.1f ps" $pass [dict size $cells] [sta::worst_slack -max -corner ss]]
}

# A standard-cell pin within 5% of its slew limit gets the driver of its
# net swapped, which is stronger in SLVT at the same footprint, and then,
# while the pin is still near the limit, the drivers one level further back,
# whose faster edges help too. The margin covers the difference between
# the flow's extraction and sign-off's.
set slew_limit 320.0
proc slew_violators {} {
    set_max_transition [expr {0.95 * $::slew_limit}] [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set_max_transition 1e6 [current_design]
    set pins {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} continue
        set inst [[ord::get_db_block] findInst [get_full_name [[get_pins $pin] instance]]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
        lappend pins $pin
    }
    return $pins
}

proc drivers_of {pins} {
    set found {}
    foreach pin $pins {
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
            lappend found [$driver instance]
        }
    }
    return $found
}

set slew_before [llength [slew_violators]]
foreach pin_name [slew_violators] {
    set level [drivers_of [get_pins $pin_name]]
    for {set depth 0} {$depth < 3 && [lsearch [slew_violators] $pin_name] >= 0} {incr depth} {
        set inputs {}
        foreach inst $level {
            set name [get_full_name $inst]
            set master [get_name [$inst cell]]
            if {[string match *_ASAP7_75t_L $master] && ![clock_cell $name]} {
                set master [string map {_ASAP7_75t_L _ASAP7_75t_SL} $master]
                replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
                dict set swapped $name $master
            }
            foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
                if {![string match */CLK [get_full_name $pin]]} { lappend inputs $pin }
            }
        }
        set level [drivers_of $inputs]
    }
}
set slew_after [llength [slew_violators]]
puts "$slew_before pins over their slew limit before, $slew_after after"

# Register clock pins are held to 60 ps of slew at TT, a corner that the
# flow does not load. On R21's final database the worst pin read 71.2 ps
# at SS with the flow's extraction and 60.1 ps at TT in sign-off, a ratio
# of 1.184. A leaf buffer that drives a register clock pin over 95% of the
# limit so scaled to SS takes its SLVT twin, which has the same footprint
# and keeps the wires; its registers then arrive a few ps earlier.
set clock_slew_limit_ss [expr {0.95 * 60.0 * 1.184}]
set block [ord::get_db_block]
set clock_leaves {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew <= $clock_slew_limit_ss} continue
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    set name [$leaf getName]
    set leaf_master [[$leaf getMaster] getName]
    if {![string match BUF*_ASAP7_75t_L $leaf_master] || [dict exists $clock_leaves $name]} continue
    set twin [string map {_ASAP7_75t_L _ASAP7_75t_SL} $leaf_master]
    replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
    dict set clock_leaves $name [format "%s to %s, clock pin slew %.1f ps at SS" $leaf_master $twin $slew]
}
dict for {name text} $clock_leaves { puts "$name: $text" }

set report [open $reports_dir/5_3_eco.txt w]
puts $report [format "%-24s %10s" item value]
puts $report [format "%-24s %10.1f" wns_ss_before_ps $wns_before]
puts $report [format "%-24s %10.1f" wns_ss_after_ps [sta::worst_slack -max -corner ss]]
puts $report [format "%-24s %10.1f" whs_after_ps [sta::worst_slack -min]]
puts $report [format "%-24s %10d" slew_pins_before $slew_before]
puts $report [format "%-24s %10d" slew_pins_after $slew_after]
puts $report [format "%-24s %10d" cells_to_slvt [dict size $swapped]]
puts $report [format "%-24s %10d" clock_leaves_to_slvt [dict size $clock_leaves]]
puts $report [format "%-24s %10.1f" minutes [expr {([clock seconds] - $start) / 60.0}]]
dict for {name master} $swapped {
    puts $report "swapped $name $master"
}
dict for {name text} $clock_leaves {
    puts $report "clock leaf $name $text"
}
close $report
puts [exec head -8 $reports_dir/5_3_eco.txt]

check_supplies
check_constrained
write_db $build_dir/5_3_eco.odb
write_stage_report 5_3_eco
