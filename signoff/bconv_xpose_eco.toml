# ============================================================================
# bconv_xpose_eco.toml : sign-off of bconv_xpose, oldest-first ECO revision
# ============================================================================

include = "signoff/bconv_xpose.limits.toml"
design  = "designs/bconv_xpose_eco.json"

# The routed base revision that the ECO patched
[vars]
base = "build/bconv_xpose"

# The ECO netlist is synthesised from the patched RTL copy, and the layout is
# the routed base revision with the patch (make eco-bconv_xpose).
[files]
synth = "build/bconv_xpose_eco/bconv_xpose/1_synth.v"
odb   = "build/bconv_xpose_eco/bconv_xpose/6_final.odb"
gds   = "build/bconv_xpose_eco/bconv_xpose/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------
# The floorplan, pins, clock tree and every cell that the patch does not
# replace stay as the base revision routed them.
[frozen]
start  = "$base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the ECO changes the scheduler's read grant; the cells listed held the old grant logic and are removed"
# Base cells that the patch leaves without a load (build/eco_work/patch.json)
except = [
          "_07895_", "_07904_", "_07911_", "_07918_", "_07919_", "_07924_", "_07931_",
          "_07934_", "_07936_", "_07946_", "_07954_", "_07966_", "_07968_", "_07978_",
          "_08009_", "_08010_", "_08091_", "_08120_", "_08159_", "_08161_", "_08162_",
          "_08198_", "_08199_", "_08200_", "_08330_", "_08332_", "_08335_", "_08349_",
          "_08359_", "_08360_", "_08390_", "_08391_", "_08392_", "_08393_", "_08395_",
          "_08396_", "_08397_", "_08459_", "_10175_", "_10176_", "_10296_", "_10365_",
          "_10367_", "_10446_", "_10449_", "_12770_", "_12774_", "_12775_", "_12788_",
          "_12798_", "_12799_", "_12800_", "_12805_", "_12806_", "_12811_", "_12812_",
          "_12817_", "_12818_", "_12819_", "_12822_", "_12823_", "_12824_", "_12825_",
          "_12826_", "_12827_", "_12828_", "_12842_", "_12843_", "_12844_", "_12851_",
          "_12857_", "_12858_", "_12859_", "_12873_", "_12874_", "_12875_", "_12878_",
          "_12879_", "_12880_", "_12882_", "_12883_", "_12884_", "_12885_", "_12886_",
          "_12889_", "_12890_", "_12891_", "_12907_", "_12909_", "_12910_", "_12911_",
          "_12915_", "_12916_", "_12922_", "_12928_", "_12929_", "_12931_", "_12932_",
          "_12934_", "_12935_", "_12937_", "_12938_", "_12942_", "_12943_", "_12944_",
          "_12960_", "_12961_", "_12974_", "_12978_", "_12979_", "_12987_", "_12988_",
          "_12989_", "_12994_", "_13000_", "_13001_", "_13002_", "_13004_", "_13006_",
          "_13007_", "_13011_", "_13012_", "_13018_", "_13024_", "_13026_", "_13028_",
          "_13029_", "_13032_", "_13033_", "_13034_", "_13036_", "_13037_", "_13048_",
          "_13049_", "_13056_", "_13057_", "_13058_", "_13060_", "_13061_", "_13067_",
          "_13071_", "_13080_", "_13081_", "_13082_", "_13085_", "_13087_", "_13088_",
          "_13089_", "_13090_", "_13091_", "_13092_", "_13093_", "_13094_", "_13095_",
          "_13096_", "_13097_", "_13106_", "_13107_", "_13108_", "_13111_", "_13112_",
          "_13113_", "_13121_", "_13122_", "_13123_", "_13124_", "_13125_", "_13126_",
          "_13130_", "_13131_", "_13133_", "_13141_", "_13143_", "_13144_", "_13145_",
          "_13146_", "_13147_", "_13148_", "_13149_", "_13159_", "_13163_", "_13164_",
          "_13174_", "_13175_", "_13176_", "_13181_", "_13183_", "_13184_", "_13185_",
          "_13186_", "_14478_", "_14479_", "_14487_", "_14489_", "_14491_", "_14494_",
          "_14872_", "_14876_", "_14877_", "_14882_", "_14883_", "_14884_", "_14885_",
          "_14886_", "_14887_", "_14888_", "_14890_", "_14892_", "_14893_", "_14896_",
          "_14897_", "_14898_", "_14900_", "_14901_", "_14902_", "_14948_", "_15137_",
          "_15445_", "_15446_", "_15447_", "_15448_", "_15449_", "_15450_", "_15451_",
          "_15452_", "_15453_", "_15454_", "_15455_", "_15456_", "_15457_", "_15458_",
          "_15459_", "_15460_", "_15461_", "place277"
]

# At most 1% of the partition's 12,067 cells may be added or moved
[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_moved"
max    = 120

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
plusargs  = ["+case=xpose_drift_oldest", "+case=xpose_credit_oldest", "+case=xpose_reset_oldest"]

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
