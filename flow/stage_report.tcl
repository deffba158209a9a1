# ============================================================================
# stage_report.tcl : timing, clock, area and slice reports
# ============================================================================

# Every proc here reads the current session and writes under reports/.

# Register clock-pin latencies in ps, {clock {corner {pin ps}}}, without the
# SRAMs, as the port budgets count them.
proc register_latencies {} {
    set found {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            dict for {corner seconds} $corners {
                dict set found $clock $corner [sta::get_full_name $pin] [expr {$seconds * 1e12}]
            }
        }
    }
    return $found
}

# Registers that a port reaches or that reach a port, the ones that the
# port budgets are counted against.
proc port_registers {} {
    set inputs [get_ports -quiet [all_inputs -no_clocks] -filter "name != scan_en"]
    set cells {}
    foreach inst [sta::get_fanout -from $inputs -endpoints_only -flat -only_cells] {
        lappend cells [get_full_name $inst]
    }
    foreach inst [sta::get_fanin -to [all_outputs] -startpoints_only -flat -only_cells] {
        lappend cells [get_full_name $inst]
    }
    return [lsort -unique $cells]
}

proc write_clock_report {file} {
    set latencies [register_latencies]
    set port_cells {}
    foreach name [port_registers] { dict set port_cells $name 1 }
    set out [open $file w]
    puts $out [format "%-6s %-4s %7s %8s %8s %8s %8s %10s %8s" \
        clock corner sinks min mean max skew port_regs port_off]
    dict for {clock corners} $latencies {
        dict for {corner pins} $corners {
            set values [dict values $pins]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set count 0
            set worst 0.0
            dict for {pin value} $pins {
                if {![dict exists $port_cells [file dirname $pin]]} continue
                incr count
                set worst [expr {max($worst, abs($value - $mean))}]
            }
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            puts $out [format "%-6s %-4s %7d %8.1f %8.1f %8.1f %8.1f %10d %8.1f" \
                $clock $corner [llength $values] $low $mean $high [expr {$high - $low}] $count $worst]
        }
    }
    close $out
}

proc write_slice_report {file} {
    global lane_order merge_prefix
    set block [ord::get_db_block]
    set out [open $file w]
    set inside_total 0
    set flops_total 0
    foreach prefix [concat $lane_order [list $merge_prefix]] name {lane0 lane1 lane2 lane3 lane4 lane5 merge} {
        set area [lindex [[$block findRegion $name] getBoundaries] 0]
        set inside 0
        set flops 0
        foreach inst [$block getInsts] {
            if {![string match "$prefix.*" [$inst getName]] || ![[$inst getMaster] isSequential]} continue
            incr flops
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$x >= [$area xMin] && $x <= [$area xMax] && $y >= [$area yMin] && $y <= [$area yMax]} {
                incr inside
            }
        }
        incr inside_total $inside
        incr flops_total $flops
        puts $out [format "%-10s %6d of %6d registers inside" $name $inside $flops]
    }
    puts $out [format "%-10s %6d of %6d registers inside (%.1f%%)" total $inside_total $flops_total \
        [expr {$flops_total ? 100.0 * $inside_total / $flops_total : 0.0}]]
    close $out
}

proc cell_counts {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set slvt 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    return [list $cells $area $slvt]
}

# Summary, worst paths and electrical violators of one stage
proc write_stage_report {stage} {
    global reports_dir
    lassign [cell_counts] cells area slvt
    set file $reports_dir/${stage}_timing.txt
    set out [open $file w]
    puts $out [format "%-16s %10.1f ps" "wns ss" [sta::worst_slack -max -corner ss]]
    puts $out [format "%-16s %10.1f ps" "tns ss" [sta::total_negative_slack -max -corner ss]]
    puts $out [format "%-16s %10.1f ps" "whs ff" [sta::worst_slack -min -corner ff]]
    puts $out [format "%-16s %10.1f ps" "ths ff" [sta::total_negative_slack -min -corner ff]]
    puts $out [format "%-16s %10d" "cells" $cells]
    puts $out [format "%-16s %10.1f um2" "cell area" $area]
    puts $out [format "%-16s %10.1f %%" "slvt share" [expr {100.0 * $slvt / $cells}]]
    close $out
    report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 \
        -format end -digits 1 >> $file
    report_checks -path_delay min -corner ff -group_path_count 10 -endpoint_path_count 1 \
        -format end -digits 1 >> $file
    report_checks -path_delay max -corner ss -group_path_count 3 -endpoint_path_count 1 \
        -fields {fanout cap slew} -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

    write_clock_report $reports_dir/${stage}_clock.txt
    write_slice_report $reports_dir/${stage}_slices.txt
    puts [exec head -7 $file]
    puts [exec cat $reports_dir/${stage}_clock.txt $reports_dir/${stage}_slices.txt]
}

