# ============================================================================
# clock_tree.tcl : clock tree, SRAM clock taps and trunk rule
# ============================================================================

source flow/load.tcl
source flow/stage_report.tcl
read_design_db 3_place.odb
read_checked_sdc constraints/trv_tile_flow.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# SRAM clock pins off the tree
# ============================================================================

# The tree builder would give the SRAMs a tree of their own, clocked well
# before the registers. They are taken off here and tapped from the register
# tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne "clk"} continue
        lappend macro_clocks $iterm
        $iterm disconnect
    }
}
puts "[llength $macro_clocks] SRAM clock pins taken off the tree"

# ============================================================================
# Free root
# ============================================================================

proc place_cell {inst x y} {
    set block [ord::get_db_block]
    foreach other [$block getInsts] {
        if {![[$other getMaster] isBlock]} continue
        set box [$other getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            set x [expr {[$box xMax] + 3 * [$block getDbUnitsPerMicron]}]
        }
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

proc add_buffer {master name input} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    return $buffer
}

# The ungated registers hang on one buffer beside the root gates, so that
# the clock pin drives only cells in the clock root. The builder then puts
# its top tree there, and every branch starts at the pin. With the sinks
# spread over the die, the top tree's root lands in the middle of the block
# and each gated branch runs there and back.
set clock_net [$block findNet clk]
set root_gates {}
foreach inst [[$block findGroup clock_root] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend root_gates $inst }
}
set free_root [add_buffer $free_root_cell clkbuf_free_root $clock_net]
set free_net [[$free_root findITerm Y] getNet]
set moved 0
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $free_root || [lsearch -exact $root_gates $inst] >= 0} continue
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $free_net
    incr moved
}
set sum_x 0
set sum_y 0
foreach gate $root_gates {
    lassign [$gate getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
place_cell $free_root [expr {$sum_x / [llength $root_gates]}] [expr {$sum_y / [llength $root_gates]}]
[$block findGroup clock_root] addInst $free_root
puts "$moved sinks moved from clk to [$free_net getName]"

# The fine gates get a root buffer of their own beside it. Hung on the free
# tree, a fine gate sits below five levels built for 1,161 registers, and
# its registers arrive about 90 ps after the ungated ones at SS. A tree of
# 71 gates alone is two levels shallower.
set fine_root [add_buffer $free_root_cell clkbuf_fine_root $clock_net]
set fine_net [[$fine_root findITerm Y] getNet]
set fine_gates 0
foreach iterm [$free_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match ICG* [[$inst getMaster] getName]]} continue
    $iterm disconnect
    $iterm connect $fine_net
    incr fine_gates
}
place_cell $fine_root [expr {$sum_x / [llength $root_gates] + 2 * $dbu}] [expr {$sum_y / [llength $root_gates]}]
[$block findGroup clock_root] addInst $fine_root
puts "$fine_gates fine gates moved to [$fine_net getName]"

# A fine gate of a wide bank (the skid entries and the fill response, 256 to
# 280 registers) needs a subtree of four levels, which under the fine tree
# puts its registers 50 to 90 ps after the mean. These gates hang on a third
# root buffer, like the root gates.
set bank_root [add_buffer $free_root_cell clkbuf_bank_root $clock_net]
set bank_net [[$bank_root findITerm Y] getNet]
set banks 0
foreach iterm [$fine_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} continue
    set registers 0
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} { incr registers }
    }
    if {$registers <= $fine_gate_bank_limit} continue
    $iterm disconnect
    $iterm connect $bank_net
    incr banks
}
place_cell $bank_root [expr {$sum_x / [llength $root_gates] + 4 * $dbu}] [expr {$sum_y / [llength $root_gates]}]
[$block findGroup clock_root] addInst $bank_root
puts "$banks fine gates of wide banks moved to [$bank_net getName]"

