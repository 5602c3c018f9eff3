ASE_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = ase_part
export DESIGN_NICKNAME = ase_part
export PLATFORM = ihp-sg13g2

# sources, package first
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(ASE_ROOT)/rtl/common/ase_pkg.sv \
                       $(filter-out %/ase_pkg.sv,$(sort $(wildcard $(ASE_ROOT)/rtl/common/*.sv))) \
                       $(sort $(wildcard $(ASE_ROOT)/rtl/part/*.sv))
export SDC_FILE = $(ASE_ROOT)/constraints/ase_part_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8333

# capture banks, with their views at both corners
ASE_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(ASE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(ASE_MACROS),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(ASE_MACROS),$(PLATFORM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(ASE_MACROS),$(PLATFORM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS = $(foreach macro,$(ASE_MACROS),$(PLATFORM_DIR)/gds/$(macro).gds)

# Synthesis maps at the slow corner, where the design is timed. The platform appends its own don't-use
# list, which bars the project's clock gate, so the project's list is fixed here by override. The delay
# cells are kept for hold repair, or ABC takes them as buffers.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
override export DONT_USE_CELLS := $(shell awk '!/^\#/ && NF {print $$1}' $(ASE_ROOT)/flow/common/dont_use.list) \
                                  sg13g2_dlygate4sd*

# The delay script gave slow logic on this kit, and ABC's buffers are taken out again at the floorplan, so
# cells and area are counted without them.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_REPEATABLE_BUILD = 1
export NUM_CORES = 4
export SYNTH_HIERARCHICAL = 1
