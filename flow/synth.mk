# ============================================================================
# synth.mk : ORFS synthesis settings shared by every level
# ============================================================================

export PLATFORM           = asap7
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(RTL_FILES)

# Slow corner, LVT first so that flops and clock buffers are LVT
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map and ABC's own pass in synth gave slow multipliers at SS.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# SRAM views of the platform
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
