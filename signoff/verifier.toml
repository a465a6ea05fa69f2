# Verifier partition
include = "signoff/verifier.limits.toml"
design = "designs/verifier.json"
patience = 2

[files]
synth = "build/verifier/1_synth.v"
def = "build/verifier/final.def"
gds = "build/verifier/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/verifier.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/verifier.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"
