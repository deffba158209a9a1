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
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func"]
reason = "both resets are asserted asynchronously and synchronized in their own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.request", "u_ctrl.acknowledge"]
modes  = ["func"]
reason = "four-phase register handshake, each direction through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_ctrl.bus_reset_sync.hold_stage", "u_ctrl.main_reset_sync.hold_stage"]
modes  = ["func"]
reason = "each side also resets while the other domain is in reset, through a synchronizer of its own"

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

