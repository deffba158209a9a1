# ============================================================================
# hold_paths.tcl : hold misses at FF before repair, as JSON
# ============================================================================

# Run from the project root with BUILD_DIR, THREADS, REPORT_DB and
# REPORT_JSON set, on a database after the clock tree and before its hold
# repair (4_2_chains.odb).

source flow/load.tcl
source flow/stage_report.tcl
read_design_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_checked_sdc constraints/trv_tile_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_checks -path_delay min -corner ff -slack_max 0 -group_path_count 5000 -endpoint_path_count 1 \
    -format json > $::env(REPORT_JSON)
