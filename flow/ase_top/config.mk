ASE_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = ase_top
export DESIGN_NICKNAME = ase_top
export PLATFORM = ihp-sg13g2

# sources, package first
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(ASE_ROOT)/rtl/common/ase_pkg.sv \
                       $(filter-out %/ase_pkg.sv,$(sort $(wildcard $(ASE_ROOT)/rtl/common/*.sv))) \
                       $(sort $(wildcard $(ASE_ROOT)/rtl/top/*.sv)) \
                       $(sort $(wildcard $(ASE_ROOT)/rtl/part/*.sv))
export SDC_FILE = $(ASE_ROOT)/flow/ase_top/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8333

# The partition is hardened on its own and enters through its abstract, so its RTL only declares the ports.
export SYNTH_BLACKBOXES = ase_part

# image banks and factor SRAM, and the partition's views, at both corners
ASE_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(ASE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(ASE_PART_LEF)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(ASE_MACROS),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) $(ASE_PART_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(ASE_MACROS),$(PLATFORM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib) $(ASE_PART_FAST_LIB)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Synthesis maps at the slow corner, where setup is judged. The platform appends its own don't-use list, which
# bars the project's clock gate, so the project's list is fixed here by override. The delay cells are kept for
# hold repair.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
override export DONT_USE_CELLS := $(shell awk '!/^\#/ && NF {print $$1}' $(ASE_ROOT)/flow/common/dont_use.list) \
                                  sg13g2_dlygate4sd*

# The area script gives faster logic on this kit than the delay script. ABC's buffers are taken out again at
# the floorplan, and cells are counted without them.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_REPEATABLE_BUILD = 1
# Registers keep the RTL's names, copies and state encoding, so that the comparison with the RTL can pair
# them. Recoded state machines (u_delay.product_target) were left without a partner.
export SYNTH_CANONICALIZE_TCL = $(ASE_ROOT)/flow/ase_top/synth_registers.tcl
export SYNTH_ARGS = -nofsm
export NUM_CORES = 4
