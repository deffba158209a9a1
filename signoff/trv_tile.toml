# ------------------------------------------------------------------------------
# trv_tile.toml : sign-off configuration of the traversal tile
# ------------------------------------------------------------------------------

include  = ["signoff/trv_tile.limits.toml", "signoff/trv_tile_common.toml"]
design   = "design.json"
patience = 4

# The flow folder, build/trv_tile after make signoff. Another run is judged
# with -D build=FOLDER.
[vars]
build = "build/trv_tile"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

# ------------------------------------------------------------------------------
# Goals of release 1.2, 3% below release 1.1 (run R17)
# ------------------------------------------------------------------------------

[[goal]]
figure = "power_mw"                 # 78.23 mW in 1.1
max    = 75.9

[[goal]]
figure = "cell_area_um2"            # 9,166.9 um2 in 1.1
max    = 8890

# ------------------------------------------------------------------------------
# Pin compatibility with release 1.1
# ------------------------------------------------------------------------------

# views/trv_tile_1_1.lef is release 1.1's hand-off LEF, written by
# flow/abstract.tcl on the ECO database of commit ed4ca21 (run R18). The
# whole abstract of 1.2 cannot equal it: the obstructions on the implant
# layers end at the top of the highest cell, 146.237 um in 1.1 and
# 146.129 um in 1.2 (run R21), so a [[rebuilt]] entry fails on them. The
# outline, the pins, their shapes and their order are compared instead by
# the project check lef_pins_final (scripts/check_lef_pins.py), which fails
# on a pin moved by one track.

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
files     = ["tb/trv_tile_tb.sv"]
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

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# Sign-off's benches take the tile at its 64 slots, where the pointer register
# file is one macro. The 256-slot bench is the test of the macro pair's read
# select.
[[fault]]
name    = "ptr_rf_read_select"
patch   = "tests/faults/ptr_rf_read_select.patch"
command = "tests/slots/run.sh random"
says    = "BENCH FAIL"
