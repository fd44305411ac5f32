# ============================================================================
# bconv_xpose.toml : sign-off configuration of the partition bconv_xpose
# ============================================================================

include = "signoff/bconv_xpose.limits.toml"
design  = "designs/bconv_xpose.json"

[files]
synth = "build/bconv_xpose/1_synth.v"
odb   = "build/bconv_xpose/6_final.odb"
gds   = "build/bconv_xpose/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/bconv_xpose.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bconv_xpose.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# ----------------------------------------------------------------------------
# Ports that the partition leaves constant or unread
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["err_parity"]
reason = "parity is checked in the lanes; the port exists for the common configuration interface and is driven low (interface section 4.1)"

[[allow]]
what   = "constant_output"
names  = ["rd_limb[0]", "rd_limb[4]", "rd_limb[8]", "rd_limb[12]", "rd_limb[16]", "rd_limb[20]", "rd_limb[24]", "rd_limb[28]"]
reason = "read port p reads only limbs of parity p, so bit 0 of each port's limb is that port's parity"

[[allow]]
what   = "unread_input"
names  = ["cfg_data[5]", "cfg_data[6]", "cfg_data[7]", "cfg_data[8]", "cfg_data[9]", "cfg_data[10]", "cfg_data[11]", "cfg_data[12]", "cfg_data[13]", "cfg_data[14]", "cfg_data[15]", "cfg_data[16]", "cfg_data[17]", "cfg_data[18]", "cfg_data[19]", "cfg_data[20]", "cfg_data[21]", "cfg_data[22]", "cfg_data[23]", "cfg_data[24]", "cfg_data[25]", "cfg_data[26]", "cfg_data[27]", "cfg_inject"]
reason = "the configuration bus is shared with the lanes; the partition keeps only S (cfg_data[4:0]) and has no table to inject into"

[[extra_bench]]
top       = "bconv_xpose_tb"
files     = ["tb/bconv_xpose_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+case=xpose_drift", "+case=xpose_credit", "+case=xpose_reset"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every input is launched by a register of the top: the input queue head in
# the west strip (wr_), the stat_free channel register, the configuration
# serializer (cfg_) and the reset's second stage. The top's 0.50 ns covers
# that register's clock-to-output and the wire along its channel, and leaves
# the partition half the cycle.
# Every output is a register of the partition. The crossbar output register
# (rd_, loaded at t+3 for a read granted at t) feeds the top's read channel
# register at t+4 across channel A, and wr_ready, wr_idle and err_parity feed
# the queue pop, the barrier and the sticky flag. The top gets 0.60 ns and
# the partition 0.40 ns for its clock-to-output and the wire to the pin.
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
