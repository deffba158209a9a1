# ------------------------------------------------------------------------------
# trv_tile_common.toml : sign-off settings shared by the release and its ECOs
# ------------------------------------------------------------------------------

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
# Scan ports in functional mode
# ------------------------------------------------------------------------------

# In capture the chain ends carry functional data. They get 45% of their
# clock's period, chain 7 on hclk and the others on clk.
[[timing.port]]
name      = ["scan_in*7*", "scan_out*7*"]
modes     = ["func"]
input_ns  = [0.0, 1.125]
output_ns = [0.0, 1.125]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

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
# Ports without logic, from the datasheet
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["leaf_data[6]", "leaf_data[7]"]
reason = "the leaf word's slot field has 8 bits, and its upper two are 0 with 64 slots"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ both start a transfer and IDLE and BUSY neither, so only HTRANS[1] decides"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
          "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the widest writable field is BASE[23:0], and bits without a field are not stored"

[[allow]]
what   = "unread_input"
names  = ["hit_data[42]", "hit_data[43]", "hit_data[44]", "hit_data[45]", "hit_data[46]", "hit_data[47]"]
reason = "bits 47 to 42 of the hit word are ignored"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
mode  = "func"
from_ns = "load_start_ns"
to_ns   = "load_end_ns"
# Flip-chip bumps, one rail a row, rows 21.6 um apart and each rail's bumps
# 43.2 um apart (two strap pitches), staggered. Each 16 um pad sits on an M9
# strap of its own rail and feeds it at three points under the pad.
sources.VDD = [
    ["M9", 10.36, 4.00], ["M9", 10.36, 10.00], ["M9", 10.36, 16.00],
    ["M9", 53.56, 4.00], ["M9", 53.56, 10.00], ["M9", 53.56, 16.00],
    ["M9", 96.76, 4.00], ["M9", 96.76, 10.00], ["M9", 96.76, 16.00],
    ["M9", 139.96, 4.00], ["M9", 139.96, 10.00], ["M9", 139.96, 16.00],
    ["M9", 183.16, 4.00], ["M9", 183.16, 10.00], ["M9", 183.16, 16.00],
    ["M9", 31.96, 47.20], ["M9", 31.96, 53.20], ["M9", 31.96, 59.20],
    ["M9", 75.16, 47.20], ["M9", 75.16, 53.20], ["M9", 75.16, 59.20],
    ["M9", 118.36, 47.20], ["M9", 118.36, 53.20], ["M9", 118.36, 59.20],
    ["M9", 161.56, 47.20], ["M9", 161.56, 53.20], ["M9", 161.56, 59.20],
    ["M9", 10.36, 90.40], ["M9", 10.36, 96.40], ["M9", 10.36, 102.40],
    ["M9", 53.56, 90.40], ["M9", 53.56, 96.40], ["M9", 53.56, 102.40],
    ["M9", 96.76, 90.40], ["M9", 96.76, 96.40], ["M9", 96.76, 102.40],
    ["M9", 139.96, 90.40], ["M9", 139.96, 96.40], ["M9", 139.96, 102.40],
    ["M9", 183.16, 90.40], ["M9", 183.16, 96.40], ["M9", 183.16, 102.40],
    ["M9", 31.96, 133.60], ["M9", 31.96, 139.60], ["M9", 31.96, 145.60],
    ["M9", 75.16, 133.60], ["M9", 75.16, 139.60], ["M9", 75.16, 145.60],
    ["M9", 118.36, 133.60], ["M9", 118.36, 139.60], ["M9", 118.36, 145.60],
    ["M9", 161.56, 133.60], ["M9", 161.56, 139.60], ["M9", 161.56, 145.60],
]
sources.VSS = [
    ["M9", 28.76, 25.60], ["M9", 28.76, 31.60], ["M9", 28.76, 37.60],
    ["M9", 71.96, 25.60], ["M9", 71.96, 31.60], ["M9", 71.96, 37.60],
    ["M9", 115.16, 25.60], ["M9", 115.16, 31.60], ["M9", 115.16, 37.60],
    ["M9", 158.36, 25.60], ["M9", 158.36, 31.60], ["M9", 158.36, 37.60],
    ["M9", 7.16, 68.80], ["M9", 7.16, 74.80], ["M9", 7.16, 80.80],
    ["M9", 50.36, 68.80], ["M9", 50.36, 74.80], ["M9", 50.36, 80.80],
    ["M9", 93.56, 68.80], ["M9", 93.56, 74.80], ["M9", 93.56, 80.80],
    ["M9", 136.76, 68.80], ["M9", 136.76, 74.80], ["M9", 136.76, 80.80],
    ["M9", 179.96, 68.80], ["M9", 179.96, 74.80], ["M9", 179.96, 80.80],
    ["M9", 28.76, 112.00], ["M9", 28.76, 118.00], ["M9", 28.76, 124.00],
    ["M9", 71.96, 112.00], ["M9", 71.96, 118.00], ["M9", 71.96, 124.00],
    ["M9", 115.16, 112.00], ["M9", 115.16, 118.00], ["M9", 115.16, 124.00],
    ["M9", 158.36, 112.00], ["M9", 158.36, 118.00], ["M9", 158.36, 124.00],
]
