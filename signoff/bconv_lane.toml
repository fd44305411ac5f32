# ============================================================================
# bconv_lane.toml : sign-off configuration of the partition bconv_lane
# ============================================================================

include = "signoff/bconv_lane.limits.toml"
design  = "designs/bconv_lane.json"

[files]
synth = "build/bconv_lane/1_synth.v"
odb   = "build/bconv_lane/6_final.odb"
gds   = "build/bconv_lane/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/bconv_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bconv_lane.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every input is launched by a register of the top: the read channel register
# (rd_, loaded at t+4 for a read granted at t, into the lane input register
# at t+5), the configuration serializer (cfg_), res_ready and the reset's
# second stage. The top's 0.50 ns covers that register's clock-to-output and
# the wire along its channel, and leaves the lane half the cycle.
# Every output is a register of the lane. stat_free crosses the channel into
# the top's register, and res_ is written into the result queues with no
# register between, so the top gets 0.60 ns and the lane 0.40 ns for its
# clock-to-output and the wire to the pin.
[[timing.port]]
name  = "*"
modes = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.60]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Shift at 100 MHz leaves each side 4.0 ns of the 10 ns, as at the tile's
# own ports.
[[timing.port]]
name  = "*"
modes = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10
