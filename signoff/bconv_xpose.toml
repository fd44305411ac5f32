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

[[extra_bench]]
top       = "bconv_xpose_tb"
files     = ["tb/bconv_xpose_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+case=xpose_drift", "+case=xpose_credit", "+case=xpose_reset"]
