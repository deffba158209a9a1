# ------------------------------------------------------------------------------
# trv_tile_eco1.toml : sign-off configuration of ECO 1 on release 1.0
# ------------------------------------------------------------------------------

include  = ["signoff/trv_tile.limits.toml", "signoff/trv_tile_common.toml"]
name     = "trv_tile_eco1"
design   = "$build/src/design.json"
patience = 4

# The ECO folder and the release folder that it starts from, after make
# signoff.
[vars]
build   = "build/trv_tile_eco1"
release = "build/trv_tile"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen from release 1.0
# ------------------------------------------------------------------------------

# The new flip-flops are sinks that the tree gains on existing leaves, and
# the removed cells are the old next-state logic that no register reads any
# more. Both lists come from the edit's report (runs/r14_eco1.rst).
[frozen]
start  = "$release/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 adds eight flip-flops on existing clock leaves and removes the control unit's old next-state gates"
except = [
    "u_ctrl.crossing_reset$_DFF_P_", "u_ctrl.crossing_reset_sync.hold_stage$_DFF_P_",
    "u_ctrl.crossing_reset_sync.sync_stage$_DFF_P_", "u_ctrl.reset_confirm$_DFF_P_",
    "u_ctrl.reset_confirm_sync.hold_stage$_DFF_P_", "u_ctrl.reset_confirm_sync.sync_stage$_DFF_P_",
    "u_ctrl.reset_owed$_SDFFE_PP1P_", "u_ctrl.reset_to_bus$_DFF_P_",
    "u_ctrl._2093_", "u_ctrl._2094_", "u_ctrl._2096_", "u_ctrl._2097_",
    "u_ctrl._2098_", "u_ctrl._2099_", "u_ctrl._2100_", "u_ctrl._2104_",
    "u_ctrl._2105_", "u_ctrl._2106_", "u_ctrl._2108_", "u_ctrl._2110_",
    "u_ctrl._2111_", "u_ctrl._2116_", "u_ctrl._2117_", "u_ctrl._2118_",
    "u_ctrl._2121_", "u_ctrl._2122_", "u_ctrl._2123_", "u_ctrl._2124_",
    "u_ctrl._2125_", "u_ctrl._2126_", "u_ctrl._2127_", "u_ctrl._2726_",
    "u_ctrl._2727_", "u_ctrl._2728_", "u_ctrl._2729_", "u_ctrl._2730_",
    "u_ctrl._2731_", "u_ctrl._3016_", "u_ctrl._3066_", "u_ctrl._3067_",
    "u_ctrl._3068_", "u_ctrl._3069_", "u_ctrl._3132_", "u_ctrl._3133_",
    "u_ctrl._3134_", "u_ctrl._3135_", "u_ctrl._3136_", "u_ctrl._3137_",
    "u_ctrl._3139_", "u_ctrl._3140_", "u_ctrl._3141_", "u_ctrl._3142_",
    "u_ctrl._3143_", "u_ctrl._3144_", "u_ctrl._3145_", "u_ctrl._3146_",
    "u_ctrl._3147_", "u_ctrl._3148_", "u_ctrl._3149_",
]

# ------------------------------------------------------------------------------
# Size of the ECO, from the patch
# ------------------------------------------------------------------------------

# 8 new registers and 14 changed ones take about 80 cells and 150 nets whose
# pins change, and sweep about 50 old gates, whose output nets sign-off counts
# as rerouted too (R14: 199 for 148 routed nets). A few held nets whose wires
# pass over the new cells' pins are routed again as well, allowed up to 40.
# No start cell may move.
[[goal]]
figure = "cells_added"
max    = 90

[[goal]]
figure = "cells_removed"
max    = 60

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 240

# ------------------------------------------------------------------------------
# Reset crossing runs
# ------------------------------------------------------------------------------

# Sign-off's synchronizer samples exactly at the edge. hclk cycles lengthened
# by up to 2 D (1.778 ns) stand in for late captures on the hclk side, since
# each moves an hclk capture and the next hclk launch one crossing delay
# later, and resetowed also lengthens one clk cycle for the clk side. Every
# period stays at least its nominal length. resetrace puts the request at the
# worst point of datasheet section 10.2, resetpairs pairs resets of both
# domains, and resetowed replays review findings E1 and E5.
[[extra_bench]]
top       = "trv_tile_tb"
files     = ["$build/src/tb/trv_tile_tb.sv"]
timescale = "1ns/1ps"
plusargs  = [
    "+test=resetrace",
    "+test=resetpairs",
    "+test=resetowed",
    "+test=resetpairs +hclk_jitter_ns=1.778 +seed=1",
    "+test=mainreset +hclk_jitter_ns=1.778 +seed=1",
    "+test=mainreset +hclk_jitter_ns=1.778 +seed=2",
    "+test=mainreset +hclk_jitter_ns=1.778 +seed=3",
    "+test=mainreset +hclk_jitter_ns=1.778 +seed=4",
    "+test=fabricreset +hclk_jitter_ns=1.778 +seed=1",
    "+test=fabricreset +hclk_jitter_ns=1.778 +seed=2",
    "+test=fabricreset +hclk_jitter_ns=1.778 +seed=3",
]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func"]
reason = "both resets are asserted asynchronously and synchronized in their own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.request", "u_ctrl.acknowledge", "u_ctrl.reset_confirm"]
modes  = ["func"]
reason = "four-phase register handshake and the reset confirmation, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_ctrl.bus_reset_sync.hold_stage", "u_ctrl.reset_to_bus", "u_ctrl.crossing_reset"]
modes  = ["func"]
reason = "each side also resets while the other domain is in reset, through a synchronizer of its own, and the main side's reset and its handshake request each have one"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.held_index", "u_ctrl.held_write", "u_ctrl.held_wdata"]
modes  = ["func"]
reason = "loaded by the hclk side before the request rises and held until the acknowledge is seen, taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.held_rdata", "u_ctrl.held_error"]
modes  = ["func"]
reason = "loaded by the clk side with the rising acknowledge and held until the request falls, taken on the synchronized acknowledge"
