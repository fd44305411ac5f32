# ============================================================================
# bconv_tile_eco.toml : sign-off of the tile, second revision
# ============================================================================

include = ["signoff/bconv_tile.limits.toml", "signoff/bconv_tile_power.toml"]
design  = "designs/bconv_tile_eco.json"

[files]
synth = "build/bconv_tile/1_synth.v"
odb   = "build/bconv_tile/6_final.odb"
gds   = "build/bconv_tile_eco/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/bconv_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bconv_tile.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "bconv_lane"
lef  = "build/bconv_lane/bconv_lane.lef"
gds  = "build/bconv_lane/6_final.gds"
lib  = { slow = "build/bconv_lane/bconv_lane_SS.lib", typical = "build/bconv_lane/bconv_lane_TT.lib", fast = "build/bconv_lane/bconv_lane_FF.lib" }

[[macro]]
name = "bconv_xpose"
lef  = "build/bconv_xpose_eco/bconv_xpose/bconv_xpose.lef"
gds  = "build/bconv_xpose_eco/bconv_xpose/6_final.gds"
lib  = { slow = "build/bconv_xpose_eco/bconv_xpose/bconv_xpose_SS.lib", typical = "build/bconv_xpose_eco/bconv_xpose/bconv_xpose_TT.lib", fast = "build/bconv_xpose_eco/bconv_xpose/bconv_xpose_FF.lib" }

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# ----------------------------------------------------------------------------
# Ports that the tile leaves constant or unread, and a constant crossing
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["out_data[123]", "out_data[124]", "out_data[125]", "out_data[126]", "out_data[127]", "out_data[128]", "out_data[129]", "out_data[130]", "out_data[131]", "out_data[132]", "out_data[133]", "out_data[134]", "out_data[135]", "out_data[136]", "out_data[137]", "out_data[138]", "out_data[139]", "out_data[140]", "out_data[141]", "out_data[142]", "out_data[143]"]
reason = "bits 31:11 of the output beat's scratchpad address are zero (interface, section 2.2)"

[[allow]]
what   = "unread_input"
names  = ["in_data[224]", "in_data[225]", "in_data[226]", "in_data[227]", "in_data[228]", "in_data[229]", "in_data[230]", "in_data[231]", "in_data[232]", "in_data[233]", "in_data[234]", "in_data[235]", "in_data[236]", "in_data[237]", "in_data[238]"]
reason = "bits 14:0 of a beat's tag are ignored by both kinds of beat (interface, section 2.1), so the input queue does not store them"

[[crossing]]
scheme = "static"
from   = ["u_xpose.err_parity"]
to     = ["err_parity"]
reason = "the transpose partition drives err_parity low (its parity is checked in the lanes), so its view has no clock arc for the pin and the top's sticky error register sees a constant"

