# ============================================================================
# detail_route.tcl : detailed route and routed timing
# ============================================================================

source flow/load.tcl
source flow/stage_report.tcl
read_design_db 5_1_grt.odb
set ::clock_tree_built 1
read_checked_sdc constraints/trv_tile_flow.sdc

# ============================================================================
# Detailed route
# ============================================================================

# The layers are the ones that read_design_db set for global route.
detailed_route -output_drc $reports_dir/5_route_drc.rpt \
    -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1

# ============================================================================
# Checks
# ============================================================================

# Markers that the router leaves are reported and the run goes on, so that
# sign-off's DRC judges the layout and an ECO can start from this database.
set markers [detailed_route_num_drvs]
if {$markers} {
    puts "WARNING: detailed route left $markers violations, see $reports_dir/5_route_drc.rpt"
}
set violations [check_antennas -report_file $reports_dir/5_route_antennas.txt]
if {$violations} {
    error "$violations nets break the antenna rules after detailed route"
}
check_supplies
check_constrained

# ============================================================================
# Reports
# ============================================================================

write_db $build_dir/5_route.odb

# The platform has one set of extraction rules. Its SPEF is read for each
# corner, so that the fast corner is not left on the slow one's.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/5_route.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_route.spef
}
write_stage_report 5_route
