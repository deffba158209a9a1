# ============================================================================
# clock_repair.tcl : timing repair on the propagated clock tree
# ============================================================================

source flow/load.tcl
source flow/stage_report.tcl
read_design_db 4_2_chains.odb

# The port budgets count from the mean register arrival once the tree is
# built, so the SDC is read with the tree flag set.
set ::clock_tree_built 1
read_checked_sdc constraints/trv_tile_flow.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
proc slvt_share {} {
    lassign [cell_counts] cells area slvt
    return [expr {double($slvt) / $cells}]
}

# ============================================================================
# Setup at SS
# ============================================================================

# LVT first. SLVT is offered only for what LVT leaves, and its share of the
# cells is held under the limit.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 6
puts [format "after LVT repair: wns ss %.1f ps, slvt %.1f%%" \
    [sta::worst_slack -max -corner ss] [expr {100.0 * [slvt_share]}]]

if {[sta::worst_slack -max -corner ss] < $setup_margin} {
    unset_dont_use *_ASAP7_75t_SL
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 6
    set_dont_use *_ASAP7_75t_SL
    puts [format "after SLVT repair: wns ss %.1f ps, slvt %.1f%%" \
        [sta::worst_slack -max -corner ss] [expr {100.0 * [slvt_share]}]]
}
if {[slvt_share] > $slvt_limit} {
    error [format "SLVT share %.1f%% is over %.0f%%" [expr {100.0 * [slvt_share]}] [expr {100.0 * $slvt_limit}]]
}

# ============================================================================
# Hold at FF
# ============================================================================

# The platform bars the HB delay cells with the other weak cells. Hold repair
# takes them, since one replaces about two and a half BUFx2 at FF.
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $delay_cells
write_hold_classes $reports_dir/4_cts_hold_before.txt
puts [exec cat $reports_dir/4_cts_hold_before.txt]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 20
set_dont_use $delay_cells
global_connect

# ============================================================================
# Detailed placement
# ============================================================================

# The hold buffers of the west input ports crowd the strip beside the SRAMs
# beyond the legalizer's default reach of about 27 um, so they are placed
# with a wider reach first, inside the regions.
detailed_placement -max_displacement {60 60}
legalize

# ============================================================================
# Checks and reports
# ============================================================================

check_macros
check_supplies
check_constrained

estimate_parasitics -placement
write_stage_report 4_cts
write_cell_kinds $reports_dir/4_cts_cell_kinds.txt
puts [exec cat $reports_dir/4_cts_cell_kinds.txt]
write_db $build_dir/4_cts.odb
