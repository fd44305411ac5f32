# ============================================================================
# bconv_tile.toml : sign-off configuration of the tile
# ============================================================================

include = ["signoff/bconv_tile.limits.toml", "signoff/bconv_tile_power.toml"]
design  = "designs/bconv_tile.json"

[files]
synth = "build/bconv_tile/1_synth.v"
odb   = "build/bconv_tile/6_final.odb"
gds   = "build/bconv_tile/6_final.gds"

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
lef  = "build/bconv_xpose/bconv_xpose.lef"
gds  = "build/bconv_xpose/6_final.gds"
lib  = { slow = "build/bconv_xpose/bconv_xpose_SS.lib", typical = "build/bconv_xpose/bconv_xpose_TT.lib", fast = "build/bconv_xpose/bconv_xpose_FF.lib" }

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
