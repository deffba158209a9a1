# ============================================================================
# eco_finish.tcl : filler cells and final database after an ECO
# ============================================================================

source flow/load.tcl
source flow/stage_report.tcl
read_design_db route/eco_route.odb
set ::clock_tree_built 1
read_checked_sdc constraints/trv_tile_flow.sdc

# ============================================================================
# Filler cells
# ============================================================================

# The start database's fillers go back where no new cell sits, with their
# names, so that placement compares equal outside the ECO. Gaps left by
# removed cells and around the new ones get fillers of their own.
set block [ord::get_db_block]
set handle [open $build_dir/edit/fillers.txt]
while {[gets $handle line] >= 0} {
    lassign $line name master x y orient
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
close $handle
filler_placement -prefix ECO_FILLER_ $filler_cells
global_connect
check_placement -verbose
check_supplies

# ============================================================================
# Database, DEF and netlists
# ============================================================================

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

set physical {}
foreach master $filler_cells {
    lappend physical $master
}
lappend physical TAPCELL_ASAP7_75t_L
write_verilog -remove_cells $physical $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_physical.v

# ============================================================================
# Report
# ============================================================================

extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_final_eco.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/6_final_eco.spef
}
write_stage_report 6_final
