PROJECT := $(abspath $(dir $(DESIGN_CONFIG))../..)
TOP_TILE_VIEWS ?= $(PROJECT)/build/scd_tile/views

# DESIGN
export DESIGN_NAME     = scd_top
export DESIGN_NICKNAME = scd_top
export PLATFORM        = asap7
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES   = $(PROJECT)/rtl/scd_pkg.sv $(filter-out %/scd_pkg.sv %/scd_tile.sv,$(sort $(wildcard $(PROJECT)/rtl/*.sv)))
export SDC_FILE        = $(PROJECT)/constraints/scd_top_func.sdc

# HARDENED TILE
# The tile is read as a macro from its views, so its own RTL stays out of
# the file list. Its units elaborate nowhere and are only parsed.
export ADDITIONAL_LEFS = $(TOP_TILE_VIEWS)/scd_tile.lef
export ADDITIONAL_LIBS = $(TOP_TILE_VIEWS)/scd_tile_SS.lib

# SYNTHESIS
export CORNER          = WC
export ASAP7_USE_VT    = LVT SLVT
export ADDER_MAP_FILE  =
export SYNTH_ARGS      = -noabc
export SYNTH_HIERARCHICAL = 0
export SKIP_REPORT_METRICS = 1
