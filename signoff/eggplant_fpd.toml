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

# Supply bumps, 43.2 um apart for each rail and interleaved, the notch left out. Each bump is a pad
# of about 16 um, so it feeds five points along each M9 strap of its rail under it rather than one.
[power]
# Sources written by scripts/power_sources.py from the top's grid; do not edit by hand
sources.VDD = [
  ["M9", 13.180, 14.4], ["M9", 13.180, 18.0], ["M9", 13.180, 21.6], ["M9", 13.180, 25.2], ["M9", 13.180, 28.8],
  ["M9", 7.780, 14.4], ["M9", 7.780, 18.0], ["M9", 7.780, 21.6], ["M9", 7.780, 25.2], ["M9", 7.780, 28.8],
  ["M9", 56.380, 14.4], ["M9", 56.380, 18.0], ["M9", 56.380, 21.6], ["M9", 56.380, 25.2], ["M9", 56.380, 28.8],
  ["M9", 50.980, 14.4], ["M9", 50.980, 18.0], ["M9", 50.980, 21.6], ["M9", 50.980, 25.2], ["M9", 50.980, 28.8],
  ["M9", 45.580, 14.4], ["M9", 45.580, 18.0], ["M9", 45.580, 21.6], ["M9", 45.580, 25.2], ["M9", 45.580, 28.8],
  ["M9", 99.580, 14.4], ["M9", 99.580, 18.0], ["M9", 99.580, 21.6], ["M9", 99.580, 25.2], ["M9", 99.580, 28.8],
  ["M9", 94.180, 14.4], ["M9", 94.180, 18.0], ["M9", 94.180, 21.6], ["M9", 94.180, 25.2], ["M9", 94.180, 28.8],
  ["M9", 88.780, 14.4], ["M9", 88.780, 18.0], ["M9", 88.780, 21.6], ["M9", 88.780, 25.2], ["M9", 88.780, 28.8],
  ["M9", 142.780, 14.4], ["M9", 142.780, 18.0], ["M9", 142.780, 21.6], ["M9", 142.780, 25.2], ["M9", 142.780, 28.8],
  ["M9", 137.380, 14.4], ["M9", 137.380, 18.0], ["M9", 137.380, 21.6], ["M9", 137.380, 25.2], ["M9", 137.380, 28.8],
  ["M9", 131.980, 14.4], ["M9", 131.980, 18.0], ["M9", 131.980, 21.6], ["M9", 131.980, 25.2], ["M9", 131.980, 28.8],
  ["M9", 185.980, 14.4], ["M9", 185.980, 18.0], ["M9", 185.980, 21.6], ["M9", 185.980, 25.2], ["M9", 185.980, 28.8],
  ["M9", 180.580, 14.4], ["M9", 180.580, 18.0], ["M9", 180.580, 21.6], ["M9", 180.580, 25.2], ["M9", 180.580, 28.8],
  ["M9", 175.180, 14.4], ["M9", 175.180, 18.0], ["M9", 175.180, 21.6], ["M9", 175.180, 25.2], ["M9", 175.180, 28.8],
  ["M9", 229.180, 14.4], ["M9", 229.180, 18.0], ["M9", 229.180, 21.6], ["M9", 229.180, 25.2], ["M9", 229.180, 28.8],
  ["M9", 223.780, 14.4], ["M9", 223.780, 18.0], ["M9", 223.780, 21.6], ["M9", 223.780, 25.2], ["M9", 223.780, 28.8],
  ["M9", 218.380, 14.4], ["M9", 218.380, 18.0], ["M9", 218.380, 21.6], ["M9", 218.380, 25.2], ["M9", 218.380, 28.8],
  ["M9", 272.380, 14.4], ["M9", 272.380, 18.0], ["M9", 272.380, 21.6], ["M9", 272.380, 25.2], ["M9", 272.380, 28.8],
  ["M9", 266.980, 14.4], ["M9", 266.980, 18.0], ["M9", 266.980, 21.6], ["M9", 266.980, 25.2], ["M9", 266.980, 28.8],
  ["M9", 261.580, 14.4], ["M9", 261.580, 18.0], ["M9", 261.580, 21.6], ["M9", 261.580, 25.2], ["M9", 261.580, 28.8],
  ["M9", 315.580, 14.4], ["M9", 315.580, 18.0], ["M9", 315.580, 21.6], ["M9", 315.580, 25.2], ["M9", 315.580, 28.8],
  ["M9", 310.180, 14.4], ["M9", 310.180, 18.0], ["M9", 310.180, 21.6], ["M9", 310.180, 25.2], ["M9", 310.180, 28.8],
  ["M9", 304.780, 14.4], ["M9", 304.780, 18.0], ["M9", 304.780, 21.6], ["M9", 304.780, 25.2], ["M9", 304.780, 28.8],
  ["M9", 13.180, 57.6], ["M9", 13.180, 61.2], ["M9", 13.180, 64.8], ["M9", 13.180, 68.4], ["M9", 13.180, 72.0],
  ["M9", 7.780, 57.6], ["M9", 7.780, 61.2], ["M9", 7.780, 64.8], ["M9", 7.780, 68.4], ["M9", 7.780, 72.0],
  ["M9", 56.380, 57.6], ["M9", 56.380, 61.2], ["M9", 56.380, 64.8], ["M9", 56.380, 68.4], ["M9", 56.380, 72.0],
  ["M9", 50.980, 57.6], ["M9", 50.980, 61.2], ["M9", 50.980, 64.8], ["M9", 50.980, 68.4], ["M9", 50.980, 72.0],
  ["M9", 45.580, 57.6], ["M9", 45.580, 61.2], ["M9", 45.580, 64.8], ["M9", 45.580, 68.4], ["M9", 45.580, 72.0],
  ["M9", 99.580, 57.6], ["M9", 99.580, 61.2], ["M9", 99.580, 64.8], ["M9", 99.580, 68.4], ["M9", 99.580, 72.0],
  ["M9", 94.180, 57.6], ["M9", 94.180, 61.2], ["M9", 94.180, 64.8], ["M9", 94.180, 68.4], ["M9", 94.180, 72.0],
  ["M9", 88.780, 57.6], ["M9", 88.780, 61.2], ["M9", 88.780, 64.8], ["M9", 88.780, 68.4], ["M9", 88.780, 72.0],
  ["M9", 142.780, 57.6], ["M9", 142.780, 61.2], ["M9", 142.780, 64.8], ["M9", 142.780, 68.4], ["M9", 142.780, 72.0],
  ["M9", 137.380, 57.6], ["M9", 137.380, 61.2], ["M9", 137.380, 64.8], ["M9", 137.380, 68.4], ["M9", 137.380, 72.0],
  ["M9", 131.980, 57.6], ["M9", 131.980, 61.2], ["M9", 131.980, 64.8], ["M9", 131.980, 68.4], ["M9", 131.980, 72.0],
  ["M9", 185.980, 57.6], ["M9", 185.980, 61.2], ["M9", 185.980, 64.8], ["M9", 185.980, 68.4], ["M9", 185.980, 72.0],
  ["M9", 180.580, 57.6], ["M9", 180.580, 61.2], ["M9", 180.580, 64.8], ["M9", 180.580, 68.4], ["M9", 180.580, 72.0],
  ["M9", 175.180, 57.6], ["M9", 175.180, 61.2], ["M9", 175.180, 64.8], ["M9", 175.180, 68.4], ["M9", 175.180, 72.0],
  ["M9", 229.180, 57.6], ["M9", 229.180, 61.2], ["M9", 229.180, 64.8], ["M9", 229.180, 68.4], ["M9", 229.180, 72.0],
  ["M9", 223.780, 57.6], ["M9", 223.780, 61.2], ["M9", 223.780, 64.8], ["M9", 223.780, 68.4], ["M9", 223.780, 72.0],
  ["M9", 218.380, 57.6], ["M9", 218.380, 61.2], ["M9", 218.380, 64.8], ["M9", 218.380, 68.4], ["M9", 218.380, 72.0],
  ["M9", 272.380, 57.6], ["M9", 272.380, 61.2], ["M9", 272.380, 64.8], ["M9", 272.380, 68.4], ["M9", 272.380, 72.0],
  ["M9", 266.980, 57.6], ["M9", 266.980, 61.2], ["M9", 266.980, 64.8], ["M9", 266.980, 68.4], ["M9", 266.980, 72.0],
  ["M9", 261.580, 57.6], ["M9", 261.580, 61.2], ["M9", 261.580, 64.8], ["M9", 261.580, 68.4], ["M9", 261.580, 72.0],
  ["M9", 315.580, 57.6], ["M9", 315.580, 61.2], ["M9", 315.580, 64.8], ["M9", 315.580, 68.4], ["M9", 315.580, 72.0],
  ["M9", 310.180, 57.6], ["M9", 310.180, 61.2], ["M9", 310.180, 64.8], ["M9", 310.180, 68.4], ["M9", 310.180, 72.0],
  ["M9", 304.780, 57.6], ["M9", 304.780, 61.2], ["M9", 304.780, 64.8], ["M9", 304.780, 68.4], ["M9", 304.780, 72.0],
  ["M9", 13.180, 100.8], ["M9", 13.180, 104.4], ["M9", 13.180, 108.0], ["M9", 13.180, 111.6], ["M9", 13.180, 115.2],
  ["M9", 7.780, 100.8], ["M9", 7.780, 104.4], ["M9", 7.780, 108.0], ["M9", 7.780, 111.6], ["M9", 7.780, 115.2],
  ["M9", 56.380, 100.8], ["M9", 56.380, 104.4], ["M9", 56.380, 108.0], ["M9", 56.380, 111.6], ["M9", 56.380, 115.2],
  ["M9", 50.980, 100.8], ["M9", 50.980, 104.4], ["M9", 50.980, 108.0], ["M9", 50.980, 111.6], ["M9", 50.980, 115.2],
  ["M9", 45.580, 100.8], ["M9", 45.580, 104.4], ["M9", 45.580, 108.0], ["M9", 45.580, 111.6], ["M9", 45.580, 115.2],
  ["M9", 99.580, 100.8], ["M9", 99.580, 104.4], ["M9", 99.580, 108.0], ["M9", 99.580, 111.6], ["M9", 99.580, 115.2],
  ["M9", 94.180, 100.8], ["M9", 94.180, 104.4], ["M9", 94.180, 108.0], ["M9", 94.180, 111.6], ["M9", 94.180, 115.2],
  ["M9", 88.780, 100.8], ["M9", 88.780, 104.4], ["M9", 88.780, 108.0], ["M9", 88.780, 111.6], ["M9", 88.780, 115.2],
  ["M9", 142.780, 100.8], ["M9", 142.780, 104.4], ["M9", 142.780, 108.0], ["M9", 142.780, 111.6], ["M9", 142.780, 115.2],
  ["M9", 137.380, 100.8], ["M9", 137.380, 104.4], ["M9", 137.380, 108.0], ["M9", 137.380, 111.6], ["M9", 137.380, 115.2],
  ["M9", 131.980, 100.8], ["M9", 131.980, 104.4], ["M9", 131.980, 108.0], ["M9", 131.980, 111.6], ["M9", 131.980, 115.2],
  ["M9", 185.980, 100.8], ["M9", 185.980, 104.4], ["M9", 185.980, 108.0], ["M9", 185.980, 111.6], ["M9", 185.980, 115.2],
  ["M9", 180.580, 100.8], ["M9", 180.580, 104.4], ["M9", 180.580, 108.0], ["M9", 180.580, 111.6], ["M9", 180.580, 115.2],
  ["M9", 175.180, 100.8], ["M9", 175.180, 104.4], ["M9", 175.180, 108.0], ["M9", 175.180, 111.6], ["M9", 175.180, 115.2],
  ["M9", 229.180, 100.8], ["M9", 229.180, 104.4], ["M9", 229.180, 108.0], ["M9", 229.180, 111.6], ["M9", 229.180, 115.2],
  ["M9", 223.780, 100.8], ["M9", 223.780, 104.4], ["M9", 223.780, 108.0], ["M9", 223.780, 111.6], ["M9", 223.780, 115.2],
  ["M9", 218.380, 100.8], ["M9", 218.380, 104.4], ["M9", 218.380, 108.0], ["M9", 218.380, 111.6], ["M9", 218.380, 115.2],
  ["M9", 272.380, 100.8], ["M9", 272.380, 104.4], ["M9", 272.380, 108.0], ["M9", 272.380, 111.6], ["M9", 272.380, 115.2],
  ["M9", 266.980, 100.8], ["M9", 266.980, 104.4], ["M9", 266.980, 108.0], ["M9", 266.980, 111.6], ["M9", 266.980, 115.2],
  ["M9", 261.580, 100.8], ["M9", 261.580, 104.4], ["M9", 261.580, 108.0], ["M9", 261.580, 111.6], ["M9", 261.580, 115.2],
  ["M9", 315.580, 100.8], ["M9", 315.580, 104.4], ["M9", 315.580, 108.0], ["M9", 315.580, 111.6], ["M9", 315.580, 115.2],
  ["M9", 310.180, 100.8], ["M9", 310.180, 104.4], ["M9", 310.180, 108.0], ["M9", 310.180, 111.6], ["M9", 310.180, 115.2],
  ["M9", 304.780, 100.8], ["M9", 304.780, 104.4], ["M9", 304.780, 108.0], ["M9", 304.780, 111.6], ["M9", 304.780, 115.2],
  ["M9", 13.180, 144.0], ["M9", 13.180, 147.6], ["M9", 13.180, 151.2], ["M9", 13.180, 154.8], ["M9", 13.180, 158.4],
  ["M9", 7.780, 144.0], ["M9", 7.780, 147.6], ["M9", 7.780, 151.2], ["M9", 7.780, 154.8], ["M9", 7.780, 158.4],
  ["M9", 56.380, 144.0], ["M9", 56.380, 147.6], ["M9", 56.380, 151.2], ["M9", 56.380, 154.8], ["M9", 56.380, 158.4],
  ["M9", 50.980, 144.0], ["M9", 50.980, 147.6], ["M9", 50.980, 151.2], ["M9", 50.980, 154.8], ["M9", 50.980, 158.4],
  ["M9", 45.580, 144.0], ["M9", 45.580, 147.6], ["M9", 45.580, 151.2], ["M9", 45.580, 154.8], ["M9", 45.580, 158.4],
  ["M9", 99.580, 144.0], ["M9", 99.580, 147.6], ["M9", 99.580, 151.2], ["M9", 99.580, 154.8], ["M9", 99.580, 158.4],
  ["M9", 94.180, 144.0], ["M9", 94.180, 147.6], ["M9", 94.180, 151.2], ["M9", 94.180, 154.8], ["M9", 94.180, 158.4],
  ["M9", 88.780, 144.0], ["M9", 88.780, 147.6], ["M9", 88.780, 151.2], ["M9", 88.780, 154.8], ["M9", 88.780, 158.4],
  ["M9", 142.780, 144.0], ["M9", 142.780, 147.6], ["M9", 142.780, 151.2], ["M9", 142.780, 154.8], ["M9", 142.780, 158.4],
  ["M9", 137.380, 144.0], ["M9", 137.380, 147.6], ["M9", 137.380, 151.2], ["M9", 137.380, 154.8], ["M9", 137.380, 158.4],
  ["M9", 131.980, 144.0], ["M9", 131.980, 147.6], ["M9", 131.980, 151.2], ["M9", 131.980, 154.8], ["M9", 131.980, 158.4],
  ["M9", 185.980, 144.0], ["M9", 185.980, 147.6], ["M9", 185.980, 151.2], ["M9", 185.980, 154.8], ["M9", 185.980, 158.4],
  ["M9", 180.580, 144.0], ["M9", 180.580, 147.6], ["M9", 180.580, 151.2], ["M9", 180.580, 154.8], ["M9", 180.580, 158.4],
  ["M9", 175.180, 144.0], ["M9", 175.180, 147.6], ["M9", 175.180, 151.2], ["M9", 175.180, 154.8], ["M9", 175.180, 158.4],
  ["M9", 229.180, 144.0], ["M9", 229.180, 147.6], ["M9", 229.180, 151.2], ["M9", 229.180, 154.8], ["M9", 229.180, 158.4],
  ["M9", 223.780, 144.0], ["M9", 223.780, 147.6], ["M9", 223.780, 151.2], ["M9", 223.780, 154.8], ["M9", 223.780, 158.4],
  ["M9", 218.380, 144.0], ["M9", 218.380, 147.6], ["M9", 218.380, 151.2], ["M9", 218.380, 154.8], ["M9", 218.380, 158.4],
  ["M9", 272.380, 144.0], ["M9", 272.380, 147.6], ["M9", 272.380, 151.2], ["M9", 272.380, 154.8], ["M9", 272.380, 158.4],
  ["M9", 266.980, 144.0], ["M9", 266.980, 147.6], ["M9", 266.980, 151.2], ["M9", 266.980, 154.8], ["M9", 266.980, 158.4],
  ["M9", 261.580, 144.0], ["M9", 261.580, 147.6], ["M9", 261.580, 151.2], ["M9", 261.580, 154.8], ["M9", 261.580, 158.4],
  ["M9", 315.580, 144.0], ["M9", 315.580, 147.6], ["M9", 315.580, 151.2], ["M9", 315.580, 154.8], ["M9", 315.580, 158.4],
  ["M9", 310.180, 144.0], ["M9", 310.180, 147.6], ["M9", 310.180, 151.2], ["M9", 310.180, 154.8], ["M9", 310.180, 158.4],
  ["M9", 304.780, 144.0], ["M9", 304.780, 147.6], ["M9", 304.780, 151.2], ["M9", 304.780, 154.8], ["M9", 304.780, 158.4],
  ["M9", 13.180, 187.2], ["M9", 13.180, 190.8], ["M9", 13.180, 194.4], ["M9", 13.180, 198.0], ["M9", 13.180, 201.6],
  ["M9", 7.780, 187.2], ["M9", 7.780, 190.8], ["M9", 7.780, 194.4], ["M9", 7.780, 198.0], ["M9", 7.780, 201.6],
  ["M9", 56.380, 187.2], ["M9", 56.380, 190.8], ["M9", 56.380, 194.4], ["M9", 56.380, 198.0], ["M9", 56.380, 201.6],
  ["M9", 50.980, 187.2], ["M9", 50.980, 190.8], ["M9", 50.980, 194.4], ["M9", 50.980, 198.0], ["M9", 50.980, 201.6],
  ["M9", 45.580, 187.2], ["M9", 45.580, 190.8], ["M9", 45.580, 194.4], ["M9", 45.580, 198.0], ["M9", 45.580, 201.6],
  ["M9", 99.580, 187.2], ["M9", 99.580, 190.8], ["M9", 99.580, 194.4], ["M9", 99.580, 198.0], ["M9", 99.580, 201.6],
  ["M9", 94.180, 187.2], ["M9", 94.180, 190.8], ["M9", 94.180, 194.4], ["M9", 94.180, 198.0], ["M9", 94.180, 201.6],
  ["M9", 88.780, 187.2], ["M9", 88.780, 190.8], ["M9", 88.780, 194.4], ["M9", 88.780, 198.0], ["M9", 88.780, 201.6],
  ["M9", 142.780, 187.2], ["M9", 142.780, 190.8], ["M9", 142.780, 194.4], ["M9", 142.780, 198.0], ["M9", 142.780, 201.6],
  ["M9", 137.380, 187.2], ["M9", 137.380, 190.8], ["M9", 137.380, 194.4], ["M9", 137.380, 198.0], ["M9", 137.380, 201.6],
  ["M9", 131.980, 187.2], ["M9", 131.980, 190.8], ["M9", 131.980, 194.4], ["M9", 131.980, 198.0], ["M9", 131.980, 201.6],
  ["M9", 185.980, 187.2], ["M9", 185.980, 190.8], ["M9", 185.980, 194.4], ["M9", 185.980, 198.0], ["M9", 185.980, 201.6],
  ["M9", 180.580, 187.2], ["M9", 180.580, 190.8], ["M9", 180.580, 194.4], ["M9", 180.580, 198.0], ["M9", 180.580, 201.6],
  ["M9", 175.180, 187.2], ["M9", 175.180, 190.8], ["M9", 175.180, 194.4], ["M9", 175.180, 198.0], ["M9", 175.180, 201.6],
  ["M9", 229.180, 187.2], ["M9", 229.180, 190.8], ["M9", 229.180, 194.4], ["M9", 229.180, 198.0], ["M9", 229.180, 201.6],
  ["M9", 223.780, 187.2], ["M9", 223.780, 190.8], ["M9", 223.780, 194.4], ["M9", 223.780, 198.0], ["M9", 223.780, 201.6],
  ["M9", 218.380, 187.2], ["M9", 218.380, 190.8], ["M9", 218.380, 194.4], ["M9", 218.380, 198.0], ["M9", 218.380, 201.6],
  ["M9", 272.380, 187.2], ["M9", 272.380, 190.8], ["M9", 272.380, 194.4], ["M9", 272.380, 198.0], ["M9", 272.380, 201.6],
  ["M9", 266.980, 187.2], ["M9", 266.980, 190.8], ["M9", 266.980, 194.4], ["M9", 266.980, 198.0], ["M9", 266.980, 201.6],
  ["M9", 261.580, 187.2], ["M9", 261.580, 190.8], ["M9", 261.580, 194.4], ["M9", 261.580, 198.0], ["M9", 261.580, 201.6],
  ["M9", 315.580, 187.2], ["M9", 315.580, 190.8], ["M9", 315.580, 194.4], ["M9", 315.580, 198.0], ["M9", 315.580, 201.6],
  ["M9", 310.180, 187.2], ["M9", 310.180, 190.8], ["M9", 310.180, 194.4], ["M9", 310.180, 198.0], ["M9", 310.180, 201.6],
  ["M9", 304.780, 187.2], ["M9", 304.780, 190.8], ["M9", 304.780, 194.4], ["M9", 304.780, 198.0], ["M9", 304.780, 201.6],
  ["M9", 13.180, 230.4], ["M9", 13.180, 234.0], ["M9", 13.180, 237.6], ["M9", 13.180, 241.2], ["M9", 13.180, 244.8],
  ["M9", 7.780, 230.4], ["M9", 7.780, 234.0], ["M9", 7.780, 237.6], ["M9", 7.780, 241.2], ["M9", 7.780, 244.8],
  ["M9", 56.380, 230.4], ["M9", 56.380, 234.0], ["M9", 56.380, 237.6], ["M9", 56.380, 241.2], ["M9", 56.380, 244.8],
  ["M9", 50.980, 230.4], ["M9", 50.980, 234.0], ["M9", 50.980, 237.6], ["M9", 50.980, 241.2], ["M9", 50.980, 244.8],
  ["M9", 45.580, 230.4], ["M9", 45.580, 234.0], ["M9", 45.580, 237.6], ["M9", 45.580, 241.2], ["M9", 45.580, 244.8],
  ["M9", 99.580, 230.4], ["M9", 99.580, 234.0], ["M9", 99.580, 237.6], ["M9", 99.580, 241.2], ["M9", 99.580, 244.8],
  ["M9", 94.180, 230.4], ["M9", 94.180, 234.0], ["M9", 94.180, 237.6], ["M9", 94.180, 241.2], ["M9", 94.180, 244.8],
  ["M9", 88.780, 230.4], ["M9", 88.780, 234.0], ["M9", 88.780, 237.6], ["M9", 88.780, 241.2], ["M9", 88.780, 244.8],
  ["M9", 142.780, 230.4], ["M9", 142.780, 234.0], ["M9", 142.780, 237.6], ["M9", 142.780, 241.2], ["M9", 142.780, 244.8],
  ["M9", 137.380, 230.4], ["M9", 137.380, 234.0], ["M9", 137.380, 237.6], ["M9", 137.380, 241.2], ["M9", 137.380, 244.8],
  ["M9", 131.980, 230.4], ["M9", 131.980, 234.0], ["M9", 131.980, 237.6], ["M9", 131.980, 241.2], ["M9", 131.980, 244.8],
  ["M9", 13.180, 273.6], ["M9", 13.180, 277.2], ["M9", 13.180, 280.8], ["M9", 13.180, 284.4], ["M9", 13.180, 288.0],
  ["M9", 7.780, 273.6], ["M9", 7.780, 277.2], ["M9", 7.780, 280.8], ["M9", 7.780, 284.4], ["M9", 7.780, 288.0],
  ["M9", 56.380, 273.6], ["M9", 56.380, 277.2], ["M9", 56.380, 280.8], ["M9", 56.380, 284.4], ["M9", 56.380, 288.0],
  ["M9", 50.980, 273.6], ["M9", 50.980, 277.2], ["M9", 50.980, 280.8], ["M9", 50.980, 284.4], ["M9", 50.980, 288.0],
  ["M9", 45.580, 273.6], ["M9", 45.580, 277.2], ["M9", 45.580, 280.8], ["M9", 45.580, 284.4], ["M9", 45.580, 288.0],
  ["M9", 99.580, 273.6], ["M9", 99.580, 277.2], ["M9", 99.580, 280.8], ["M9", 99.580, 284.4], ["M9", 99.580, 288.0],
  ["M9", 94.180, 273.6], ["M9", 94.180, 277.2], ["M9", 94.180, 280.8], ["M9", 94.180, 284.4], ["M9", 94.180, 288.0],
  ["M9", 88.780, 273.6], ["M9", 88.780, 277.2], ["M9", 88.780, 280.8], ["M9", 88.780, 284.4], ["M9", 88.780, 288.0],
  ["M9", 142.780, 273.6], ["M9", 142.780, 277.2], ["M9", 142.780, 280.8], ["M9", 142.780, 284.4], ["M9", 142.780, 288.0],
  ["M9", 137.380, 273.6], ["M9", 137.380, 277.2], ["M9", 137.380, 280.8], ["M9", 137.380, 284.4], ["M9", 137.380, 288.0],
  ["M9", 131.980, 273.6], ["M9", 131.980, 277.2], ["M9", 131.980, 280.8], ["M9", 131.980, 284.4], ["M9", 131.980, 288.0],
  ["M9", 13.180, 316.8], ["M9", 13.180, 320.4], ["M9", 13.180, 324.0], ["M9", 13.180, 327.6], ["M9", 13.180, 331.2],
  ["M9", 7.780, 316.8], ["M9", 7.780, 320.4], ["M9", 7.780, 324.0], ["M9", 7.780, 327.6], ["M9", 7.780, 331.2],
  ["M9", 56.380, 316.8], ["M9", 56.380, 320.4], ["M9", 56.380, 324.0], ["M9", 56.380, 327.6], ["M9", 56.380, 331.2],
  ["M9", 50.980, 316.8], ["M9", 50.980, 320.4], ["M9", 50.980, 324.0], ["M9", 50.980, 327.6], ["M9", 50.980, 331.2],
  ["M9", 45.580, 316.8], ["M9", 45.580, 320.4], ["M9", 45.580, 324.0], ["M9", 45.580, 327.6], ["M9", 45.580, 331.2],
  ["M9", 99.580, 316.8], ["M9", 99.580, 320.4], ["M9", 99.580, 324.0], ["M9", 99.580, 327.6], ["M9", 99.580, 331.2],
  ["M9", 94.180, 316.8], ["M9", 94.180, 320.4], ["M9", 94.180, 324.0], ["M9", 94.180, 327.6], ["M9", 94.180, 331.2],
  ["M9", 88.780, 316.8], ["M9", 88.780, 320.4], ["M9", 88.780, 324.0], ["M9", 88.780, 327.6], ["M9", 88.780, 331.2],
  ["M9", 142.780, 316.8], ["M9", 142.780, 320.4], ["M9", 142.780, 324.0], ["M9", 142.780, 327.6], ["M9", 142.780, 331.2],
  ["M9", 137.380, 316.8], ["M9", 137.380, 320.4], ["M9", 137.380, 324.0], ["M9", 137.380, 327.6], ["M9", 137.380, 331.2],
  ["M9", 131.980, 316.8], ["M9", 131.980, 320.4], ["M9", 131.980, 324.0], ["M9", 131.980, 327.6], ["M9", 131.980, 331.2],
  ["M9", 13.180, 360.0], ["M9", 13.180, 363.6], ["M9", 13.180, 367.2], ["M9", 13.180, 370.8], ["M9", 13.180, 374.4],
  ["M9", 7.780, 360.0], ["M9", 7.780, 363.6], ["M9", 7.780, 367.2], ["M9", 7.780, 370.8], ["M9", 7.780, 374.4],
  ["M9", 56.380, 360.0], ["M9", 56.380, 363.6], ["M9", 56.380, 367.2], ["M9", 56.380, 370.8], ["M9", 56.380, 374.4],
  ["M9", 50.980, 360.0], ["M9", 50.980, 363.6], ["M9", 50.980, 367.2], ["M9", 50.980, 370.8], ["M9", 50.980, 374.4],
  ["M9", 45.580, 360.0], ["M9", 45.580, 363.6], ["M9", 45.580, 367.2], ["M9", 45.580, 370.8], ["M9", 45.580, 374.4],
  ["M9", 99.580, 360.0], ["M9", 99.580, 363.6], ["M9", 99.580, 367.2], ["M9", 99.580, 370.8], ["M9", 99.580, 374.4],
  ["M9", 94.180, 360.0], ["M9", 94.180, 363.6], ["M9", 94.180, 367.2], ["M9", 94.180, 370.8], ["M9", 94.180, 374.4],
  ["M9", 88.780, 360.0], ["M9", 88.780, 363.6], ["M9", 88.780, 367.2], ["M9", 88.780, 370.8], ["M9", 88.780, 374.4],
  ["M9", 142.780, 360.0], ["M9", 142.780, 363.6], ["M9", 142.780, 367.2], ["M9", 142.780, 370.8], ["M9", 142.780, 374.4],
  ["M9", 137.380, 360.0], ["M9", 137.380, 363.6], ["M9", 137.380, 367.2], ["M9", 137.380, 370.8], ["M9", 137.380, 374.4],
  ["M9", 131.980, 360.0], ["M9", 131.980, 363.6], ["M9", 131.980, 367.2], ["M9", 131.980, 370.8], ["M9", 131.980, 374.4],
  ["M9", 13.180, 403.2], ["M9", 13.180, 406.8], ["M9", 13.180, 410.4], ["M9", 13.180, 414.0], ["M9", 13.180, 417.6],
  ["M9", 7.780, 403.2], ["M9", 7.780, 406.8], ["M9", 7.780, 410.4], ["M9", 7.780, 414.0], ["M9", 7.780, 417.6],
  ["M9", 56.380, 403.2], ["M9", 56.380, 406.8], ["M9", 56.380, 410.4], ["M9", 56.380, 414.0], ["M9", 56.380, 417.6],
  ["M9", 50.980, 403.2], ["M9", 50.980, 406.8], ["M9", 50.980, 410.4], ["M9", 50.980, 414.0], ["M9", 50.980, 417.6],
  ["M9", 45.580, 403.2], ["M9", 45.580, 406.8], ["M9", 45.580, 410.4], ["M9", 45.580, 414.0], ["M9", 45.580, 417.6],
  ["M9", 99.580, 403.2], ["M9", 99.580, 406.8], ["M9", 99.580, 410.4], ["M9", 99.580, 414.0], ["M9", 99.580, 417.6],
  ["M9", 94.180, 403.2], ["M9", 94.180, 406.8], ["M9", 94.180, 410.4], ["M9", 94.180, 414.0], ["M9", 94.180, 417.6],
  ["M9", 88.780, 403.2], ["M9", 88.780, 406.8], ["M9", 88.780, 410.4], ["M9", 88.780, 414.0], ["M9", 88.780, 417.6],
  ["M9", 142.780, 403.2], ["M9", 142.780, 406.8], ["M9", 142.780, 410.4], ["M9", 142.780, 414.0], ["M9", 142.780, 417.6],
  ["M9", 137.380, 403.2], ["M9", 137.380, 406.8], ["M9", 137.380, 410.4], ["M9", 137.380, 414.0], ["M9", 137.380, 417.6],
  ["M9", 131.980, 403.2], ["M9", 131.980, 406.8], ["M9", 131.980, 410.4], ["M9", 131.980, 414.0], ["M9", 131.980, 417.6],
]
sources.VSS = [
  ["M9", 32.080, 14.4], ["M9", 32.080, 18.0], ["M9", 32.080, 21.6], ["M9", 32.080, 25.2], ["M9", 32.080, 28.8],
  ["M9", 26.680, 14.4], ["M9", 26.680, 18.0], ["M9", 26.680, 21.6], ["M9", 26.680, 25.2], ["M9", 26.680, 28.8],
  ["M9", 75.280, 14.4], ["M9", 75.280, 18.0], ["M9", 75.280, 21.6], ["M9", 75.280, 25.2], ["M9", 75.280, 28.8],
  ["M9", 69.880, 14.4], ["M9", 69.880, 18.0], ["M9", 69.880, 21.6], ["M9", 69.880, 25.2], ["M9", 69.880, 28.8],
  ["M9", 118.480, 14.4], ["M9", 118.480, 18.0], ["M9", 118.480, 21.6], ["M9", 118.480, 25.2], ["M9", 118.480, 28.8],
  ["M9", 113.080, 14.4], ["M9", 113.080, 18.0], ["M9", 113.080, 21.6], ["M9", 113.080, 25.2], ["M9", 113.080, 28.8],
  ["M9", 161.680, 14.4], ["M9", 161.680, 18.0], ["M9", 161.680, 21.6], ["M9", 161.680, 25.2], ["M9", 161.680, 28.8],
  ["M9", 156.280, 14.4], ["M9", 156.280, 18.0], ["M9", 156.280, 21.6], ["M9", 156.280, 25.2], ["M9", 156.280, 28.8],
  ["M9", 204.880, 14.4], ["M9", 204.880, 18.0], ["M9", 204.880, 21.6], ["M9", 204.880, 25.2], ["M9", 204.880, 28.8],
  ["M9", 199.480, 14.4], ["M9", 199.480, 18.0], ["M9", 199.480, 21.6], ["M9", 199.480, 25.2], ["M9", 199.480, 28.8],
  ["M9", 248.080, 14.4], ["M9", 248.080, 18.0], ["M9", 248.080, 21.6], ["M9", 248.080, 25.2], ["M9", 248.080, 28.8],
  ["M9", 242.680, 14.4], ["M9", 242.680, 18.0], ["M9", 242.680, 21.6], ["M9", 242.680, 25.2], ["M9", 242.680, 28.8],
  ["M9", 291.280, 14.4], ["M9", 291.280, 18.0], ["M9", 291.280, 21.6], ["M9", 291.280, 25.2], ["M9", 291.280, 28.8],
  ["M9", 285.880, 14.4], ["M9", 285.880, 18.0], ["M9", 285.880, 21.6], ["M9", 285.880, 25.2], ["M9", 285.880, 28.8],
  ["M9", 334.480, 14.4], ["M9", 334.480, 18.0], ["M9", 334.480, 21.6], ["M9", 334.480, 25.2], ["M9", 334.480, 28.8],
  ["M9", 329.080, 14.4], ["M9", 329.080, 18.0], ["M9", 329.080, 21.6], ["M9", 329.080, 25.2], ["M9", 329.080, 28.8],
  ["M9", 32.080, 57.6], ["M9", 32.080, 61.2], ["M9", 32.080, 64.8], ["M9", 32.080, 68.4], ["M9", 32.080, 72.0],
  ["M9", 26.680, 57.6], ["M9", 26.680, 61.2], ["M9", 26.680, 64.8], ["M9", 26.680, 68.4], ["M9", 26.680, 72.0],
  ["M9", 75.280, 57.6], ["M9", 75.280, 61.2], ["M9", 75.280, 64.8], ["M9", 75.280, 68.4], ["M9", 75.280, 72.0],
  ["M9", 69.880, 57.6], ["M9", 69.880, 61.2], ["M9", 69.880, 64.8], ["M9", 69.880, 68.4], ["M9", 69.880, 72.0],
  ["M9", 118.480, 57.6], ["M9", 118.480, 61.2], ["M9", 118.480, 64.8], ["M9", 118.480, 68.4], ["M9", 118.480, 72.0],
  ["M9", 113.080, 57.6], ["M9", 113.080, 61.2], ["M9", 113.080, 64.8], ["M9", 113.080, 68.4], ["M9", 113.080, 72.0],
  ["M9", 161.680, 57.6], ["M9", 161.680, 61.2], ["M9", 161.680, 64.8], ["M9", 161.680, 68.4], ["M9", 161.680, 72.0],
  ["M9", 156.280, 57.6], ["M9", 156.280, 61.2], ["M9", 156.280, 64.8], ["M9", 156.280, 68.4], ["M9", 156.280, 72.0],
  ["M9", 204.880, 57.6], ["M9", 204.880, 61.2], ["M9", 204.880, 64.8], ["M9", 204.880, 68.4], ["M9", 204.880, 72.0],
  ["M9", 199.480, 57.6], ["M9", 199.480, 61.2], ["M9", 199.480, 64.8], ["M9", 199.480, 68.4], ["M9", 199.480, 72.0],
  ["M9", 248.080, 57.6], ["M9", 248.080, 61.2], ["M9", 248.080, 64.8], ["M9", 248.080, 68.4], ["M9", 248.080, 72.0],
  ["M9", 242.680, 57.6], ["M9", 242.680, 61.2], ["M9", 242.680, 64.8], ["M9", 242.680, 68.4], ["M9", 242.680, 72.0],
  ["M9", 291.280, 57.6], ["M9", 291.280, 61.2], ["M9", 291.280, 64.8], ["M9", 291.280, 68.4], ["M9", 291.280, 72.0],
  ["M9", 285.880, 57.6], ["M9", 285.880, 61.2], ["M9", 285.880, 64.8], ["M9", 285.880, 68.4], ["M9", 285.880, 72.0],
  ["M9", 334.480, 57.6], ["M9", 334.480, 61.2], ["M9", 334.480, 64.8], ["M9", 334.480, 68.4], ["M9", 334.480, 72.0],
  ["M9", 329.080, 57.6], ["M9", 329.080, 61.2], ["M9", 329.080, 64.8], ["M9", 329.080, 68.4], ["M9", 329.080, 72.0],
  ["M9", 32.080, 100.8], ["M9", 32.080, 104.4], ["M9", 32.080, 108.0], ["M9", 32.080, 111.6], ["M9", 32.080, 115.2],
  ["M9", 26.680, 100.8], ["M9", 26.680, 104.4], ["M9", 26.680, 108.0], ["M9", 26.680, 111.6], ["M9", 26.680, 115.2],
  ["M9", 75.280, 100.8], ["M9", 75.280, 104.4], ["M9", 75.280, 108.0], ["M9", 75.280, 111.6], ["M9", 75.280, 115.2],
  ["M9", 69.880, 100.8], ["M9", 69.880, 104.4], ["M9", 69.880, 108.0], ["M9", 69.880, 111.6], ["M9", 69.880, 115.2],
  ["M9", 118.480, 100.8], ["M9", 118.480, 104.4], ["M9", 118.480, 108.0], ["M9", 118.480, 111.6], ["M9", 118.480, 115.2],
  ["M9", 113.080, 100.8], ["M9", 113.080, 104.4], ["M9", 113.080, 108.0], ["M9", 113.080, 111.6], ["M9", 113.080, 115.2],
  ["M9", 161.680, 100.8], ["M9", 161.680, 104.4], ["M9", 161.680, 108.0], ["M9", 161.680, 111.6], ["M9", 161.680, 115.2],
  ["M9", 156.280, 100.8], ["M9", 156.280, 104.4], ["M9", 156.280, 108.0], ["M9", 156.280, 111.6], ["M9", 156.280, 115.2],
  ["M9", 204.880, 100.8], ["M9", 204.880, 104.4], ["M9", 204.880, 108.0], ["M9", 204.880, 111.6], ["M9", 204.880, 115.2],
  ["M9", 199.480, 100.8], ["M9", 199.480, 104.4], ["M9", 199.480, 108.0], ["M9", 199.480, 111.6], ["M9", 199.480, 115.2],
  ["M9", 248.080, 100.8], ["M9", 248.080, 104.4], ["M9", 248.080, 108.0], ["M9", 248.080, 111.6], ["M9", 248.080, 115.2],
  ["M9", 242.680, 100.8], ["M9", 242.680, 104.4], ["M9", 242.680, 108.0], ["M9", 242.680, 111.6], ["M9", 242.680, 115.2],
  ["M9", 291.280, 100.8], ["M9", 291.280, 104.4], ["M9", 291.280, 108.0], ["M9", 291.280, 111.6], ["M9", 291.280, 115.2],
  ["M9", 285.880, 100.8], ["M9", 285.880, 104.4], ["M9", 285.880, 108.0], ["M9", 285.880, 111.6], ["M9", 285.880, 115.2],
  ["M9", 334.480, 100.8], ["M9", 334.480, 104.4], ["M9", 334.480, 108.0], ["M9", 334.480, 111.6], ["M9", 334.480, 115.2],
  ["M9", 329.080, 100.8], ["M9", 329.080, 104.4], ["M9", 329.080, 108.0], ["M9", 329.080, 111.6], ["M9", 329.080, 115.2],
  ["M9", 32.080, 144.0], ["M9", 32.080, 147.6], ["M9", 32.080, 151.2], ["M9", 32.080, 154.8], ["M9", 32.080, 158.4],
  ["M9", 26.680, 144.0], ["M9", 26.680, 147.6], ["M9", 26.680, 151.2], ["M9", 26.680, 154.8], ["M9", 26.680, 158.4],
  ["M9", 75.280, 144.0], ["M9", 75.280, 147.6], ["M9", 75.280, 151.2], ["M9", 75.280, 154.8], ["M9", 75.280, 158.4],
  ["M9", 69.880, 144.0], ["M9", 69.880, 147.6], ["M9", 69.880, 151.2], ["M9", 69.880, 154.8], ["M9", 69.880, 158.4],
  ["M9", 118.480, 144.0], ["M9", 118.480, 147.6], ["M9", 118.480, 151.2], ["M9", 118.480, 154.8], ["M9", 118.480, 158.4],
  ["M9", 113.080, 144.0], ["M9", 113.080, 147.6], ["M9", 113.080, 151.2], ["M9", 113.080, 154.8], ["M9", 113.080, 158.4],
  ["M9", 161.680, 144.0], ["M9", 161.680, 147.6], ["M9", 161.680, 151.2], ["M9", 161.680, 154.8], ["M9", 161.680, 158.4],
  ["M9", 156.280, 144.0], ["M9", 156.280, 147.6], ["M9", 156.280, 151.2], ["M9", 156.280, 154.8], ["M9", 156.280, 158.4],
  ["M9", 204.880, 144.0], ["M9", 204.880, 147.6], ["M9", 204.880, 151.2], ["M9", 204.880, 154.8], ["M9", 204.880, 158.4],
  ["M9", 199.480, 144.0], ["M9", 199.480, 147.6], ["M9", 199.480, 151.2], ["M9", 199.480, 154.8], ["M9", 199.480, 158.4],
  ["M9", 248.080, 144.0], ["M9", 248.080, 147.6], ["M9", 248.080, 151.2], ["M9", 248.080, 154.8], ["M9", 248.080, 158.4],
  ["M9", 242.680, 144.0], ["M9", 242.680, 147.6], ["M9", 242.680, 151.2], ["M9", 242.680, 154.8], ["M9", 242.680, 158.4],
  ["M9", 291.280, 144.0], ["M9", 291.280, 147.6], ["M9", 291.280, 151.2], ["M9", 291.280, 154.8], ["M9", 291.280, 158.4],
  ["M9", 285.880, 144.0], ["M9", 285.880, 147.6], ["M9", 285.880, 151.2], ["M9", 285.880, 154.8], ["M9", 285.880, 158.4],
  ["M9", 334.480, 144.0], ["M9", 334.480, 147.6], ["M9", 334.480, 151.2], ["M9", 334.480, 154.8], ["M9", 334.480, 158.4],
  ["M9", 329.080, 144.0], ["M9", 329.080, 147.6], ["M9", 329.080, 151.2], ["M9", 329.080, 154.8], ["M9", 329.080, 158.4],
  ["M9", 32.080, 187.2], ["M9", 32.080, 190.8], ["M9", 32.080, 194.4], ["M9", 32.080, 198.0], ["M9", 32.080, 201.6],
  ["M9", 26.680, 187.2], ["M9", 26.680, 190.8], ["M9", 26.680, 194.4], ["M9", 26.680, 198.0], ["M9", 26.680, 201.6],
  ["M9", 75.280, 187.2], ["M9", 75.280, 190.8], ["M9", 75.280, 194.4], ["M9", 75.280, 198.0], ["M9", 75.280, 201.6],
  ["M9", 69.880, 187.2], ["M9", 69.880, 190.8], ["M9", 69.880, 194.4], ["M9", 69.880, 198.0], ["M9", 69.880, 201.6],
  ["M9", 118.480, 187.2], ["M9", 118.480, 190.8], ["M9", 118.480, 194.4], ["M9", 118.480, 198.0], ["M9", 118.480, 201.6],
  ["M9", 113.080, 187.2], ["M9", 113.080, 190.8], ["M9", 113.080, 194.4], ["M9", 113.080, 198.0], ["M9", 113.080, 201.6],
  ["M9", 161.680, 187.2], ["M9", 161.680, 190.8], ["M9", 161.680, 194.4], ["M9", 161.680, 198.0], ["M9", 161.680, 201.6],
  ["M9", 156.280, 187.2], ["M9", 156.280, 190.8], ["M9", 156.280, 194.4], ["M9", 156.280, 198.0], ["M9", 156.280, 201.6],
  ["M9", 204.880, 187.2], ["M9", 204.880, 190.8], ["M9", 204.880, 194.4], ["M9", 204.880, 198.0], ["M9", 204.880, 201.6],
  ["M9", 199.480, 187.2], ["M9", 199.480, 190.8], ["M9", 199.480, 194.4], ["M9", 199.480, 198.0], ["M9", 199.480, 201.6],
  ["M9", 248.080, 187.2], ["M9", 248.080, 190.8], ["M9", 248.080, 194.4], ["M9", 248.080, 198.0], ["M9", 248.080, 201.6],
  ["M9", 242.680, 187.2], ["M9", 242.680, 190.8], ["M9", 242.680, 194.4], ["M9", 242.680, 198.0], ["M9", 242.680, 201.6],
  ["M9", 291.280, 187.2], ["M9", 291.280, 190.8], ["M9", 291.280, 194.4], ["M9", 291.280, 198.0], ["M9", 291.280, 201.6],
  ["M9", 285.880, 187.2], ["M9", 285.880, 190.8], ["M9", 285.880, 194.4], ["M9", 285.880, 198.0], ["M9", 285.880, 201.6],
  ["M9", 334.480, 187.2], ["M9", 334.480, 190.8], ["M9", 334.480, 194.4], ["M9", 334.480, 198.0], ["M9", 334.480, 201.6],
  ["M9", 329.080, 187.2], ["M9", 329.080, 190.8], ["M9", 329.080, 194.4], ["M9", 329.080, 198.0], ["M9", 329.080, 201.6],
  ["M9", 32.080, 230.4], ["M9", 32.080, 234.0], ["M9", 32.080, 237.6], ["M9", 32.080, 241.2], ["M9", 32.080, 244.8],
  ["M9", 26.680, 230.4], ["M9", 26.680, 234.0], ["M9", 26.680, 237.6], ["M9", 26.680, 241.2], ["M9", 26.680, 244.8],
  ["M9", 75.280, 230.4], ["M9", 75.280, 234.0], ["M9", 75.280, 237.6], ["M9", 75.280, 241.2], ["M9", 75.280, 244.8],
  ["M9", 69.880, 230.4], ["M9", 69.880, 234.0], ["M9", 69.880, 237.6], ["M9", 69.880, 241.2], ["M9", 69.880, 244.8],
  ["M9", 118.480, 230.4], ["M9", 118.480, 234.0], ["M9", 118.480, 237.6], ["M9", 118.480, 241.2], ["M9", 118.480, 244.8],
  ["M9", 113.080, 230.4], ["M9", 113.080, 234.0], ["M9", 113.080, 237.6], ["M9", 113.080, 241.2], ["M9", 113.080, 244.8],
  ["M9", 161.680, 230.4], ["M9", 161.680, 234.0], ["M9", 161.680, 237.6], ["M9", 161.680, 241.2], ["M9", 161.680, 244.8],
  ["M9", 156.280, 230.4], ["M9", 156.280, 234.0], ["M9", 156.280, 237.6], ["M9", 156.280, 241.2], ["M9", 156.280, 244.8],
  ["M9", 32.080, 273.6], ["M9", 32.080, 277.2], ["M9", 32.080, 280.8], ["M9", 32.080, 284.4], ["M9", 32.080, 288.0],
  ["M9", 26.680, 273.6], ["M9", 26.680, 277.2], ["M9", 26.680, 280.8], ["M9", 26.680, 284.4], ["M9", 26.680, 288.0],
  ["M9", 75.280, 273.6], ["M9", 75.280, 277.2], ["M9", 75.280, 280.8], ["M9", 75.280, 284.4], ["M9", 75.280, 288.0],
  ["M9", 69.880, 273.6], ["M9", 69.880, 277.2], ["M9", 69.880, 280.8], ["M9", 69.880, 284.4], ["M9", 69.880, 288.0],
  ["M9", 118.480, 273.6], ["M9", 118.480, 277.2], ["M9", 118.480, 280.8], ["M9", 118.480, 284.4], ["M9", 118.480, 288.0],
  ["M9", 113.080, 273.6], ["M9", 113.080, 277.2], ["M9", 113.080, 280.8], ["M9", 113.080, 284.4], ["M9", 113.080, 288.0],
  ["M9", 161.680, 273.6], ["M9", 161.680, 277.2], ["M9", 161.680, 280.8], ["M9", 161.680, 284.4], ["M9", 161.680, 288.0],
  ["M9", 156.280, 273.6], ["M9", 156.280, 277.2], ["M9", 156.280, 280.8], ["M9", 156.280, 284.4], ["M9", 156.280, 288.0],
  ["M9", 32.080, 316.8], ["M9", 32.080, 320.4], ["M9", 32.080, 324.0], ["M9", 32.080, 327.6], ["M9", 32.080, 331.2],
  ["M9", 26.680, 316.8], ["M9", 26.680, 320.4], ["M9", 26.680, 324.0], ["M9", 26.680, 327.6], ["M9", 26.680, 331.2],
  ["M9", 75.280, 316.8], ["M9", 75.280, 320.4], ["M9", 75.280, 324.0], ["M9", 75.280, 327.6], ["M9", 75.280, 331.2],
  ["M9", 69.880, 316.8], ["M9", 69.880, 320.4], ["M9", 69.880, 324.0], ["M9", 69.880, 327.6], ["M9", 69.880, 331.2],
  ["M9", 118.480, 316.8], ["M9", 118.480, 320.4], ["M9", 118.480, 324.0], ["M9", 118.480, 327.6], ["M9", 118.480, 331.2],
  ["M9", 113.080, 316.8], ["M9", 113.080, 320.4], ["M9", 113.080, 324.0], ["M9", 113.080, 327.6], ["M9", 113.080, 331.2],
  ["M9", 161.680, 316.8], ["M9", 161.680, 320.4], ["M9", 161.680, 324.0], ["M9", 161.680, 327.6], ["M9", 161.680, 331.2],
  ["M9", 156.280, 316.8], ["M9", 156.280, 320.4], ["M9", 156.280, 324.0], ["M9", 156.280, 327.6], ["M9", 156.280, 331.2],
  ["M9", 32.080, 360.0], ["M9", 32.080, 363.6], ["M9", 32.080, 367.2], ["M9", 32.080, 370.8], ["M9", 32.080, 374.4],
  ["M9", 26.680, 360.0], ["M9", 26.680, 363.6], ["M9", 26.680, 367.2], ["M9", 26.680, 370.8], ["M9", 26.680, 374.4],
  ["M9", 75.280, 360.0], ["M9", 75.280, 363.6], ["M9", 75.280, 367.2], ["M9", 75.280, 370.8], ["M9", 75.280, 374.4],
  ["M9", 69.880, 360.0], ["M9", 69.880, 363.6], ["M9", 69.880, 367.2], ["M9", 69.880, 370.8], ["M9", 69.880, 374.4],
  ["M9", 118.480, 360.0], ["M9", 118.480, 363.6], ["M9", 118.480, 367.2], ["M9", 118.480, 370.8], ["M9", 118.480, 374.4],
  ["M9", 113.080, 360.0], ["M9", 113.080, 363.6], ["M9", 113.080, 367.2], ["M9", 113.080, 370.8], ["M9", 113.080, 374.4],
  ["M9", 161.680, 360.0], ["M9", 161.680, 363.6], ["M9", 161.680, 367.2], ["M9", 161.680, 370.8], ["M9", 161.680, 374.4],
  ["M9", 156.280, 360.0], ["M9", 156.280, 363.6], ["M9", 156.280, 367.2], ["M9", 156.280, 370.8], ["M9", 156.280, 374.4],
  ["M9", 32.080, 403.2], ["M9", 32.080, 406.8], ["M9", 32.080, 410.4], ["M9", 32.080, 414.0], ["M9", 32.080, 417.6],
  ["M9", 26.680, 403.2], ["M9", 26.680, 406.8], ["M9", 26.680, 410.4], ["M9", 26.680, 414.0], ["M9", 26.680, 417.6],
  ["M9", 75.280, 403.2], ["M9", 75.280, 406.8], ["M9", 75.280, 410.4], ["M9", 75.280, 414.0], ["M9", 75.280, 417.6],
  ["M9", 69.880, 403.2], ["M9", 69.880, 406.8], ["M9", 69.880, 410.4], ["M9", 69.880, 414.0], ["M9", 69.880, 417.6],
  ["M9", 118.480, 403.2], ["M9", 118.480, 406.8], ["M9", 118.480, 410.4], ["M9", 118.480, 414.0], ["M9", 118.480, 417.6],
  ["M9", 113.080, 403.2], ["M9", 113.080, 406.8], ["M9", 113.080, 410.4], ["M9", 113.080, 414.0], ["M9", 113.080, 417.6],
  ["M9", 161.680, 403.2], ["M9", 161.680, 406.8], ["M9", 161.680, 410.4], ["M9", 161.680, 414.0], ["M9", 161.680, 417.6],
  ["M9", 156.280, 403.2], ["M9", 156.280, 406.8], ["M9", 156.280, 410.4], ["M9", 156.280, 414.0], ["M9", 156.280, 417.6],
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

# Release 1.2 changes the top's clock and margins, and must not cost power: the workload's power
# stays at or under release 1.1's figure (runs/signoff.csv of that release)
[[goal]]
figure = "power_mw"
max = 145.9924
