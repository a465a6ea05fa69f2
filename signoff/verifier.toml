# Verifier partition
include = "signoff/verifier.limits.toml"
design = "designs/verifier.json"
patience = 2

[files]
synth = "build/verifier/1_synth.v"
def = "build/verifier/6_final.def"
gds = "build/verifier/6_final.gds"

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

# The line table read passes the verifier without a register: 0.35 ns on each side at the top
[[timing.port]]
name = "sts_line_*"
modes = ["func"]
input_ns = [0.035, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Partition budgets: 0.7 ns outside the verifier on every other port, 30% of the period in scan shift.
# Inputs driven by the top's registers change no earlier than 35 ps after the clock (constraints/verifier.sdc).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.035, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.035, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Release 1.2 changes the top's clock and margins, and must not cost power: the workload's power
# stays at or under release 1.1's figure (runs/signoff.csv of that release)
[[goal]]
figure = "power_mw"
max = 34.8892
