# rdc_track synthesis settings for the flow's make

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = rdc_track
export DESIGN_NICKNAME = rdc_track

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/track/*.sv))
export SDC_FILE = $(PROJECT_DIR)/flow/sdc/rdc_track_func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/scripts/synth.tcl
export SYNTH_HIERARCHICAL = 0
export CLOCK_GATE_MIN_REGISTERS = 8

# The area script maps for delay on this kit and gave the faster netlist.
export ABC_AREA = 1

# SRAM views from the kit
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lef/$(sram).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Synthesis maps at the slow corner, where the clock is signed off.
export CORNERS = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
