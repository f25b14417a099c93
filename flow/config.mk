# ---------------------------------------------------------------------------
# config.mk    synthesis settings for OpenROAD-flow-scripts
# ---------------------------------------------------------------------------

TCC_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
TCC_VIEWS := $(TCC_ROOT)/build/flow/views
KIT_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

export DESIGN_NAME     = tcc
export PLATFORM        = sky130hd
export VERILOG_FILES  ?= $(sort $(wildcard $(TCC_ROOT)/rtl/*.v))
export SDC_FILE        = $(TCC_ROOT)/constraints/tcc_flow.sdc

# ---------------------------------------------------------------------------
# SRAM views, run-time copies made by flow/sram_views.sh
# ---------------------------------------------------------------------------

SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 \
        sky130_sram_1kbyte_1rw1r_32x256_8 \
        sky130_sram_1kbyte_1rw1r_8x1024_8
SRAM_LIBS = $(foreach sram,$(SRAMS),$(TCC_VIEWS)/$(sram)_TT_1p8V_25C.lib)

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(TCC_VIEWS)/$(sram).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(KIT_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# Module names stay on the cells, and lanes keep their own registers.
export SYNTH_HIERARCHICAL = 1
export SYNTH_CANONICALIZE_TCL = $(TCC_ROOT)/flow/synth_trees.tcl

# ABC maps for delay with the typical Liberty, whose cells are about 2.2
# times as fast as at ss_100C_1v60. Its target is the period less
# uncertainty, derate and setup at the slow corner, scaled to typical.
export ABC_AREA               = 1
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 5000
