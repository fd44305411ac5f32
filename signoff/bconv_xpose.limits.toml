# Trammel-BCONV xpose partition: limits from the specification
kind = "block"
kit  = "asap7"
cells = 38000                  # twice the 19,000-cell estimate

[limits]
ir_drop_pct = 1.5              # the partition's share of the 3% static IR drop per rail

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_256x32 = 3.0 # every SRAM counts at 3 mW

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

[[goal]]
figure = "die_area_um2"
max = 9245.0                   # outline at 46% utilization: 68.688 x 133.920 um, plus 0.5%
