# Eggplant-FPD top level
include = "signoff/eggplant_fpd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/eggplant_fpd/1_synth.v"
def = "build/eggplant_fpd/final.def"
gds = "build/eggplant_fpd/final.gds"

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
gds = "build/vote_tile/final.gds"
lib = { slow = "build/vote_tile/vote_tile_ss.lib", typical = "build/vote_tile/vote_tile_tt.lib", fast = "build/vote_tile/vote_tile_ff.lib" }

[[macro]]
name = "verifier"
lef = "build/verifier/verifier.lef"
gds = "build/verifier/final.gds"
lib = { slow = "build/verifier/verifier_ss.lib", typical = "build/verifier/verifier_tt.lib", fast = "build/verifier/verifier_ff.lib" }

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["reg_rst_n", "rst_n"]
reason = "asynchronous resets, each released through its own reset synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"