# hclk has one fine gate. Its 53 ungated registers hang on a buffer beside
# it, so that both branches start at the hclk pin with one cell each.
set bus_net [$block findNet hclk]
set bus_root [add_buffer $free_root_cell clkbuf_bus_root $bus_net]
set bus_free [[$bus_root findITerm Y] getNet]
set bus_gate ""
foreach iterm [$bus_net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $bus_root || ![$iterm isInputSignal]} continue
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set bus_gate $inst
        continue
    }
    $iterm disconnect
    $iterm connect $bus_free
}
lassign [$bus_gate getLocation] x y
place_cell $bus_root [expr {$x + 2 * $dbu}] $y

# ============================================================================
# Clock tree
# ============================================================================

# The root gates and their enable flop stay beside the clock pin, where the
# floorplan put them. The tree builder moves a gate that is not fixed to the
# middle of its loads, 120 um into its lane. The builder's own latency
# balance is off, since it pads every branch to the slowest one that it
# estimates (47 delay buffers, 378 ps mean at SS in the first trial), and the
# branches are balanced below against the fine-gated registers instead.
foreach inst [[$block findGroup clock_root] getInsts] {
    $inst setPlacementStatus FIRM
}
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -dont_use_dummy_load -apply_ndr none -repair_clock_nets \
    -no_insertion_delay

set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach root [list $free_root $fine_root $bank_root $bus_root] {
    if {[[$root findITerm A] getNet] eq "NULL"} { error "the tree builder left [$root getName] unconnected" }
}

# The root buffers were placed off the site grid and are left to the legalizer.
foreach root [list $free_root $fine_root $bank_root $bus_root] {
    $root setPlacementStatus PLACED
}

# ============================================================================
# Top of the tree
# ============================================================================

# Every load of clk lies within a few um of the pin, so the top buffer
# drives them all and the builder's second level goes.
set top_net [[[$block findInst clkbuf_0_clk] findITerm Y] getNet]
set second {}
foreach iterm [$top_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match clkbuf_*_clk [$inst getName]]} { lappend second $inst }
}
foreach inst $second {
    set net [[$inst findITerm Y] getNet]
    set loads {}
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} { lappend loads $load }
    }
    foreach load $loads {
        $load disconnect
        $load connect $top_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "[llength $second] buffers of the top level removed"
estimate_parasitics -placement

# ============================================================================
# Leaf buffers
# ============================================================================

# The builder drives every leaf with its largest buffer, about 14 registers
# on a few um of wire each. A smaller leaf cell carries that load within the
# clock slew limit, for less area and less clock power.
proc leaf_buffer {inst} {
    if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_sram* [$inst getName]]} { return 0 }
    set loads 0
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set master [[$load getInst] getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} { return 0 }
        incr loads
    }
    return [expr {$loads > 0}]
}
set leaf_master [[ord::get_db] findMaster $leaf_clock_cell]
set leaf_resized 0
foreach inst [$block getInsts] {
    if {![leaf_buffer $inst] || [$inst getMaster] eq $leaf_master} continue
    $inst swapMaster $leaf_master
    incr leaf_resized
}
puts "$leaf_resized leaf buffers to $leaf_clock_cell"
estimate_parasitics -placement

# ============================================================================
# Arrivals
# ============================================================================

proc arrival_ff {pin} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [expr {[dict get $times clk ff] * 1e12}]
}

# ============================================================================
# Branch means
# ============================================================================

proc gate_above {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set above [$driver getInst]
        if {[string match ICG* [[$above getMaster] getName]]} { return $above }
        set net [[$above findITerm A] getNet]
    }
    return ""
}

proc register_inst {pin} {
    set block [ord::get_db_block]
    set name [join [lrange [split $pin /] 0 end-1] /]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    return $inst
}

# ============================================================================
# Fine gate branches
# ============================================================================

# A fine gate whose registers arrive early against the mean of all
# fine-gated registers by more than half a step gets a buffer ahead of its
# clock pin.
proc fine_gate_offsets {} {
    set offsets {}
    set all {}
    dict for {pin time} [dict get [register_latencies] clk ss] {
        set inst [register_inst $pin]
        if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
        set gate [gate_above $inst]
        if {$gate eq "" || [string match u_cg_* [$gate getName]]} continue
        dict lappend offsets [$gate getName] $time
        lappend all $time
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    return [dict map {name values} $offsets {expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}}]
}

