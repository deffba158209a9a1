# ============================================================================
# netlist.tcl : read and link the synthesized netlist
# ============================================================================

source flow/load.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $design_name
read_checked_sdc constraints/trv_tile_flow.sdc
check_constrained

write_db $build_dir/2_1_netlist.odb
