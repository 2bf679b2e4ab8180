# Tillite-MVR flow settings, by stage

export DESIGN_NAME = tillite_mvr
export DESIGN_NICKNAME = tillite_mvr
export PLATFORM = ihp-sg13g2

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
WINDOW_SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
VECTOR_SRAM = RM_IHPSG13_1P_512x16_c2_bm_bist

# Sources
export VERILOG_FILES = $(addprefix $(ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))"))
export SDC_FILE = $(ROOT)/flow/sdc/func.sdc

# Macro views
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(WINDOW_SRAM).lef $(SRAM_DIR)/lef/$(VECTOR_SRAM).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(WINDOW_SRAM)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(VECTOR_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(WINDOW_SRAM)_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(VECTOR_SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(WINDOW_SRAM)_fast_1p32V_m55C.lib $(SRAM_DIR)/lib/$(VECTOR_SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(WINDOW_SRAM).gds $(SRAM_DIR)/gds/$(VECTOR_SRAM).gds

# Synthesis
# Cells are mapped at the slow corner. ABC's area script is the one that maps for delay,
# and gives faster logic on this kit than the speed script. Its buffers are removed at the
# floorplan and counted nowhere.
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510
export REMOVE_ABC_BUFFERS = 1
export SKIP_REPORT_METRICS = 1

# Floorplan
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN = 11
export MACRO_HALO = 40
export MACRO_SPACING = 20
export TIE_MAX_FANOUT = 8
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Scan
export SCAN_CHAINS_CLK = 7
export SCAN_CHAINS_ACLK = 1

# Power grid
export SUPPLY_PIN_LAYER = TopMetal1

# Placement
export PLACE_DENSITY = 0.60
