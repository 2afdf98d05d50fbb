# Monteria-EQ synthesis settings for the flow engine

export DESIGN_NAME = monteria_eq
export DESIGN_NICKNAME = monteria_eq
export PLATFORM = ihp-sg13g2

# Sources, given by the top Makefile from design.json
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/monteria_eq.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM views from the PDK, both corners
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_1P_256x48_c2_bm_bist \
             RM_IHPSG13_1P_64x64_c2_bm_bist \
             RM_IHPSG13_2P_256x32_c2_bm_bist \
             RM_IHPSG13_1P_256x64_c2_bm_bist \
             RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Corners for timing, slow for mapping
export CORNERS = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# Mapping
# ABC_AREA selects the script that maps for delay on this kit
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7500
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0

# Margins for later repair
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.1
