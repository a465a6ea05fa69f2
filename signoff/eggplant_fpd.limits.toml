# Eggplant-FPD top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 20000                      # ceiling: twice the top's own estimate of 10,000 cells

[limits]
ir_drop_pct = 1.0                  # top's share of the 3% rail budget; each partition has 2%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Register port clock, asynchronous to clk
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Edge records from the ISP, west edge
[[timing.port]]
name = "edge_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Candidate records to the decode sampler, north edge
[[timing.port]]
name = "cand_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Register port on reg_clk, south edge
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Clocks, resets and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Sustained edge rate, the slower of the two passes, with every edge in one tile's angle range
[[goal]]
figure = "bench_worst_cycles_per_edge"
max = 3.0

# Outline fixed at RTL freeze: an L in a 350.568 x 448.740 um bounding box, the northeast quarter
# its notch (117,985 um2 of die); the figure counts the bounding box
[[goal]]
figure = "die_area_um2"
min = 157313.0
max = 157315.0
