# DESIGN
export DESIGN_NAME     = scd_tile
export DESIGN_NICKNAME = scd_tile
export PLATFORM        = asap7
export VERILOG_FILES   = $(SCD_TILE_SOURCES)
export SDC_FILE        = $(SCD_TILE_ROOT)/constraints/scd_tile_func.sdc
export NUM_CORES       = 4

# MACROS
# Run-time copies of the fakeram Liberty without the placeholder power (see tile.mk).
export ADDITIONAL_LEFS = $(foreach ram,$(SCD_TILE_RAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(SCD_TILE_RAMS),$(SCD_TILE_RAM_VIEWS)/$(ram).lib)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export CORNER             = WC
export ASAP7_USE_VT       = LVT SLVT
export SYNTH_ARGS         = -noabc
export SYNTH_HIERARCHICAL = 1
# Ripple adders from the stock map are too slow for 1.25 ns at SS.
export ADDER_MAP_FILE     =
# Keep the RTL's state encodings (see synth_names.tcl).
export SYNTH_CANONICALIZE_TCL = $(SCD_TILE_ROOT)/flow/tile/synth_names.tcl
