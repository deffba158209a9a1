# ============================================================================
# detail_place.tcl : electrical repair and detailed placement
# ============================================================================

source flow/load.tcl
read_design_db 3_2_chains.odb
read_checked_sdc constraints/trv_tile_flow.sdc

# ============================================================================
# Electrical repair
# ============================================================================

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
global_connect

# ============================================================================
# Detailed placement
# ============================================================================

# Buffers from repair join no group. Those that landed inside a lane band or
# the merge column are added to its group, since the legalizer keeps other
# cells out of a region.
set block [ord::get_db_block]
set adopted 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach group [$block getGroups] {
        set area [lindex [[$group getRegion] getBoundaries] 0]
        if {$x >= [$area xMin] && $x < [$area xMax] && $y >= [$area yMin] && $y < [$area yMax]} {
            $group addInst $inst
            incr adopted
            break
        }
    }
}
puts "added $adopted repair cells to the region groups"

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
optimize_mirroring
check_placement -verbose

# ============================================================================
# Checks
# ============================================================================

check_macros
check_supplies
check_constrained

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
set report_file $reports_dir/3_place_timing.txt
set report [open $report_file w]
puts $report [format "%-16s %10.1f ps" "wns ss" [sta::worst_slack -max -corner ss]]
puts $report [format "%-16s %10.1f ps" "tns ss" [sta::total_negative_slack -max -corner ss]]
puts $report [format "%-16s %10.1f ps" "whs ff" [sta::worst_slack -min -corner ff]]
close $report
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 \
    -format end -digits 1 >> $report_file
report_checks -path_delay max -corner ss -group_path_count 3 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

# Share of lane and merge registers inside their own region
set slice_file [open $reports_dir/3_place_slices.txt w]
set inside_total 0
set flops_total 0
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL" || ![string match {lane*} [$group getName]] && [$group getName] ne "merge"} continue
    set box [lindex [$region getBoundaries] 0]
    set inside 0
    set flops 0
    foreach inst [$group getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        incr flops
        set bbox [$inst getBBox]
        set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
        set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            incr inside
        }
    }
    incr inside_total $inside
    incr flops_total $flops
    puts $slice_file [format "%-10s %6d of %6d registers inside" [$group getName] $inside $flops]
}
puts $slice_file [format "%-10s %6d of %6d registers inside (%.1f%%)" total $inside_total $flops_total \
    [expr {$flops_total ? 100.0 * $inside_total / $flops_total : 0.0}]]
close $slice_file

with_output_to_variable area_text { report_design_area }
set area_file [open $reports_dir/3_place_area.txt w]
puts $area_file [string trim $area_text]
close $area_file
puts [exec cat $reports_dir/3_place_area.txt $reports_dir/3_place_slices.txt]
puts [exec head -40 $report_file]

write_db $build_dir/3_place.odb
