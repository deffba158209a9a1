# ============================================================================
# eco_finish.tcl : filler cells and final database after an ECO
# ============================================================================

source flow/load.tcl
source flow/stage_report.tcl
read_design_db 7_3_route.odb
set ::clock_tree_built 1
read_checked_sdc constraints/trv_tile_flow.sdc

# ============================================================================
# Filler cells
# ============================================================================

# Only the gaps that the ECO opened are empty, so the fillers of the start
# database stay where they are.
filler_placement $filler_cells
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