set stepped 0
for {set round 0} {$round < $fine_gate_rounds} {incr round} {
    set changed 0
    dict for {name offset} [fine_gate_offsets] {
        set gate [$block findInst $name]
        set clock_pin [$gate findITerm CLK]
        if {$offset < -$root_step_ps / 2} {
            set buffer [add_buffer $root_step_cell clkbuf_gate_$stepped [$clock_pin getNet]]
            lassign [$clock_pin getAvgXY] found x y
            place_cell $buffer $x $y
            $clock_pin disconnect
            $clock_pin connect [[$buffer findITerm Y] getNet]
            incr stepped
            incr changed
            puts [format "%-28s %6.1f ps early, buffer added" $name $offset]
        }
    }
    if {!$changed} break
    estimate_parasitics -placement
}
puts "$stepped buffers ahead of fine gates"
global_connect

# ============================================================================
# Root branches
# ============================================================================

# Every register descends from one of the cells on the top net: the nine
# root gates, the free root, the fine root and the bank root. The fine-gated
# registers, which sit below a gate and its subtree, arrive last. Each other
# root cell whose registers arrive early on average gets buffers ahead of
# it, one at a time, until its mean is within half a step of the fine root's.
proc root_cell {inst top_net} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set above [$driver getInst]
        set input [$above findITerm A]
        if {$input eq "NULL"} { set input [$above findITerm CLK] }
        if {$input eq "NULL"} { return "" }
        if {[$input getNet] eq $top_net} { return $above }
        set net [$input getNet]
    }
    return ""
}

