# Damietta-TLR synthesis settings for OpenROAD-flow-scripts (make synth)

export DESIGN_NAME     = tlr
export DESIGN_NICKNAME = tlr
export PLATFORM        = asap7

# sources
export PROJECT_DIR        := $(abspath $(dir $(DESIGN_CONFIG))/..)
export VERILOG_FILES       = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = $(PROJECT_DIR)/constraints/tlr_func.sdc

# ABC reads no SDC, so it gets the core period here.
export ABC_CLOCK_PERIOD_IN_PS = 914

# corner and threshold voltages
# The first flavour gives the flops and clock buffers, so LVT comes first.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# mapping
# The stock adder map (FAx1, HAxp5) and the early ABC pass give adders and
# compares that miss 914 ps at the slow corner.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# Modules are kept whole so that registers keep their RTL names and every
# unit can be counted apart.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_CANONICALIZE_TCL  = $(PROJECT_DIR)/flow/synth_arrays.tcl

# SRAM macros, with the run-time Liberty copies that carry no power
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PROJECT_DIR)/build/macros/fakeram7_256x32.lib \
                         $(PROJECT_DIR)/build/macros/fakeram7_64x28.lib
