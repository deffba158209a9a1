# ============================================================================
# settings.tcl : flow settings shared by every stage
# ============================================================================

# ============================================================================
# Platform
# ============================================================================

set design_name      trv_tile
set platform_dir     $::env(FLOW_HOME)/platforms/asap7
set lib_dir          $platform_dir/lib/NLDM
set lef_dir          $platform_dir/lef

set tech_lef         $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs        [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
                           $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_names      {fakeram7_64x256 fakeregfile_128x64 fakeram_256x128 fakeram7_256x32}

# The macros have a typical view only, so every corner reads it.
set macro_libs       {}
set macro_lefs       {}
foreach macro $macro_names {
    lappend macro_libs $lib_dir/$macro.lib
    lappend macro_lefs $lef_dir/$macro.lef
}

proc corner_libs {corner vts} {
    global lib_dir
    set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
    set files {}
    foreach vt $vts {
        dict for {group date} $dates {
            set name $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
            if {[file exists $name.gz]} { set name $name.gz }
            lappend files $name
        }
    }
    return $files
}

set corners          {ss ff}
set corner_names     {ss SS tt TT ff FF}
set synth_vts        {LVT}
set place_vts        {LVT SLVT}

set site_name        asap7sc7p5t
set tracks_tcl       $platform_dir/openRoad/make_tracks.tcl
set rc_tcl           $platform_dir/setRC.tcl

# Weak xp/x1p cells are barred as on the platform, and DFFHQx4 because it has
# no scan twin.
set dont_use         {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
set tie_high         {TIEHIx1_ASAP7_75t_L H}
set tie_low          {TIELOx1_ASAP7_75t_L L}

# ============================================================================
# Synthesis
# ============================================================================

set clock_period_ps  889
set abc_driver       BUFx2_ASAP7_75t_L
set abc_load_ff      3.9
set clock_gate_cell  ICGx2_ASAP7_75t_L
set fine_gate_min_flops 8

# Unit prefixes and their planned cell counts
set unit_estimates {
    u_sched   5000
    u_fetch   5000
    u_box     28000
    u_adv     4000
    u_queues  5000
    u_ctrl    3000
}

# ============================================================================
# Floorplan
# ============================================================================

set core_utilization 0.54
set aspect_width     4
set aspect_height    3
set core_margin      2.16
set macro_halo       2.0
set grid_halo        1.0
set macro_channel    8.0
set macro_region_max 80.0
set macro_plan       two_column
if {[info exists ::env(MACRO_PLAN)] && $::env(MACRO_PLAN) ne ""} {
    set macro_plan $::env(MACRO_PLAN)
}

# Each edge lists its ports north to south or west to east. The clocks and
# resets sit in the middle of the south edge, next to the clock root.
set pin_edges {
    west  {ray_in_* node_req_* node_rsp_*}
    east  {leaf_* hit_* ray_done_*}
    south {ahb_* hclk hresetn clk rst_n scan_*}
}

# West pins run on M6 because the macros fill the west edge and block M1 to M4.
set pin_layers       {west M6 east M4 south M5}

# Lane bands north to south, the merge column east of them, and the strips
# left for the east units and for the south units
set lane_order       {u_box.u_lane0 u_box.u_lane1 u_box.u_lane2 u_box.u_lane3 u_box.u_lane4 u_box.u_lane5}
set merge_prefix     u_box.u_merge
set lane_utilization 0.50
set merge_width      12.0
set east_width       18.0
set south_height     20.0
set region_type      INCLUSIVE
set clock_root_size  {10.8 5.4}
set scan_chains      {clk 7 hclk 1}

# ============================================================================
# Power grid
# ============================================================================

set rail_width       0.018
set rail_pitch       0.54
set m5_width         0.12
set m5_spacing       0.072
set m5_pitch         2.7
# The macro straps keep the core pitch, so that the 8.36 um SRAMs get three
# straps a rail instead of two.
set m5_macro_pitch   2.7
set m6_width         0.288
set m6_spacing       0.096
set m6_pitch         5.4
set m7_width         0.544
set m7_spacing       0.544
set m7_pitch         21.6
set m7_column_pairs  1
set m8_width         1.6
set m8_spacing       1.6
# M8 carries no signals, so its straps run at half the M9 pitch.
set m8_pitch         10.8
set m9_width         1.6
set m9_spacing       1.6
set m9_pitch         21.6

# ============================================================================
# Clock tree
# ============================================================================

set cts_buffers      {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer  BUFx16f_ASAP7_75t_L
# Root buffers beside the root gates: ungated registers, fine gates, wide
# banks' fine gates, and the ungated hclk registers
set free_root_cell   BUFx16f_ASAP7_75t_L
# Clock wires are estimated at M5's resistance and 0.098 fF/um, the fit of
# estimated to extracted register arrivals on R9's routed tree (4.4 ps
# standard deviation). The platform's 51 ohm/um and M5's own 0.17 fF/um put
# the root gates' long output nets 50 ps too slow.
set clock_wire_rc    {0.0198 0.098}
# Double spacing only. Double width breaks the RECTONLY rule of M2 to M7
# wherever a trunk wire meets a via (411 markers left after ten passes).
set trunk_ndr        {spacing 2}

# The SRAM branch arrives this much ahead of the mean register at FF, so
# that the SRAMs' 50 ps input hold needs no buffers.
set macro_clock_lead 60.0
set macro_clock_cell BUFx16f_ASAP7_75t_L

# A tree buffer whose registers arrive this much after the mean at SS, on
# average, is fed from one level higher.
set leaf_trim        20.0
# A leaf buffer with a port register this much after the mean at SS is fed
# from one level higher.
set port_trim        30.0
# Buffer that drives the registers at the leaves of the tree
set leaf_clock_cell  BUFx6f_ASAP7_75t_L

# Buffers that delay a root cell's branch to the fine-gated registers' mean
set root_step_cell   BUFx4f_ASAP7_75t_L
set root_step_ps     20.0
set root_step_limit  8
# Rounds of delaying early fine gates by a step
set fine_gate_rounds 3
# Fine gate whose bank is wide enough for a root buffer of its own
set fine_gate_bank_limit 128
# Buffer ahead of a single SRAM tap that is early against the target
set macro_tap_step_cell BUFx2_ASAP7_75t_L

set setup_margin     25.0
set hold_margin      10.0
# Hold margin of the repair after detailed routing, at FF on extracted wires
set route_hold_margin 8.0
set slvt_limit       0.30

# ============================================================================
# Placement and routing
# ============================================================================

set signal_layers    {M2 M7}
set clock_layers     {M4 M7}
set supply_layers    {M8 M9}
set place_density    0.62
set cell_padding     1
set rcx_rules        $platform_dir/rcx_patterns.rules

# Global-route capacity left free on each layer. M2 and M3 carry the pin
# access and most of the demand, M4 to M7 are less than a fifth used.
set route_adjustments {M2 0.45 M3 0.35 M4 0.15 M5 0.15 M6 0.15 M7 0.15}

# ============================================================================
# Finishing
# ============================================================================

# Each Vt has its own fillers, since the filler takes the implant of the
# cells beside it.
set filler_cells     {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set cell_gds         [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
                           $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
