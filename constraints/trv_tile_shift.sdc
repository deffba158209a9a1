# ============================================================================
# trv_tile_shift.sdc : scan shift mode constraints (ps, fF)
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Shift selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Drivers, loads and derates
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ============================================================================
# Port budgets
# ============================================================================

# The tester drives every input and strobes every output 4 ns after the shift
# edge, 40% of the period. That leaves 6 ns inside the tile for the path from
# scan_in to the first flop and from the last flop to scan_out, with margin
# for the tester's own skew.
source /opt/signoff/sdc.tcl
set main   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# ----------------------------------------------------------------------------
# Scan chains 0 to 6 (clk) and 7 (hclk)
# ----------------------------------------------------------------------------

set scan_clk_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$main   -max 4000 $scan_clk_inputs
set_input_delay  {*}$main   -min 0    $scan_clk_inputs
set_output_delay {*}$main   -max 4000 $scan_clk_outputs
set_output_delay {*}$main   -min 0    $scan_clk_outputs
set_input_delay  {*}$fabric -max 4000 [get_ports {scan_in[7]}]
set_input_delay  {*}$fabric -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0    [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Functional ports (clk)
# ----------------------------------------------------------------------------

# Their data reaches only the functional inputs of the flops, which shift
# ignores, but the tester holds them like any other pin.
set main_inputs [get_ports {ray_in_valid ray_in_data[*] node_req_ready node_rsp_valid node_rsp_data[*]
                            leaf_ready hit_valid hit_data[*] ray_done_ready}]
set main_outputs [get_ports {ray_in_ready node_req_valid node_req_addr[*] node_rsp_ready
                             leaf_valid leaf_data[*] ray_done_valid ray_done_data[*]}]
set_input_delay  {*}$main -max 4000 $main_inputs
set_input_delay  {*}$main -min 0    $main_inputs
set_output_delay {*}$main -max 4000 $main_outputs
set_output_delay {*}$main -min 0    $main_outputs

# ----------------------------------------------------------------------------
# AHB-Lite slave (hclk)
# ----------------------------------------------------------------------------

set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay  {*}$fabric -max 4000 $ahb_inputs
set_input_delay  {*}$fabric -min 0    $ahb_inputs
set_output_delay {*}$fabric -max 4000 $ahb_outputs
set_output_delay {*}$fabric -min 0    $ahb_outputs

# ============================================================================
# Resets and crossings
# ============================================================================

# Both resets enter through two-flop synchronizers and stay asynchronous in
# shift. Each gets an arrival at the clock edge so that its path is timed,
# then a one-period bound and no hold check.
set_input_delay -clock clk  0 [get_ports rst_n]
set_input_delay -clock hclk 0 [get_ports hresetn]
# rst_n is asynchronous to clk and only feeds its reset synchronizer
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold requirement at its synchronizer
set_false_path -hold -from [get_ports rst_n]
# hresetn is asynchronous to hclk and only feeds its reset synchronizer
set_max_delay 10000 -ignore_clock_latency -from [get_ports hresetn]
# hresetn has no hold requirement at its synchronizer
set_false_path -hold -from [get_ports hresetn]

# The two shift clocks come from separate tester channels, so the register
# handshake still crosses between unrelated clocks, bounded by one period.
# hclk to clk: held request, address and write data into the clk side
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# clk to hclk: acknowledge, read data and status into the hclk side
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# hclk to clk: unrelated clocks, hold is met by the handshake
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# clk to hclk: unrelated clocks, hold is met by the handshake
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
