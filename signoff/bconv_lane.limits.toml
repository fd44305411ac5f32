# Trammel-BCONV lane partition: limits from the specification
kind = "block"
kit  = "asap7"
cells = 48000                  # twice the 24,000-cell estimate

[limits]
ir_drop_pct = 1.5              # the partition's share of the 3% static IR drop per rail

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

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
max = 6935.0                   # outline at 54% utilization: 99.792 x 69.120 um, plus 0.5%
