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
