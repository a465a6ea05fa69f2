# Verifier partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 40000                      # ceiling: twice the estimate of 20,000 cells

[limits]
ir_drop_pct = 2.0                  # partition's share of the 3% rail budget; the top has 1%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.0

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

# Outline fixed at RTL freeze from the starting utilization of 52%: 134.676 x 182.520 um
[[goal]]
figure = "die_area_um2"
min = 24580.5
max = 24581.6
