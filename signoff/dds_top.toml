include = "signoff/dds_top.limits.toml"
design = "design.json"

[files]
synth = "build/dds_top/synth/dds_top.v"
def = "build/dds_top/final/dds_top.def"
gds = "build/dds_top/final/dds_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/dds_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dds_top.shift.sdc"]

# Test ports in the functional mode carry no data. They get the command
# stream's budget.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[macro]]
name = "dds_tile"
lef = "build/dds_tile/views/dds_tile.lef"
gds = "build/dds_tile/final/dds_tile.gds"
lib = { slow = "build/dds_tile/views/dds_tile_ss.lib", typical = "build/dds_tile/views/dds_tile_tt.lib", fast = "build/dds_tile/views/dds_tile_ff.lib" }
report = "build/dds_tile/signoff/report.json"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken through a two-flop synchronizer in rst_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.request_level*", "u_reg_if.acknowledge_level*"]
reason = "request and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.hold_*", "u_reg_if.stage_word*", "u_reg_if.stage_mode*", "u_reg_if.core_rdata*"]
reason = "request fields, register staging profile and core read data, held while the synchronized request or acknowledge that takes them is in flight"

# SCAN AND UNUSED INPUTS

# The top's own chains are stitched in the layout after the first placement.
# The RTL leaves their inputs unread and ties their outputs to 0.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[64]", "scan_in[65]", "scan_in[66]", "scan_in[67]", "scan_in[68]", "scan_in[69]", "scan_in[70]",
  "scan_in[71]", "scan_in[72]", "scan_out[64]", "scan_out[65]", "scan_out[66]", "scan_out[67]", "scan_out[68]",
  "scan_out[69]", "scan_out[70]", "scan_out[71]", "scan_out[72]"]
stage = "layout"
reason = "the top's nine chains are stitched by location after the first global placement"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "register addresses are byte addresses of 32-bit words, and the interface ignores their two low bits"

# SUPPLY BUMPS

