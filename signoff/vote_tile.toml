# Vote tile partition
include = "signoff/vote_tile.limits.toml"
design = "designs/vote_tile.json"
patience = 2

[files]
synth = "build/vote_tile/1_synth.v"
def = "build/vote_tile/6_final.def"
gds = "build/vote_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vote_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vote_tile.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# Partition budgets: 0.7 ns outside the tile on every port, 30% of the period in scan shift.
# Inputs driven by the top's registers change no earlier than 20 ps after the clock (constraints/vote_tile.sdc).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.020, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.020, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Release 1.2 changes the top's clock and margins, and must not cost power: the workload's power
# stays at or under release 1.1's figure (runs/signoff.csv of that release)
[[goal]]
figure = "power_mw"
max = 25.6252
