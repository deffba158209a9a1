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

# The legalizer spreads the cells of a region over several um (30% more
# wirelength with the bands in place, 3% without), so the bands are lifted
# for legalization and put back after it. Global placement has already kept
# every lane inside its band.
set block [ord::get_db_block]
set bands {}
foreach group [$block getGroups] {
    set region [$group getRegion]
    set box [lindex [$region getBoundaries] 0]
    lappend bands [list [$group getName] [$region getRegionType] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$group getInsts]]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
optimize_mirroring

# Bands back. A member that legalization pushed just past its band edge
# leaves the group, and a cell that lies in a band joins it, so that later
# legalization finds every group cell inside its region.
set dropped 0
foreach band $bands {
    lassign $band name type x0 y0 x1 y1 members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        set box [$inst getBBox]
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
            $group addInst $inst
        } else {
            incr dropped
        }
    }
}
set adopted 0
set straddling 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach group [$block getGroups] {
        set area [lindex [[$group getRegion] getBoundaries] 0]
        if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] &&
            [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
            $group addInst $inst
            incr adopted
            break
        }
        if {$x >= [$area xMin] && $x < [$area xMax] && $y >= [$area yMin] && $y < [$area yMax]} {
            incr straddling
        }
    }
}
puts "bands: $dropped members left their group, $adopted cells joined one, $straddling straddle an edge"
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

# Share of lane and merge registers inside their own band, by instance name
set slice_file [open $reports_dir/3_place_slices.txt w]
set inside_total 0
set flops_total 0
set prefixes [concat $lane_order [list $merge_prefix]]
set names {lane0 lane1 lane2 lane3 lane4 lane5 merge}
foreach prefix $prefixes name $names {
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
    puts $slice_file [format "%-10s %6d of %6d registers inside" $name $inside $flops]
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
