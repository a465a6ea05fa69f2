# Eggplant-FPD top level
include = "signoff/eggplant_fpd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/eggplant_fpd/1_synth.v"
def = "build/eggplant_fpd/6_final.def"
gds = "build/eggplant_fpd/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eggplant_fpd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eggplant_fpd.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "vote_tile"
lef = "build/vote_tile/vote_tile.lef"
gds = "build/vote_tile/6_final.gds"
lib = { slow = "build/vote_tile/vote_tile_ss.lib", typical = "build/vote_tile/vote_tile_tt.lib", fast = "build/vote_tile/vote_tile_ff.lib" }

[[macro]]
name = "verifier"
lef = "build/verifier/verifier.lef"
gds = "build/verifier/6_final.gds"
lib = { slow = "build/verifier/verifier_ss.lib", typical = "build/verifier/verifier_tt.lib", fast = "build/verifier/verifier_ff.lib" }

# Resets and the register port
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "asynchronous resets, each released into its clock through a reset synchronizer of its own; the core reset also enters reg_clk through its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_level", "u_register_file.acknowledge_level"]
reason = "handshake levels of the register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_write", "u_register_port.held_address", "u_register_port.held_write_data", "u_register_file.acknowledge_data"]
reason = "held stable while the request or acknowledge level is high, and captured only once the synchronized level has risen"

# Inputs and outputs that the layout alone makes live
[[allow]]
what = "unread_input"
names = ["edge_data[31]", "edge_data[32]", "edge_data[33]", "edge_data[34]", "edge_data[35]", "edge_data[36]", "edge_data[37]", "edge_data[38]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]"]
reason = "reserved bits of the edge record, and write-data bits that no register field holds; the specification has both ignored"

[[allow]]
what = "constant_output"
names = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]", "scan_out[8]", "scan_out[9]"]
reason = "the partitions' scan outputs, which their RTL ties low and their layouts stitch; at this level the partitions stand as their RTL"

