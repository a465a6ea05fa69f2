# Vote tile with the wider peak suppression, as an ECO on the routed tile
include = "signoff/vote_tile.limits.toml"
design = "designs/vote_tile_eco.json"
patience = 2

[files]
synth = "build/eco/1_synth.v"
def = "build/eco/6_final.def"
gds = "build/eco/6_final.gds"

# The ECO keeps the outline, the pins and their order, and every memory where it stands
[frozen]
start = "build/vote_tile/6_final.def"
keep = ["outline", "pins", "pin_order", "placement"]
except = ["_*", "u_peak_test.*", "u_peak_sort.*", "remap*", "rebuffer*", "input*"]
reason = "the patch removes the old cones of the peak test and the registers of the fourth peak group, with the repair and buffer cells in them, and legalization moves two port buffers beside new cells"

# The specification's bound on the change: under 5% of the frozen tile's 38,446 placed cells
[[goal]]
figure = "changed_cells_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized) / 38446"
max = 5.0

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
reason = "the patch removes the old cones of the peak test and the registers of the fourth peak group, with the repair and buffer cells in them, and legalization moves two port buffers beside new cells"

# Partition budgets: 0.7 ns outside the tile on every port, 30% of the period in scan shift
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
