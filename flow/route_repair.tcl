# ============================================================================
# route_repair.tcl : closure repair on the routed database
# ============================================================================

# Writes 5_2_placed.odb, where the nets of changed cells have no wires, with
# their names in repair/eco_nets.txt, for the ECO route and
# route_repair_finish.tcl.

source flow/load.tcl
source flow/stage_report.tcl
read_design_db 5_route.odb
set ::clock_tree_built 1
read_checked_sdc constraints/trv_tile_flow.sdc

set repair_start [clock seconds]
set block [ord::get_db_block]
# The routed stage's own extraction is read. Extraction in this session
# would number the wires' points for its nodes, and the ECO route could not
# then write a held wire back unchanged.
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_route.spef
}
puts [format "routed: wns ss %.1f ps, whs ff %.1f ps" \
    [sta::worst_slack -max -corner ss] [sta::worst_slack -min -corner ff]]

# ============================================================================
# Port registers on the routed tree
# ============================================================================

# The port budgets hold a register on a port path within 44.45 ps of the
# mean arrival. A leaf buffer with such a register more than
# route_port_trim after the mean at SS on the routed wires is fed from one
# level further up, as at the tree stage, and the two nets whose loads
# change are routed again with the repair's.
set route_port_trim 40.0
set latencies [dict get [register_latencies] clk ss]
set mean_ss [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
set port_cells {}
foreach name [port_registers] { dict set port_cells $name 1 }
set leaf_late {}
foreach name [dict keys $port_cells] {
    if {![dict exists $latencies $name/CLK]} continue
    set late [expr {[dict get $latencies $name/CLK] - $mean_ss}]
    if {$late < $route_port_trim} continue
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { set inst [$block findInst $name] }
    if {$inst eq "NULL"} { error "port register $name is not in the database" }
    set leaf [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
    if {![string match clkbuf_* [$leaf getName]]} continue
    dict set leaf_late [$leaf getName] [expr {max($late, [dict exists $leaf_late [$leaf getName]] ? [dict get $leaf_late [$leaf getName]] : 0)}]
}
set clock_nets {}
dict for {name late} $leaf_late {
    set leaf [$block findInst $name]
    set input [$leaf findITerm A]
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
        puts "WARNING: leaf $name with a port register $late ps late has no tree buffer above it"
        continue
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    dict set clock_nets [[$input getNet] getName] [$input getNet]
    dict set clock_nets [$upper getName] $upper
    $input disconnect
    $input connect $upper
    puts [format "%s: port register %.1f ps late at SS, leaf now on %s" $name $late [$upper getName]]
}
puts "[dict size $leaf_late] leaf buffers of late port registers fed a level higher"

# ============================================================================
# Repair
# ============================================================================

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ============================================================================
# Slew on routed wires
# ============================================================================

# A net that the router takes round an SRAM column can end over the slew
# limit that placement met (R11, 233 um for 105 um between the pins). Every
# standard-cell pin within 5% of the limit gets its driver replaced by the
# smallest equivalent cell of at least 1.5 times the area and the same Vt.
# The design limit is tightened only while the pins are listed. The tool
# takes the lower of the design and library limits, so a design limit far
# above every library limit then stands for none, and macro pins keep
# their own.
set slew_limit 320.0
proc slew_drivers {limit} {
    set_max_transition [expr {0.95 * $limit}] [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set_max_transition 1e6 [current_design]
    set drivers {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
        # An output port's pin counts too, and its net's driver is the port
        # buffer.
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set bterm [[ord::get_db_block] findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "slew violator $name is neither a pin nor a port" }
            set driver [[$bterm getNet] getFirstOutput]
            if {$driver eq "NULL"} { error "output port $name has no driving cell" }
            set cell [get_cells [string map {[ \\[ ] \\]} [[$driver getInst] getName]]]
            dict set drivers [get_full_name $cell] $cell
            continue
        }
        set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            dict set drivers [get_full_name [$driver instance]] [$driver instance]
        }
    }
    return [dict values $drivers]
}

proc stronger_cell {master} {
    sta::make_equiv_cells [$master liberty_library]
    set vt [lindex [split [get_name $master] _] end]
    set area [get_property $master area]
    set best ""
    foreach cell [sta::find_equiv_cells $master] {
        set name [get_name $cell]
        if {![string match *_$vt $name] || [string match HB* $name] || [get_property $cell dont_use]} continue
        set cell_area [get_property $cell area]
        if {$cell_area >= 1.5 * $area && ($best eq "" || $cell_area < [get_property $best area])} {
            set best $cell
        }
    }
    return $best
}

set upsized {}
foreach inst [slew_drivers $slew_limit] {
    set name [get_full_name $inst]
    if {[string match clkbuf_* $name] || [string match delaybuf_* $name]} {
        puts "WARNING: clock tree cell $name drives a pin near its slew limit, left as built"
        continue
    }
    set master [lindex [get_lib_cells -of_objects $inst] 0]
    set stronger [stronger_cell $master]
    if {$stronger eq ""} {
        puts "WARNING: no stronger cell for [get_full_name $inst] ([get_name $master])"
        continue
    }
    puts "[get_full_name $inst]: [get_name $master] to [get_name $stronger]"
    replace_cell $inst $stronger
    lappend upsized [get_full_name $inst]
}

# ============================================================================
# Setup and hold
# ============================================================================

# Repair runs only where the routed block misses, and then keeps a margin.
set missed [expr {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0}]
global_route -start_incremental
if {[sta::worst_slack -max -corner ss] < 0} {
    unset_dont_use *_ASAP7_75t_SL
    repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_buffering -skip_gate_cloning \
        -repair_tns 100 -max_passes 4
    set_dont_use *_ASAP7_75t_SL
}
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
if {$missed && [sta::worst_slack -min] < $route_hold_margin} {
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $route_hold_margin -setup_margin 0 -max_buffer_percent 2
    set_dont_use $delay_cells
}

# ============================================================================
# Placement of new and resized cells
# ============================================================================

# Every other cell is locked, so only new and resized cells move. The bands
# are lifted meanwhile, since they keep out cells of no group.
set locked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {$missed || [llength $upsized]} {
    legalize 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect

# ============================================================================
# Nets to route again
# ============================================================================

# Only the nets of new, resized and moved cells lose their wires. The ECO
# route (eco_route_rounds.tcl) then routes them with every other wire held,
# and releases a held net only where the router names it as blocking.
set changed {}
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    lappend changed $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
global_route -end_incremental
dict for {name net} $clock_nets { dict set touched $name $net }
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
# A pin swap keeps the cell's master and place but moves its nets, and the
# incremental global route then drops their wires. Every other net that has
# lost its wire is listed too.
set unwired 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [dict exists $touched [$net getName]]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    dict set touched [$net getName] $net
    incr unwired
}
puts "[llength $changed] cells changed with [dict size $touched] nets, $unwired of them without wire otherwise"

file delete -force $build_dir/repair
file mkdir $build_dir/repair
set handle [open $build_dir/repair/eco_nets.txt w]
foreach name [dict keys $touched] { puts $handle $name }
close $handle
set report [open $build_dir/repair/repair.txt w]
puts $report [format "%-24s %10s" item value]
puts $report [format "%-24s %10d" port_leaves_raised [dict size $leaf_late]]
puts $report [format "%-24s %10d" drivers_upsized [llength $upsized]]
puts $report [format "%-24s %10d" cells_changed [llength $changed]]
puts $report [format "%-24s %10d" nets_to_route [dict size $touched]]
puts $report [format "%-24s %10d" nets_unwired_otherwise $unwired]
puts $report [format "%-24s %10.1f" repair_minutes [expr {([clock seconds] - $repair_start) / 60.0}]]
close $report
puts [exec cat $build_dir/repair/repair.txt]
check_supplies
write_db $build_dir/5_2_placed.odb