# Supply bumps, 43.2 um apart for each rail and interleaved, the notch left out. Each bump is a pad
# of about 16 um, so it feeds five points along the M9 strap under it rather than one.
[power]
sources.VDD = [
  ["M9", 8.28, 14.4], ["M9", 8.28, 18.0], ["M9", 8.28, 21.6], ["M9", 8.28, 25.2], ["M9", 8.28, 28.8],
  ["M9", 8.28, 57.6], ["M9", 8.28, 61.2], ["M9", 8.28, 64.8], ["M9", 8.28, 68.4], ["M9", 8.28, 72.0],
  ["M9", 8.28, 100.8], ["M9", 8.28, 104.4], ["M9", 8.28, 108.0], ["M9", 8.28, 111.6], ["M9", 8.28, 115.2],
  ["M9", 8.28, 144.0], ["M9", 8.28, 147.6], ["M9", 8.28, 151.2], ["M9", 8.28, 154.8], ["M9", 8.28, 158.4],
  ["M9", 8.28, 187.2], ["M9", 8.28, 190.8], ["M9", 8.28, 194.4], ["M9", 8.28, 198.0], ["M9", 8.28, 201.6],
  ["M9", 8.28, 230.4], ["M9", 8.28, 234.0], ["M9", 8.28, 237.6], ["M9", 8.28, 241.2], ["M9", 8.28, 244.8],
  ["M9", 8.28, 273.6], ["M9", 8.28, 277.2], ["M9", 8.28, 280.8], ["M9", 8.28, 284.4], ["M9", 8.28, 288.0],
  ["M9", 8.28, 316.8], ["M9", 8.28, 320.4], ["M9", 8.28, 324.0], ["M9", 8.28, 327.6], ["M9", 8.28, 331.2],
  ["M9", 8.28, 360.0], ["M9", 8.28, 363.6], ["M9", 8.28, 367.2], ["M9", 8.28, 370.8], ["M9", 8.28, 374.4],
  ["M9", 8.28, 403.2], ["M9", 8.28, 406.8], ["M9", 8.28, 410.4], ["M9", 8.28, 414.0], ["M9", 8.28, 417.6],
  ["M9", 51.48, 14.4], ["M9", 51.48, 18.0], ["M9", 51.48, 21.6], ["M9", 51.48, 25.2], ["M9", 51.48, 28.8],
  ["M9", 51.48, 57.6], ["M9", 51.48, 61.2], ["M9", 51.48, 64.8], ["M9", 51.48, 68.4], ["M9", 51.48, 72.0],
  ["M9", 51.48, 100.8], ["M9", 51.48, 104.4], ["M9", 51.48, 108.0], ["M9", 51.48, 111.6], ["M9", 51.48, 115.2],
  ["M9", 51.48, 144.0], ["M9", 51.48, 147.6], ["M9", 51.48, 151.2], ["M9", 51.48, 154.8], ["M9", 51.48, 158.4],
  ["M9", 51.48, 187.2], ["M9", 51.48, 190.8], ["M9", 51.48, 194.4], ["M9", 51.48, 198.0], ["M9", 51.48, 201.6],
  ["M9", 51.48, 230.4], ["M9", 51.48, 234.0], ["M9", 51.48, 237.6], ["M9", 51.48, 241.2], ["M9", 51.48, 244.8],
  ["M9", 51.48, 273.6], ["M9", 51.48, 277.2], ["M9", 51.48, 280.8], ["M9", 51.48, 284.4], ["M9", 51.48, 288.0],
  ["M9", 51.48, 316.8], ["M9", 51.48, 320.4], ["M9", 51.48, 324.0], ["M9", 51.48, 327.6], ["M9", 51.48, 331.2],
  ["M9", 51.48, 360.0], ["M9", 51.48, 363.6], ["M9", 51.48, 367.2], ["M9", 51.48, 370.8], ["M9", 51.48, 374.4],
  ["M9", 51.48, 403.2], ["M9", 51.48, 406.8], ["M9", 51.48, 410.4], ["M9", 51.48, 414.0], ["M9", 51.48, 417.6],
  ["M9", 94.68, 14.4], ["M9", 94.68, 18.0], ["M9", 94.68, 21.6], ["M9", 94.68, 25.2], ["M9", 94.68, 28.8],
  ["M9", 94.68, 57.6], ["M9", 94.68, 61.2], ["M9", 94.68, 64.8], ["M9", 94.68, 68.4], ["M9", 94.68, 72.0],
  ["M9", 94.68, 100.8], ["M9", 94.68, 104.4], ["M9", 94.68, 108.0], ["M9", 94.68, 111.6], ["M9", 94.68, 115.2],
  ["M9", 94.68, 144.0], ["M9", 94.68, 147.6], ["M9", 94.68, 151.2], ["M9", 94.68, 154.8], ["M9", 94.68, 158.4],
  ["M9", 94.68, 187.2], ["M9", 94.68, 190.8], ["M9", 94.68, 194.4], ["M9", 94.68, 198.0], ["M9", 94.68, 201.6],
  ["M9", 94.68, 230.4], ["M9", 94.68, 234.0], ["M9", 94.68, 237.6], ["M9", 94.68, 241.2], ["M9", 94.68, 244.8],
  ["M9", 94.68, 273.6], ["M9", 94.68, 277.2], ["M9", 94.68, 280.8], ["M9", 94.68, 284.4], ["M9", 94.68, 288.0],
  ["M9", 94.68, 316.8], ["M9", 94.68, 320.4], ["M9", 94.68, 324.0], ["M9", 94.68, 327.6], ["M9", 94.68, 331.2],
  ["M9", 94.68, 360.0], ["M9", 94.68, 363.6], ["M9", 94.68, 367.2], ["M9", 94.68, 370.8], ["M9", 94.68, 374.4],
  ["M9", 94.68, 403.2], ["M9", 94.68, 406.8], ["M9", 94.68, 410.4], ["M9", 94.68, 414.0], ["M9", 94.68, 417.6],
  ["M9", 137.88, 14.4], ["M9", 137.88, 18.0], ["M9", 137.88, 21.6], ["M9", 137.88, 25.2], ["M9", 137.88, 28.8],
  ["M9", 137.88, 57.6], ["M9", 137.88, 61.2], ["M9", 137.88, 64.8], ["M9", 137.88, 68.4], ["M9", 137.88, 72.0],
  ["M9", 137.88, 100.8], ["M9", 137.88, 104.4], ["M9", 137.88, 108.0], ["M9", 137.88, 111.6], ["M9", 137.88, 115.2],
  ["M9", 137.88, 144.0], ["M9", 137.88, 147.6], ["M9", 137.88, 151.2], ["M9", 137.88, 154.8], ["M9", 137.88, 158.4],
  ["M9", 137.88, 187.2], ["M9", 137.88, 190.8], ["M9", 137.88, 194.4], ["M9", 137.88, 198.0], ["M9", 137.88, 201.6],
  ["M9", 137.88, 230.4], ["M9", 137.88, 234.0], ["M9", 137.88, 237.6], ["M9", 137.88, 241.2], ["M9", 137.88, 244.8],
  ["M9", 137.88, 273.6], ["M9", 137.88, 277.2], ["M9", 137.88, 280.8], ["M9", 137.88, 284.4], ["M9", 137.88, 288.0],
  ["M9", 137.88, 316.8], ["M9", 137.88, 320.4], ["M9", 137.88, 324.0], ["M9", 137.88, 327.6], ["M9", 137.88, 331.2],
  ["M9", 137.88, 360.0], ["M9", 137.88, 363.6], ["M9", 137.88, 367.2], ["M9", 137.88, 370.8], ["M9", 137.88, 374.4],
  ["M9", 137.88, 403.2], ["M9", 137.88, 406.8], ["M9", 137.88, 410.4], ["M9", 137.88, 414.0], ["M9", 137.88, 417.6],
  ["M9", 181.08, 14.4], ["M9", 181.08, 18.0], ["M9", 181.08, 21.6], ["M9", 181.08, 25.2], ["M9", 181.08, 28.8],
  ["M9", 181.08, 57.6], ["M9", 181.08, 61.2], ["M9", 181.08, 64.8], ["M9", 181.08, 68.4], ["M9", 181.08, 72.0],
  ["M9", 181.08, 100.8], ["M9", 181.08, 104.4], ["M9", 181.08, 108.0], ["M9", 181.08, 111.6], ["M9", 181.08, 115.2],
  ["M9", 181.08, 144.0], ["M9", 181.08, 147.6], ["M9", 181.08, 151.2], ["M9", 181.08, 154.8], ["M9", 181.08, 158.4],
  ["M9", 181.08, 187.2], ["M9", 181.08, 190.8], ["M9", 181.08, 194.4], ["M9", 181.08, 198.0], ["M9", 181.08, 201.6],
  ["M9", 224.28, 14.4], ["M9", 224.28, 18.0], ["M9", 224.28, 21.6], ["M9", 224.28, 25.2], ["M9", 224.28, 28.8],
  ["M9", 224.28, 57.6], ["M9", 224.28, 61.2], ["M9", 224.28, 64.8], ["M9", 224.28, 68.4], ["M9", 224.28, 72.0],
  ["M9", 224.28, 100.8], ["M9", 224.28, 104.4], ["M9", 224.28, 108.0], ["M9", 224.28, 111.6], ["M9", 224.28, 115.2],
  ["M9", 224.28, 144.0], ["M9", 224.28, 147.6], ["M9", 224.28, 151.2], ["M9", 224.28, 154.8], ["M9", 224.28, 158.4],
  ["M9", 224.28, 187.2], ["M9", 224.28, 190.8], ["M9", 224.28, 194.4], ["M9", 224.28, 198.0], ["M9", 224.28, 201.6],
  ["M9", 267.48, 14.4], ["M9", 267.48, 18.0], ["M9", 267.48, 21.6], ["M9", 267.48, 25.2], ["M9", 267.48, 28.8],
  ["M9", 267.48, 57.6], ["M9", 267.48, 61.2], ["M9", 267.48, 64.8], ["M9", 267.48, 68.4], ["M9", 267.48, 72.0],
  ["M9", 267.48, 100.8], ["M9", 267.48, 104.4], ["M9", 267.48, 108.0], ["M9", 267.48, 111.6], ["M9", 267.48, 115.2],
  ["M9", 267.48, 144.0], ["M9", 267.48, 147.6], ["M9", 267.48, 151.2], ["M9", 267.48, 154.8], ["M9", 267.48, 158.4],
  ["M9", 267.48, 187.2], ["M9", 267.48, 190.8], ["M9", 267.48, 194.4], ["M9", 267.48, 198.0], ["M9", 267.48, 201.6],
  ["M9", 310.68, 14.4], ["M9", 310.68, 18.0], ["M9", 310.68, 21.6], ["M9", 310.68, 25.2], ["M9", 310.68, 28.8],
  ["M9", 310.68, 57.6], ["M9", 310.68, 61.2], ["M9", 310.68, 64.8], ["M9", 310.68, 68.4], ["M9", 310.68, 72.0],
  ["M9", 310.68, 100.8], ["M9", 310.68, 104.4], ["M9", 310.68, 108.0], ["M9", 310.68, 111.6], ["M9", 310.68, 115.2],
  ["M9", 310.68, 144.0], ["M9", 310.68, 147.6], ["M9", 310.68, 151.2], ["M9", 310.68, 154.8], ["M9", 310.68, 158.4],
  ["M9", 310.68, 187.2], ["M9", 310.68, 190.8], ["M9", 310.68, 194.4], ["M9", 310.68, 198.0], ["M9", 310.68, 201.6],
]
sources.VSS = [
  ["M9", 26.68, 14.4], ["M9", 26.68, 18.0], ["M9", 26.68, 21.6], ["M9", 26.68, 25.2], ["M9", 26.68, 28.8],
  ["M9", 26.68, 57.6], ["M9", 26.68, 61.2], ["M9", 26.68, 64.8], ["M9", 26.68, 68.4], ["M9", 26.68, 72.0],
  ["M9", 26.68, 100.8], ["M9", 26.68, 104.4], ["M9", 26.68, 108.0], ["M9", 26.68, 111.6], ["M9", 26.68, 115.2],
  ["M9", 26.68, 144.0], ["M9", 26.68, 147.6], ["M9", 26.68, 151.2], ["M9", 26.68, 154.8], ["M9", 26.68, 158.4],
  ["M9", 26.68, 187.2], ["M9", 26.68, 190.8], ["M9", 26.68, 194.4], ["M9", 26.68, 198.0], ["M9", 26.68, 201.6],
  ["M9", 26.68, 230.4], ["M9", 26.68, 234.0], ["M9", 26.68, 237.6], ["M9", 26.68, 241.2], ["M9", 26.68, 244.8],
  ["M9", 26.68, 273.6], ["M9", 26.68, 277.2], ["M9", 26.68, 280.8], ["M9", 26.68, 284.4], ["M9", 26.68, 288.0],
  ["M9", 26.68, 316.8], ["M9", 26.68, 320.4], ["M9", 26.68, 324.0], ["M9", 26.68, 327.6], ["M9", 26.68, 331.2],
  ["M9", 26.68, 360.0], ["M9", 26.68, 363.6], ["M9", 26.68, 367.2], ["M9", 26.68, 370.8], ["M9", 26.68, 374.4],
  ["M9", 26.68, 403.2], ["M9", 26.68, 406.8], ["M9", 26.68, 410.4], ["M9", 26.68, 414.0], ["M9", 26.68, 417.6],
  ["M9", 69.88, 14.4], ["M9", 69.88, 18.0], ["M9", 69.88, 21.6], ["M9", 69.88, 25.2], ["M9", 69.88, 28.8],
  ["M9", 69.88, 57.6], ["M9", 69.88, 61.2], ["M9", 69.88, 64.8], ["M9", 69.88, 68.4], ["M9", 69.88, 72.0],
  ["M9", 69.88, 100.8], ["M9", 69.88, 104.4], ["M9", 69.88, 108.0], ["M9", 69.88, 111.6], ["M9", 69.88, 115.2],
  ["M9", 69.88, 144.0], ["M9", 69.88, 147.6], ["M9", 69.88, 151.2], ["M9", 69.88, 154.8], ["M9", 69.88, 158.4],
  ["M9", 69.88, 187.2], ["M9", 69.88, 190.8], ["M9", 69.88, 194.4], ["M9", 69.88, 198.0], ["M9", 69.88, 201.6],
  ["M9", 69.88, 230.4], ["M9", 69.88, 234.0], ["M9", 69.88, 237.6], ["M9", 69.88, 241.2], ["M9", 69.88, 244.8],
  ["M9", 69.88, 273.6], ["M9", 69.88, 277.2], ["M9", 69.88, 280.8], ["M9", 69.88, 284.4], ["M9", 69.88, 288.0],
  ["M9", 69.88, 316.8], ["M9", 69.88, 320.4], ["M9", 69.88, 324.0], ["M9", 69.88, 327.6], ["M9", 69.88, 331.2],
  ["M9", 69.88, 360.0], ["M9", 69.88, 363.6], ["M9", 69.88, 367.2], ["M9", 69.88, 370.8], ["M9", 69.88, 374.4],
  ["M9", 69.88, 403.2], ["M9", 69.88, 406.8], ["M9", 69.88, 410.4], ["M9", 69.88, 414.0], ["M9", 69.88, 417.6],
  ["M9", 113.08, 14.4], ["M9", 113.08, 18.0], ["M9", 113.08, 21.6], ["M9", 113.08, 25.2], ["M9", 113.08, 28.8],
  ["M9", 113.08, 57.6], ["M9", 113.08, 61.2], ["M9", 113.08, 64.8], ["M9", 113.08, 68.4], ["M9", 113.08, 72.0],
  ["M9", 113.08, 100.8], ["M9", 113.08, 104.4], ["M9", 113.08, 108.0], ["M9", 113.08, 111.6], ["M9", 113.08, 115.2],
  ["M9", 113.08, 144.0], ["M9", 113.08, 147.6], ["M9", 113.08, 151.2], ["M9", 113.08, 154.8], ["M9", 113.08, 158.4],
  ["M9", 113.08, 187.2], ["M9", 113.08, 190.8], ["M9", 113.08, 194.4], ["M9", 113.08, 198.0], ["M9", 113.08, 201.6],
  ["M9", 113.08, 230.4], ["M9", 113.08, 234.0], ["M9", 113.08, 237.6], ["M9", 113.08, 241.2], ["M9", 113.08, 244.8],
  ["M9", 113.08, 273.6], ["M9", 113.08, 277.2], ["M9", 113.08, 280.8], ["M9", 113.08, 284.4], ["M9", 113.08, 288.0],
  ["M9", 113.08, 316.8], ["M9", 113.08, 320.4], ["M9", 113.08, 324.0], ["M9", 113.08, 327.6], ["M9", 113.08, 331.2],
  ["M9", 113.08, 360.0], ["M9", 113.08, 363.6], ["M9", 113.08, 367.2], ["M9", 113.08, 370.8], ["M9", 113.08, 374.4],
  ["M9", 113.08, 403.2], ["M9", 113.08, 406.8], ["M9", 113.08, 410.4], ["M9", 113.08, 414.0], ["M9", 113.08, 417.6],
  ["M9", 156.28, 14.4], ["M9", 156.28, 18.0], ["M9", 156.28, 21.6], ["M9", 156.28, 25.2], ["M9", 156.28, 28.8],
  ["M9", 156.28, 57.6], ["M9", 156.28, 61.2], ["M9", 156.28, 64.8], ["M9", 156.28, 68.4], ["M9", 156.28, 72.0],
  ["M9", 156.28, 100.8], ["M9", 156.28, 104.4], ["M9", 156.28, 108.0], ["M9", 156.28, 111.6], ["M9", 156.28, 115.2],
  ["M9", 156.28, 144.0], ["M9", 156.28, 147.6], ["M9", 156.28, 151.2], ["M9", 156.28, 154.8], ["M9", 156.28, 158.4],
  ["M9", 156.28, 187.2], ["M9", 156.28, 190.8], ["M9", 156.28, 194.4], ["M9", 156.28, 198.0], ["M9", 156.28, 201.6],
  ["M9", 156.28, 230.4], ["M9", 156.28, 234.0], ["M9", 156.28, 237.6], ["M9", 156.28, 241.2], ["M9", 156.28, 244.8],
  ["M9", 156.28, 273.6], ["M9", 156.28, 277.2], ["M9", 156.28, 280.8], ["M9", 156.28, 284.4], ["M9", 156.28, 288.0],
  ["M9", 156.28, 316.8], ["M9", 156.28, 320.4], ["M9", 156.28, 324.0], ["M9", 156.28, 327.6], ["M9", 156.28, 331.2],
  ["M9", 156.28, 360.0], ["M9", 156.28, 363.6], ["M9", 156.28, 367.2], ["M9", 156.28, 370.8], ["M9", 156.28, 374.4],
  ["M9", 156.28, 403.2], ["M9", 156.28, 406.8], ["M9", 156.28, 410.4], ["M9", 156.28, 414.0], ["M9", 156.28, 417.6],
  ["M9", 199.48, 14.4], ["M9", 199.48, 18.0], ["M9", 199.48, 21.6], ["M9", 199.48, 25.2], ["M9", 199.48, 28.8],
  ["M9", 199.48, 57.6], ["M9", 199.48, 61.2], ["M9", 199.48, 64.8], ["M9", 199.48, 68.4], ["M9", 199.48, 72.0],
  ["M9", 199.48, 100.8], ["M9", 199.48, 104.4], ["M9", 199.48, 108.0], ["M9", 199.48, 111.6], ["M9", 199.48, 115.2],
  ["M9", 199.48, 144.0], ["M9", 199.48, 147.6], ["M9", 199.48, 151.2], ["M9", 199.48, 154.8], ["M9", 199.48, 158.4],
  ["M9", 199.48, 187.2], ["M9", 199.48, 190.8], ["M9", 199.48, 194.4], ["M9", 199.48, 198.0], ["M9", 199.48, 201.6],
  ["M9", 242.68, 14.4], ["M9", 242.68, 18.0], ["M9", 242.68, 21.6], ["M9", 242.68, 25.2], ["M9", 242.68, 28.8],
  ["M9", 242.68, 57.6], ["M9", 242.68, 61.2], ["M9", 242.68, 64.8], ["M9", 242.68, 68.4], ["M9", 242.68, 72.0],
  ["M9", 242.68, 100.8], ["M9", 242.68, 104.4], ["M9", 242.68, 108.0], ["M9", 242.68, 111.6], ["M9", 242.68, 115.2],
  ["M9", 242.68, 144.0], ["M9", 242.68, 147.6], ["M9", 242.68, 151.2], ["M9", 242.68, 154.8], ["M9", 242.68, 158.4],
  ["M9", 242.68, 187.2], ["M9", 242.68, 190.8], ["M9", 242.68, 194.4], ["M9", 242.68, 198.0], ["M9", 242.68, 201.6],
  ["M9", 285.88, 14.4], ["M9", 285.88, 18.0], ["M9", 285.88, 21.6], ["M9", 285.88, 25.2], ["M9", 285.88, 28.8],
  ["M9", 285.88, 57.6], ["M9", 285.88, 61.2], ["M9", 285.88, 64.8], ["M9", 285.88, 68.4], ["M9", 285.88, 72.0],
  ["M9", 285.88, 100.8], ["M9", 285.88, 104.4], ["M9", 285.88, 108.0], ["M9", 285.88, 111.6], ["M9", 285.88, 115.2],
  ["M9", 285.88, 144.0], ["M9", 285.88, 147.6], ["M9", 285.88, 151.2], ["M9", 285.88, 154.8], ["M9", 285.88, 158.4],
  ["M9", 285.88, 187.2], ["M9", 285.88, 190.8], ["M9", 285.88, 194.4], ["M9", 285.88, 198.0], ["M9", 285.88, 201.6],
  ["M9", 329.08, 14.4], ["M9", 329.08, 18.0], ["M9", 329.08, 21.6], ["M9", 329.08, 25.2], ["M9", 329.08, 28.8],
  ["M9", 329.08, 57.6], ["M9", 329.08, 61.2], ["M9", 329.08, 64.8], ["M9", 329.08, 68.4], ["M9", 329.08, 72.0],
  ["M9", 329.08, 100.8], ["M9", 329.08, 104.4], ["M9", 329.08, 108.0], ["M9", 329.08, 111.6], ["M9", 329.08, 115.2],
  ["M9", 329.08, 144.0], ["M9", 329.08, 147.6], ["M9", 329.08, 151.2], ["M9", 329.08, 154.8], ["M9", 329.08, 158.4],
  ["M9", 329.08, 187.2], ["M9", 329.08, 190.8], ["M9", 329.08, 194.4], ["M9", 329.08, 198.0], ["M9", 329.08, 201.6],
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# Coverage points that no input reaches
[[coverage.exclude]]
module = "top_register_file"
text = ["default: access_next = ACCESS_IDLE;"]
reason = "the access state resets to ACCESS_IDLE and the next-state logic assigns only the six coded states"

[[coverage.exclude]]
module = "verifier_control"
text = ["default: begin"]
reason = "the control state resets to CTRL_COLLECT and every arm assigns one of the fifteen coded states, so the sixteenth code never occurs"

[[coverage.exclude]]
module = "vote_tile_segments"
text = ["default: state <= IDLE;"]
reason = "the segment state resets to IDLE and every arm assigns one of the seven coded states, so the eighth code never occurs"
