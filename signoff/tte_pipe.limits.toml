# Receive pipe partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 140000                      # ceiling: twice the planned 70,000 at NUM_LANES = 6

[limits]
ir_drop_pct = 0.6                   # partition share of 2.4% at peak (3% at 1.25 x peak)

[routing]
top_layer = "M5"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 0.678
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[goal]]
figure = "die_area_um2"             # outline at 66% starting utilization, fixed at RTL freeze
max = 27500
