# ============================================================================
# route_repair_finish.tcl : the repaired block after its ECO route
# ============================================================================

# Reads repair/route/eco_route.odb, or 5_2_placed.odb when the repair changed
# no cell, checks it and writes 5_2_repair.odb with its parasitics and the
# stage's reports.

source flow/load.tcl
source flow/stage_report.tcl

set start [clock seconds]
set handle [open $build_dir/repair/eco_nets.txt]
set nets [regexp -all -inline {\S+} [read $handle]]
close $handle
if {[llength $nets]} {
    if {![file exists $build_dir/repair/route/eco_route.odb]} {
        error "the repair changed [llength $nets] nets and repair/route/eco_route.odb is missing"
    }
    read_design_db repair/route/eco_route.odb
} else {
    read_design_db 5_2_placed.odb
}
set ::clock_tree_built 1
read_checked_sdc constraints/trv_tile_flow.sdc

set violations [check_antennas -report_file $reports_dir/5_2_repair_antennas.txt]
if {$violations} {
    error "$violations nets break the antenna rules after the repair"
}
check_supplies
check_constrained
write_db $build_dir/5_2_repair.odb

extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/5_2_repair.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_2_repair.spef
}

# The repair's own figures, then the ECO route's summary
set report [open $reports_dir/5_2_repair_eco.txt w]
set handle [open $build_dir/repair/repair.txt]
puts -nonewline $report [read $handle]
close $handle
puts $report [format "%-24s %10d" nets_routed_by_eco [llength $nets]]
puts $report [format "%-24s %10s" all_nets_routed_again no]
if {[llength $nets]} {
    set handle [open $build_dir/repair/route/eco_route_report.txt]
    set lines [split [read $handle] \n]
    close $handle
    foreach line [lrange $lines 0 20] {
        if {[regexp {^(nets|held|time|round)} $line]} { puts $report "eco route: $line" }
    }
}
close $report
puts [exec cat $reports_dir/5_2_repair_eco.txt]
write_stage_report 5_2_repair