# ============================================================================
# Hold classes and cell kinds
# ============================================================================

# A hold path belongs to the scan-input class when it ends on a scan input,
# to the input-port class when it starts at a port, and else to the
# register class.
proc hold_class {path} {
    set end [get_full_name [get_property $path endpoint]]
    if {[string match */SI $end]} { return scan_input }
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} { return input_port }
    return register
}

# Endpoints that miss hold at FF, by class, with the worst slack of each
proc write_hold_classes {file} {
    set counts [dict create input_port 0 register 0 scan_input 0]
    set worst [dict create input_port 0.0 register 0.0 scan_input 0.0]
    foreach path [find_timing_paths -path_delay min -corner ff -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1] {
        set class [hold_class $path]
        set slack [get_property $path slack]
        dict incr counts $class
        if {$slack < [dict get $worst $class]} { dict set worst $class $slack }
    }
    set out [open $file w]
    puts $out [format "%-12s %8s %10s" class misses worst_ps]
    set total 0
    dict for {class count} $counts {
        puts $out [format "%-12s %8d %10.1f" $class $count [dict get $worst $class]]
        incr total $count
    }
    puts $out [format "%-12s %8d" total $total]
    close $out
}

# Cells of the clock network: every cell that drives a net of a clock's tree
proc clock_network_cells {} {
    set block [ord::get_db_block]
    set cells {}
    set nets {}
    foreach name {clk hclk} {
        set net [$block findNet $name]
        if {$net ne "NULL"} { lappend nets $net }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[dict exists $cells [$inst getName]] || [$master isBlock]} continue
            if {[$master isSequential] && ![string match ICG* [$master getName]]} continue
            dict set cells [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $cells
}

# Standard cells by kind with their area, and the hold cells by class with
# the worst setup slack at SS through each. Hold cells are the HB delay
# cells and the buffers that hold repair names hold*.
proc write_cell_kinds {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clock_cells [clock_network_cells]
    set kinds {}
    set hold_cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set name [$inst getName]
        set cell [$master getName]
        if {[dict exists $clock_cells $name] || [string match ICG* $cell]} {
            set kind [expr {[string match ICG* $cell] ? "clock_gate" : "clock_buffer"}]
        } elseif {[string match HB* $cell] || [string match hold* $name]} {
            set kind hold
            lappend hold_cells $inst
        } elseif {[$master isSequential]} {
            set kind register
        } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
            set kind port_buffer
        } elseif {[regexp {^(BUF|INV)} $cell] && ![string match *._*_ $name] && ![regexp {^_[0-9]+_$} $name]} {
            set kind repair_buffer
        } else {
            set kind logic
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        dict update kinds $kind entry {
            if {![info exists entry]} { set entry {0 0.0} }
            lassign $entry count total
            set entry [list [incr count] [expr {$total + $area}]]
        }
    }
    set out [open $file w]
    puts $out [format "%-14s %8s %12s" kind cells area_um2]
    set all 0
    set all_area 0.0
    foreach kind {clock_buffer clock_gate register hold repair_buffer port_buffer logic} {
        lassign [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : {0 0.0}}] count area
        puts $out [format "%-14s %8d %12.1f" $kind $count $area]
        incr all $count
        set all_area [expr {$all_area + $area}]
    }
    puts $out [format "%-14s %8d %12.1f" total $all $all_area]

    # Each hold cell takes the class of the worst hold path through it.
    set classes [dict create input_port 0 register 0 scan_input 0 none 0]
    set near 0
    set worst_setup 1e9
    foreach inst $hold_cells {
        set pin [get_pins -quiet "[string map {[ \\[ ] \\]} [$inst getName]]/Y"]
        if {$pin eq ""} { dict incr classes none; continue }
        set path [lindex [find_timing_paths -path_delay min -corner ff -through $pin -sort_by_slack] 0]
        if {$path eq ""} { dict incr classes none } else { dict incr classes [hold_class $path] }
        set setup [lindex [find_timing_paths -path_delay max -corner ss -through $pin -sort_by_slack] 0]
        if {$setup ne ""} {
            set slack [get_property $setup slack]
            set worst_setup [expr {min($worst_setup, $slack)}]
            if {$slack < 20.0} { incr near }
        }
    }
    puts $out ""
    puts $out [format "%-14s %8s" hold_class cells]
    dict for {class count} $classes {
        puts $out [format "%-14s %8d" $class $count]
    }
    puts $out [format "hold cells on a path within 20 ps of setup at ss: %d, worst setup slack through one %.1f ps" \
        $near $worst_setup]
    close $out
}