proc root_means {top_net} {
    set sums {}
    dict for {pin time} [dict get [register_latencies] clk ss] {
        set inst [register_inst $pin]
        if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
        set root [root_cell $inst $top_net]
        if {$root eq ""} continue
        dict lappend sums [$root getName] $time
    }
    return [dict map {name times} $sums {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
}

# The steps go ahead of each root cell, so the top net is that of the cells
# that the first step of a branch now drives.
set means [root_means $top_net]
set target [dict get $means [$fine_root getName]]
set added 0
dict for {name mean} $means {
    if {$name eq [$fine_root getName]} continue
    set root [$block findInst $name]
    set clock_pin [$root findITerm A]
    if {$clock_pin eq "NULL"} { set clock_pin [$root findITerm CLK] }
    set count 0
    while {$mean < $target - $root_step_ps / 2 && $count < $root_step_limit} {
        set buffer [add_buffer $root_step_cell clkbuf_root_${count}_[string map {. _} $name] [$clock_pin getNet]]
        lassign [$clock_pin getAvgXY] found x y
        place_cell $buffer $x $y
        $clock_pin disconnect
        $clock_pin connect [[$buffer findITerm Y] getNet]
        set clock_pin [$buffer findITerm A]
        incr count
        incr added
        estimate_parasitics -placement
        set mean [dict get [root_means $top_net] [$buffer getName]]
    }
    puts [format "%-18s %2d buffers, mean %.1f ps against %.1f ps" $name $count $mean $target]
}
puts "$added buffers ahead of the root cells"
global_connect

# ============================================================================
# SRAM clock taps
# ============================================================================

# The SRAMs hang on one branch of their own, so that their pin loads do not
# slow a half of the register tree, and each SRAM has a buffer beside its
# clock pin.
set latencies [dict get [register_latencies] clk ff]
set mean_ff [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
set target [expr {$mean_ff - $macro_clock_lead}]

# The branch starts on the clock port's net beside the tree's root buffer,
# where one more pin costs the registers nothing. A trunk of about 200 um
# runs from there to a buffer at the middle of the SRAM clock pins, which
# drives the taps, with a repeater halfway that halves the wire's RC delay.
set tap_net [$block findNet clk]
set sram_root [add_buffer $cts_root_buffer clkbuf_sram_root $tap_net]
lassign [[[$block findInst clkbuf_0_clk] findITerm A] getAvgXY] found root_x root_y
place_cell $sram_root $root_x $root_y
set sum_x 0.0
set sum_y 0.0
foreach iterm $macro_clocks {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set trunk_x [expr {$sum_x / [llength $macro_clocks]}]
set trunk_y [expr {$sum_y / [llength $macro_clocks]}]
set sram_repeater [add_buffer $cts_root_buffer clkbuf_sram_repeater [[$sram_root findITerm Y] getNet]]
place_cell $sram_repeater [expr {($root_x + $trunk_x) / 2}] [expr {($root_y + $trunk_y) / 2}]
set sram_trunk [add_buffer $cts_root_buffer clkbuf_sram_trunk [[$sram_repeater findITerm Y] getNet]]
place_cell $sram_trunk $trunk_x $trunk_y
set branch [[$sram_trunk findITerm Y] getNet]
set taps {}
foreach iterm $macro_clocks {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![dict exists $taps $name]} {
        set buffer [add_buffer $macro_clock_cell clkbuf_sram_[dict size $taps] $branch]
        lassign [$iterm getAvgXY] found x y
        place_cell $buffer [expr {[[$inst getBBox] xMax] + 3 * $dbu}] $y
        dict set taps $name [[$buffer findITerm Y] getNet]
    }
    $iterm connect [dict get $taps $name]
}
global_connect

proc sram_mean_ff {taps} {
    set times {}
    dict for {name net} $taps {
        foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
            lappend times [arrival_ff $pin]
        }
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc sram_last_ff {taps} {
    set times {}
    dict for {name net} $taps {
        foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
            lappend times [arrival_ff $pin]
        }
    }
    return [tcl::mathfunc::max {*}$times]
}

# The branch is delayed until its last SRAM reaches the target, and the
# earlier ones are then delayed at their own taps.
estimate_parasitics -placement
set sram_last [sram_last_ff $taps]
set macro_step_ps 10.0
set macro_step_limit 16
set steps 0
while {$sram_last < $target - $macro_step_ps / 2 && $steps < $macro_step_limit} {
    set input [$sram_root findITerm A]
    set buffer [add_buffer $root_step_cell clkbuf_sram_step_$steps [$input getNet]]
    place_cell $buffer $root_x $root_y
    $input disconnect
    $input connect [[$buffer findITerm Y] getNet]
    incr steps
    estimate_parasitics -placement
    set sram_last [sram_last_ff $taps]
}

set tap_steps 0
dict for {name net} $taps {
    set tap [[$net getFirstOutput] getInst]
    set pins [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    for {set count 0} {$count < $macro_step_limit} {incr count} {
        set times {}
        foreach pin $pins { lappend times [arrival_ff $pin] }
        if {[tcl::mathop::+ {*}$times] / [llength $times] >= $target - $macro_step_ps / 2} break
        set input [$tap findITerm A]
        set buffer [add_buffer $macro_tap_step_cell clkbuf_sram_tap_$tap_steps [$input getNet]]
        lassign [$input getAvgXY] found x y
        place_cell $buffer $x $y
        $input disconnect
        $input connect [[$buffer findITerm Y] getNet]
        incr tap_steps
        estimate_parasitics -placement
    }
}
puts "$tap_steps buffers ahead of single SRAM taps"
set sram_mean [sram_mean_ff $taps]
set tap_arrival [arrival_ff [get_pins clkbuf_sram_root/A]]
puts [format "mean register arrival at ff %.1f ps, SRAM target %.1f ps, SRAMs at %.1f ps after %d buffers" \
    $mean_ff $target $sram_mean $steps]
global_connect

# ============================================================================
# Late branches
# ============================================================================

# Leaves at the edge of the macro region, and some leaves of the wide banks'
# subtrees, arrive well after the mean, and some of their registers take
# port budgets. Where the leaves under one buffer are late on average, that
# buffer is fed from one level further up. Moving the buffer rather than its
# leaves adds one load to the upper net, not a dozen.
estimate_parasitics -placement
set latencies [dict get [register_latencies] clk ss]
set mean_ss [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
set parents {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set parent [[$driver getInst] getName]
    foreach load [$net getITerms] {
        set name [string map {\\ {}} "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        if {![dict exists $latencies $name]} continue
        dict lappend parents $parent [expr {[dict get $latencies $name] - $mean_ss}]
    }
}
set moved {}
dict for {name values} $parents {
    set late [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {$late < $leaf_trim} continue
    set parent [$block findInst $name]
    set driver [[[$parent findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    set upper [[[$driver getInst] findITerm A] getNet]
    [$parent findITerm A] disconnect
    [$parent findITerm A] connect $upper
    lappend moved [format "%s %.1f ps late, now on %s" $name $late [$upper getName]]
}
puts "[llength $moved] tree buffers moved up a level"
puts [join $moved \n]

# A register on a port path that arrives more than port_trim after the mean
# at SS has its leaf buffer fed from one level further up, which takes one
# buffer out of its path. The port budgets hold those registers within
# 44.45 ps of the mean, and extraction after routing moves the latest of
# them by up to 6 ps against this estimate (R19).
estimate_parasitics -placement
set latencies [dict get [register_latencies] clk ss]
set mean_ss [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
set port_cells {}
foreach name [port_registers] { dict set port_cells $name 1 }
set raised {}
foreach inst [$block getInsts] {
    if {![leaf_buffer $inst]} continue
    set late -1e9
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set cell [string map {\\ {}} [[$load getInst] getName]]
        set name "$cell/[[$load getMTerm] getName]"
        if {![dict exists $port_cells $cell] || ![dict exists $latencies $name]} continue
        set late [expr {max($late, [dict get $latencies $name] - $mean_ss)}]
    }
    if {$late < $port_trim} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    set upper [[[$driver getInst] findITerm A] getNet]
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $upper
    lappend raised [format "%s port register %.1f ps late, now on %s" [$inst getName] $late [$upper getName]]
}
puts "[llength $raised] leaf buffers of late port registers moved up a level"
puts [join $raised \n]

# A buffer left with no load goes, with its net.
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] > 1} continue
    puts "[$inst getName] drives nothing now and is removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# ============================================================================
# Trunk rule
# ============================================================================

# Nets that drive only other tree cells carry the long runs.
set rule_args {}
dict for {key value} $trunk_ndr { lappend rule_args -$key "*$value" }
create_ndr -name clock_trunk {*}$rule_args
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
    set leaf 0
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set master [[$load getInst] getMaster]
        if {[$master isSequential] || [$master isBlock]} { set leaf 1; break }
    }
    if {$leaf} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
}
puts "$trunks trunk nets on clock_trunk"

# ============================================================================
# Legalization
# ============================================================================

legalize
write_db $build_dir/4_1_tree.odb

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
set latencies [dict get [register_latencies] clk ff]
set mean_ff [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
set report [open $reports_dir/4_1_tree_taps.txt w]
puts $report [format "branch root at %.1f ps at ff, %d buffers ahead of it" $tap_arrival $steps]
puts $report [format "%-28s %10s %10s" sram pin_ff_ps lead_ps]
dict for {name net} $taps {
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        set arrival [arrival_ff $pin]
        puts $report [format "%-28s %10.1f %10.1f" [get_full_name $pin] $arrival [expr {$mean_ff - $arrival}]]
    }
}
close $report
# Mean arrival at FF of each leaf net's registers, for the scan restitch
set leaves {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![[$inst getMaster] isSequential]} continue
    set net [$clock_pin getNet]
    set name "[string map {\\ {}} [$inst getName]]/CLK"
    if {$net eq "NULL" || ![dict exists $latencies $name]} continue
    dict lappend leaves [$net getName] [dict get $latencies $name]
}
set handle [open $reports_dir/4_1_tree_leaves.txt w]
puts $handle "# leaf net, registers, mean arrival at ff in ps"
dict for {name times} $leaves {
    puts $handle [format "%s %d %.1f" $name [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}
close $handle
report_cts -out_file $reports_dir/4_1_tree_cts.txt
write_clock_report $reports_dir/4_1_tree_clock.txt
puts [exec cat $reports_dir/4_1_tree_taps.txt $reports_dir/4_1_tree_clock.txt]
