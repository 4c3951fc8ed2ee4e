# rdc_cluster synthesis settings for the flow's make, with rdc_track as a hardened block

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = rdc_cluster
export DESIGN_NICKNAME = rdc_cluster

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_DIR)/flow/sdc/rdc_cluster_func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/scripts/synth.tcl
export SYNTH_HIERARCHICAL = 0
export CLOCK_GATE_MIN_REGISTERS = 8
export ABC_AREA = 1

# The track enters as a black box, with the abstract and timing views written
# from its routed database. CI synthesizes from the placed track's views.
TRACK_VIEWS ?= $(PROJECT_DIR)/build/rdc_track/views
export SYNTH_BLACKBOXES = rdc_track

# SRAM views from the kit
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef $(TRACK_VIEWS)/rdc_track.lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib $(TRACK_VIEWS)/rdc_track_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib $(TRACK_VIEWS)/rdc_track_fast.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

export CORNERS = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
