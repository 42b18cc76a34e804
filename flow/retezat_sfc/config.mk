# Top synthesis

ifeq ($(PROJECT_ROOT),)
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
SRAM_HOME = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STDCELL_LIBS = $(PLATFORM_HOME)/ihp-sg13g2/lib

export DESIGN_NAME = retezat_sfc
export PLATFORM = ihp-sg13g2

# Sources, with the partition kept as a black box
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = sfc_band
export SDC_FILE = $(PROJECT_ROOT)/constraints/retezat_sfc.sdc

# Memory
MEMORIES = RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach name,$(MEMORIES),$(SRAM_HOME)/lef/$(name).lef)

# Corners, with the memory in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(STDCELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach name,$(MEMORIES),$(SRAM_HOME)/lib/$(name)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(STDCELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach name,$(MEMORIES),$(SRAM_HOME)/lib/$(name)_fast_1p32V_m55C.lib)

# Map for the slow corner, where setup is signed off. The partition's memories are listed too, because the front end
# resolves every module under the black box.
BAND_MEMORIES = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export LIB_FILES = $(SLOW_LIB_FILES) $(foreach name,$(BAND_MEMORIES),$(SRAM_HOME)/lib/$(name)_slow_1p08V_125C.lib)

# Mapping
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7142
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/retezat_sfc/canonicalize.tcl
