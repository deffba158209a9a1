# ============================================================================
# global_place.tcl : port buffers and timing-driven global placement
# ============================================================================

source flow/load.tcl
read_design_db 2_floorplan.odb
read_checked_sdc constraints/trv_tile_flow.sdc

# ============================================================================
# Port buffers
# ============================================================================

buffer_ports -inputs -outputs
global_connect

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -routability_driven \
    -density $place_density \
    -pad_left $cell_padding -pad_right $cell_padding
global_connect

# ============================================================================
# Checks and reports
# ============================================================================

check_macros
check_supplies
check_constrained

estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hpwl 0.0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend xs $x; lappend ys $y }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} continue
    set hpwl [expr {$hpwl + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set report [open $reports_dir/3_1_gpl.txt w]
puts $report [format "%-16s %12.1f um" "hpwl" [expr {$hpwl / $dbu}]]
puts $report [format "%-16s %12.1f ps" "wns ss" [sta::worst_slack -max -corner ss]]
puts $report [format "%-16s %12.1f ps" "tns ss" [sta::total_negative_slack -max -corner ss]]
close $report
puts [exec cat $reports_dir/3_1_gpl.txt]

write_db $build_dir/3_1_gpl.odb
