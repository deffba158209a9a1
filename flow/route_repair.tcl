# ============================================================================
# route_repair.tcl : timing repair on the routed database
# ============================================================================

source flow/load.tcl
source flow/stage_report.tcl
read_design_db 5_route.odb
set ::clock_tree_built 1
read_checked_sdc constraints/trv_tile_flow.sdc

set block [ord::get_db_block]
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/5_2_before.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_2_before.spef
}
puts [format "routed: wns ss %.1f ps, whs ff %.1f ps" \
    [sta::worst_slack -max -corner ss] [sta::worst_slack -min -corner ff]]

# ============================================================================
# Repair
# ============================================================================

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
if {[sta::worst_slack -max -corner ss] < 0} {
    unset_dont_use *_ASAP7_75t_SL
    repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_buffering -skip_gate_cloning \
        -repair_tns 100 -max_passes 4
    set_dont_use *_ASAP7_75t_SL
}
if {[sta::worst_slack -min -corner ff] < 0} {
    repair_timing -hold -hold_margin [expr {$hold_margin / 2}] -setup_margin 0 -max_buffer_percent 2
}

# ============================================================================
# Placement of new and resized cells
# ============================================================================

# Only new and resized cells may move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

global_route -end_incremental

# The router takes every net as new once any has changed, and then fights
# the old wires, so all signal and clock wires go and are routed again from
# their guides.
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc $reports_dir/5_2_repair_drc.rpt \
    -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
set markers [detailed_route_num_drvs]
if {$markers} {
    puts "WARNING: detailed route left $markers violations, see $reports_dir/5_2_repair_drc.rpt"
}
check_supplies
check_constrained
write_db $build_dir/5_2_repair.odb

extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/5_2_repair.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_2_repair.spef
}
write_stage_report 5_2_repair