# The drop is analysed with the top fed at the supply bumps of the
# specification, as flow/top/settings.tcl places them: 16 um bumps at a 50 um
# pitch in two rows 25 um either side of the die's middle, VDD and VSS
# alternating, 15 columns centred on the die. Each bump feeds the M9 strap of
# its own rail under its pad, here at ten points along the strap. Each tile
# draws the power of its own sign-off run, which its [[macro]] report names.
[power]
sources.VDD = [
  ["M9", 16.744, 23.15], ["M9", 16.744, 24.75], ["M9", 16.744, 26.35], ["M9", 16.744, 27.95], ["M9", 16.744, 29.55],
  ["M9", 16.744, 31.15], ["M9", 16.744, 32.75], ["M9", 16.744, 34.35], ["M9", 16.744, 35.95], ["M9", 16.744, 37.55],
  ["M9", 66.744, 73.15], ["M9", 66.744, 74.75], ["M9", 66.744, 76.35], ["M9", 66.744, 77.95], ["M9", 66.744, 79.55],
  ["M9", 66.744, 81.15], ["M9", 66.744, 82.75], ["M9", 66.744, 84.35], ["M9", 66.744, 85.95], ["M9", 66.744, 87.55],
  ["M9", 116.744, 23.15], ["M9", 116.744, 24.75], ["M9", 116.744, 26.35], ["M9", 116.744, 27.95], ["M9", 116.744, 29.55],
  ["M9", 116.744, 31.15], ["M9", 116.744, 32.75], ["M9", 116.744, 34.35], ["M9", 116.744, 35.95], ["M9", 116.744, 37.55],
  ["M9", 166.744, 73.15], ["M9", 166.744, 74.75], ["M9", 166.744, 76.35], ["M9", 166.744, 77.95], ["M9", 166.744, 79.55],
  ["M9", 166.744, 81.15], ["M9", 166.744, 82.75], ["M9", 166.744, 84.35], ["M9", 166.744, 85.95], ["M9", 166.744, 87.55],
  ["M9", 216.744, 23.15], ["M9", 216.744, 24.75], ["M9", 216.744, 26.35], ["M9", 216.744, 27.95], ["M9", 216.744, 29.55],
  ["M9", 216.744, 31.15], ["M9", 216.744, 32.75], ["M9", 216.744, 34.35], ["M9", 216.744, 35.95], ["M9", 216.744, 37.55],
  ["M9", 266.744, 73.15], ["M9", 266.744, 74.75], ["M9", 266.744, 76.35], ["M9", 266.744, 77.95], ["M9", 266.744, 79.55],
  ["M9", 266.744, 81.15], ["M9", 266.744, 82.75], ["M9", 266.744, 84.35], ["M9", 266.744, 85.95], ["M9", 266.744, 87.55],
  ["M9", 316.744, 23.15], ["M9", 316.744, 24.75], ["M9", 316.744, 26.35], ["M9", 316.744, 27.95], ["M9", 316.744, 29.55],
  ["M9", 316.744, 31.15], ["M9", 316.744, 32.75], ["M9", 316.744, 34.35], ["M9", 316.744, 35.95], ["M9", 316.744, 37.55],
  ["M9", 366.744, 73.15], ["M9", 366.744, 74.75], ["M9", 366.744, 76.35], ["M9", 366.744, 77.95], ["M9", 366.744, 79.55],
  ["M9", 366.744, 81.15], ["M9", 366.744, 82.75], ["M9", 366.744, 84.35], ["M9", 366.744, 85.95], ["M9", 366.744, 87.55],
  ["M9", 416.744, 23.15], ["M9", 416.744, 24.75], ["M9", 416.744, 26.35], ["M9", 416.744, 27.95], ["M9", 416.744, 29.55],
  ["M9", 416.744, 31.15], ["M9", 416.744, 32.75], ["M9", 416.744, 34.35], ["M9", 416.744, 35.95], ["M9", 416.744, 37.55],
  ["M9", 466.744, 73.15], ["M9", 466.744, 74.75], ["M9", 466.744, 76.35], ["M9", 466.744, 77.95], ["M9", 466.744, 79.55],
  ["M9", 466.744, 81.15], ["M9", 466.744, 82.75], ["M9", 466.744, 84.35], ["M9", 466.744, 85.95], ["M9", 466.744, 87.55],
  ["M9", 516.744, 23.15], ["M9", 516.744, 24.75], ["M9", 516.744, 26.35], ["M9", 516.744, 27.95], ["M9", 516.744, 29.55],
  ["M9", 516.744, 31.15], ["M9", 516.744, 32.75], ["M9", 516.744, 34.35], ["M9", 516.744, 35.95], ["M9", 516.744, 37.55],
  ["M9", 566.744, 73.15], ["M9", 566.744, 74.75], ["M9", 566.744, 76.35], ["M9", 566.744, 77.95], ["M9", 566.744, 79.55],
  ["M9", 566.744, 81.15], ["M9", 566.744, 82.75], ["M9", 566.744, 84.35], ["M9", 566.744, 85.95], ["M9", 566.744, 87.55],
  ["M9", 616.744, 23.15], ["M9", 616.744, 24.75], ["M9", 616.744, 26.35], ["M9", 616.744, 27.95], ["M9", 616.744, 29.55],
  ["M9", 616.744, 31.15], ["M9", 616.744, 32.75], ["M9", 616.744, 34.35], ["M9", 616.744, 35.95], ["M9", 616.744, 37.55],
  ["M9", 666.744, 73.15], ["M9", 666.744, 74.75], ["M9", 666.744, 76.35], ["M9", 666.744, 77.95], ["M9", 666.744, 79.55],
  ["M9", 666.744, 81.15], ["M9", 666.744, 82.75], ["M9", 666.744, 84.35], ["M9", 666.744, 85.95], ["M9", 666.744, 87.55],
  ["M9", 716.744, 23.15], ["M9", 716.744, 24.75], ["M9", 716.744, 26.35], ["M9", 716.744, 27.95], ["M9", 716.744, 29.55],
  ["M9", 716.744, 31.15], ["M9", 716.744, 32.75], ["M9", 716.744, 34.35], ["M9", 716.744, 35.95], ["M9", 716.744, 37.55],
]
sources.VSS = [
  ["M9", 10.744, 73.15], ["M9", 10.744, 74.75], ["M9", 10.744, 76.35], ["M9", 10.744, 77.95], ["M9", 10.744, 79.55],
  ["M9", 10.744, 81.15], ["M9", 10.744, 82.75], ["M9", 10.744, 84.35], ["M9", 10.744, 85.95], ["M9", 10.744, 87.55],
  ["M9", 60.744, 23.15], ["M9", 60.744, 24.75], ["M9", 60.744, 26.35], ["M9", 60.744, 27.95], ["M9", 60.744, 29.55],
  ["M9", 60.744, 31.15], ["M9", 60.744, 32.75], ["M9", 60.744, 34.35], ["M9", 60.744, 35.95], ["M9", 60.744, 37.55],
  ["M9", 110.744, 73.15], ["M9", 110.744, 74.75], ["M9", 110.744, 76.35], ["M9", 110.744, 77.95], ["M9", 110.744, 79.55],
  ["M9", 110.744, 81.15], ["M9", 110.744, 82.75], ["M9", 110.744, 84.35], ["M9", 110.744, 85.95], ["M9", 110.744, 87.55],
  ["M9", 160.744, 23.15], ["M9", 160.744, 24.75], ["M9", 160.744, 26.35], ["M9", 160.744, 27.95], ["M9", 160.744, 29.55],
  ["M9", 160.744, 31.15], ["M9", 160.744, 32.75], ["M9", 160.744, 34.35], ["M9", 160.744, 35.95], ["M9", 160.744, 37.55],
  ["M9", 210.744, 73.15], ["M9", 210.744, 74.75], ["M9", 210.744, 76.35], ["M9", 210.744, 77.95], ["M9", 210.744, 79.55],
  ["M9", 210.744, 81.15], ["M9", 210.744, 82.75], ["M9", 210.744, 84.35], ["M9", 210.744, 85.95], ["M9", 210.744, 87.55],
  ["M9", 260.744, 23.15], ["M9", 260.744, 24.75], ["M9", 260.744, 26.35], ["M9", 260.744, 27.95], ["M9", 260.744, 29.55],
  ["M9", 260.744, 31.15], ["M9", 260.744, 32.75], ["M9", 260.744, 34.35], ["M9", 260.744, 35.95], ["M9", 260.744, 37.55],
  ["M9", 310.744, 73.15], ["M9", 310.744, 74.75], ["M9", 310.744, 76.35], ["M9", 310.744, 77.95], ["M9", 310.744, 79.55],
  ["M9", 310.744, 81.15], ["M9", 310.744, 82.75], ["M9", 310.744, 84.35], ["M9", 310.744, 85.95], ["M9", 310.744, 87.55],
  ["M9", 360.744, 23.15], ["M9", 360.744, 24.75], ["M9", 360.744, 26.35], ["M9", 360.744, 27.95], ["M9", 360.744, 29.55],
  ["M9", 360.744, 31.15], ["M9", 360.744, 32.75], ["M9", 360.744, 34.35], ["M9", 360.744, 35.95], ["M9", 360.744, 37.55],
  ["M9", 410.744, 73.15], ["M9", 410.744, 74.75], ["M9", 410.744, 76.35], ["M9", 410.744, 77.95], ["M9", 410.744, 79.55],
  ["M9", 410.744, 81.15], ["M9", 410.744, 82.75], ["M9", 410.744, 84.35], ["M9", 410.744, 85.95], ["M9", 410.744, 87.55],
  ["M9", 460.744, 23.15], ["M9", 460.744, 24.75], ["M9", 460.744, 26.35], ["M9", 460.744, 27.95], ["M9", 460.744, 29.55],
  ["M9", 460.744, 31.15], ["M9", 460.744, 32.75], ["M9", 460.744, 34.35], ["M9", 460.744, 35.95], ["M9", 460.744, 37.55],
  ["M9", 510.744, 73.15], ["M9", 510.744, 74.75], ["M9", 510.744, 76.35], ["M9", 510.744, 77.95], ["M9", 510.744, 79.55],
  ["M9", 510.744, 81.15], ["M9", 510.744, 82.75], ["M9", 510.744, 84.35], ["M9", 510.744, 85.95], ["M9", 510.744, 87.55],
  ["M9", 560.744, 23.15], ["M9", 560.744, 24.75], ["M9", 560.744, 26.35], ["M9", 560.744, 27.95], ["M9", 560.744, 29.55],
  ["M9", 560.744, 31.15], ["M9", 560.744, 32.75], ["M9", 560.744, 34.35], ["M9", 560.744, 35.95], ["M9", 560.744, 37.55],
  ["M9", 610.744, 73.15], ["M9", 610.744, 74.75], ["M9", 610.744, 76.35], ["M9", 610.744, 77.95], ["M9", 610.744, 79.55],
  ["M9", 610.744, 81.15], ["M9", 610.744, 82.75], ["M9", 610.744, 84.35], ["M9", 610.744, 85.95], ["M9", 610.744, 87.55],
  ["M9", 660.744, 23.15], ["M9", 660.744, 24.75], ["M9", 660.744, 26.35], ["M9", 660.744, 27.95], ["M9", 660.744, 29.55],
  ["M9", 660.744, 31.15], ["M9", 660.744, 32.75], ["M9", 660.744, 34.35], ["M9", 660.744, 35.95], ["M9", 660.744, 37.55],
  ["M9", 710.744, 73.15], ["M9", 710.744, 74.75], ["M9", 710.744, 76.35], ["M9", 710.744, 77.95], ["M9", 710.744, 79.55],
  ["M9", 710.744, 81.15], ["M9", 710.744, 82.75], ["M9", 710.744, 84.35], ["M9", 710.744, 85.95], ["M9", 710.744, 87.55],
]
