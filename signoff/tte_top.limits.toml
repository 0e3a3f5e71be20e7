# Tunnel termination engine top: limits from the specification
kind = "block"
kit = "asap7"
cells = 70000                       # ceiling: twice the planned 35,000 of the top's own logic

[limits]
ir_drop_pct = 1.8                   # top share of 2.4% at peak (3% at 1.25 x peak)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 0.678
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "mbist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "rx*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.305]

[[timing.port]]
name = "tx*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func", "mbist"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_line_rate_pct"      # FIGURE line_rate_pct from the line-rate run
min = 100

[[goal]]
figure = "die_area_um2"             # four pipe outlines, the spine and plain channels of 8 um at most
max = 169000
