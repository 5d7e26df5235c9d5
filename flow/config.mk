export PLATFORM    = sky130hd
export DESIGN_NAME = segfit

project_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
pdk_root     := $(or $(PDK_ROOT),/opt/pdk)
views        := $(or $(SRAM_VIEWS),$(project_root)/build/segfit/views)
cell_libs    := $(pdk_root)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# sources
VERILOG_FILES ?= $(addprefix $(project_root)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(project_root)/design.json))
export VERILOG_FILES
export SDC_FILE           = $(project_root)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# the SRAM views are copies made by flow/Makefile.flow: the Liberty without
# the 0.04 ns slew limit on address and mask pins, the LEF with a gate area
# on every input pin so that antenna repair sees the macro inputs
export ADDITIONAL_LEFS = $(views)/sky130_sram_1kbyte_1rw1r_8x1024_8.lef \
                         $(views)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export ADDITIONAL_LIBS = $(views)/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib \
                         $(views)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(cell_libs)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(cell_libs)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# synthesis
# The area script with the Kogge-Stone carry map and no ABC pass inside
# synth keeps adders as prefix trees; the delay script and the platform's
# adder map give ripple chains at this size.
export SYNTH_HIERARCHICAL     = 1
export ABC_AREA               = 1
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 12475

# enable flops become a mux and a plain flop, so that scan replacement
# gives sdfxtp rather than the slower sedfxtp
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1
