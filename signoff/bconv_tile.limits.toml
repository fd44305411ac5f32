# Trammel-BCONV tile: limits from the specification
kind = "block"
kit  = "asap7"
cells = 22000                  # the top's own cells: twice the 11,000 estimate

[limits]
ir_drop_pct = 1.5              # the top's share of the 3% static IR drop per rail

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name  = "*"
modes = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name  = "*"
modes = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name  = "in_*"
modes = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.50]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name  = "out_*"
modes = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.50]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name  = "err_parity"
modes = ["func"]
output_ns = [0.0, 0.35]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name  = "*"
modes = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name  = "*"
modes = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_cycles_per_coefficient"
max = 102.0                    # S = 16, T = 24, one multiplier a lane: 100 cycles, plus 2% for bank-conflict stalls

[[goal]]
figure = "die_area_um2"
max = 44975.0                  # 2:1 outline from the partitions at their utilization: 299.160 x 149.580 um, plus 0.5%
