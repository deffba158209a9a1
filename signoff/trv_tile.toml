# ------------------------------------------------------------------------------
# trv_tile.toml : sign-off configuration of the traversal tile
# ------------------------------------------------------------------------------

include = "signoff/trv_tile.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/trv_tile/1_synth.v"
odb   = "build/trv_tile/6_final.odb"
gds   = "build/trv_tile/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/trv_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/trv_tile_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets in shift mode, from the specification
# ------------------------------------------------------------------------------

# Every port gets 4 ns of the 10 ns shift period on each side of the block.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Macros, with the project's own behavioural models
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# ------------------------------------------------------------------------------
# Scan, added after synthesis
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in at floorplan and chains stitched after placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func"]
reason = "both resets are asserted asynchronously and synchronized in their own domain"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
mode  = "func"
from_ns = "load_start_ns"
to_ns   = "load_end_ns"
