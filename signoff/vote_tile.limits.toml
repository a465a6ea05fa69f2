# Vote tile partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 44000                      # ceiling: twice the estimate of 22,000 cells

[limits]
ir_drop_pct = 2.0                  # partition's share of the 3% rail budget; the top has 1%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.5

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

# Outline fixed at RTL freeze from the starting utilization of 54%: 83.754 x 182.520 um
[[goal]]
figure = "die_area_um2"
min = 15286.0
max = 15287.5
