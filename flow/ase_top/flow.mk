include $(dir $(lastword $(MAKEFILE_LIST)))../common/common.mk

TOP_DIR := $(ASE_ROOT)/flow/ase_top
TOP_BUILD := $(ASE_ROOT)/build/ase_top
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_ORFS := $(TOP_BUILD)/orfs
TOP_ORFS_RESULTS := $(TOP_ORFS)/results/ihp-sg13g2/ase_top/base

# partition views, written by the partition's abstract target
ASE_PART_VIEWS ?= $(ASE_ROOT)/build/ase_part/views
ASE_PART_LEF ?= $(ASE_PART_VIEWS)/ase_part.lef
ASE_PART_SLOW_LIB ?= $(ASE_PART_VIEWS)/ase_part_slow.lib
ASE_PART_FAST_LIB ?= $(ASE_PART_VIEWS)/ase_part_fast.lib
export ASE_PART_LEF ASE_PART_SLOW_LIB ASE_PART_FAST_LIB

TOP_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
TOP_SLOW_VIEWS := $(foreach macro,$(TOP_MACROS),$(macro)_slow_1p08V_125C)
TOP_FAST_VIEWS := $(foreach macro,$(TOP_MACROS),$(macro)_fast_1p32V_m55C)
$(foreach view,$(filter-out $(PART_SLOW_VIEWS) $(PART_FAST_VIEWS),$(TOP_SLOW_VIEWS) $(TOP_FAST_VIEWS)),$(eval $(call ase_macro_lib,$(view))))
TOP_MACRO_LIBS := $(foreach view,$(TOP_SLOW_VIEWS) $(TOP_FAST_VIEWS),$(ASE_LIB_DIR)/$(view).lib)

TOP_RTL := $(ASE_ROOT)/rtl/common/ase_pkg.sv \
           $(filter-out %/ase_pkg.sv,$(sort $(wildcard $(ASE_ROOT)/rtl/common/*.sv))) \
           $(sort $(wildcard $(ASE_ROOT)/rtl/top/*.sv)) \
           $(sort $(wildcard $(ASE_ROOT)/rtl/part/*.sv))
TOP_SDC := $(ASE_ROOT)/constraints/ase_top_func.sdc
TOP_FLOW_SDC := $(TOP_DIR)/flow.sdc
TOP_COMMON := $(ASE_ROOT)/flow/common/stage.tcl $(TOP_DIR)/setup.tcl $(TOP_SDC) $(TOP_FLOW_SDC) $(ASE_CELL_LISTS) \
              $(ASE_TECH_DIR)/settings.tcl $(TOP_MACRO_LIBS) $(ASE_PART_LEF) $(ASE_PART_SLOW_LIB) $(ASE_PART_FAST_LIB)

TOP_ENV := ASE_SDC=$(TOP_FLOW_SDC) \
           ASE_SLOW_LIBS="$(ASE_STDCELL_LIBS_SLOW) $(foreach view,$(TOP_SLOW_VIEWS),$(ASE_LIB_DIR)/$(view).lib) $(ASE_PART_SLOW_LIB)" \
           ASE_FAST_LIBS="$(ASE_STDCELL_LIBS_FAST) $(foreach view,$(TOP_FAST_VIEWS),$(ASE_LIB_DIR)/$(view).lib) $(ASE_PART_FAST_LIB)"

# Synthesis in ORFS, with the partition as a black box. The SDC is left out of the stamp, because synthesis
# takes only the period from it and config.mk gives that.
$(eval $(call ase_stamp,$(TOP_STAMPS)/synth.sha,$(TOP_RTL) $(TOP_DIR)/config.mk $(ASE_CELL_LISTS) $(ASE_PART_LEF) $(ASE_PART_SLOW_LIB)))

$(TOP_BUILD)/synth/1_synth.odb: $(TOP_STAMPS)/synth.sha
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_DIR)/config.mk WORK_HOME=$(TOP_ORFS) NUM_CORES=$(ASE_THREADS) clean_synth synth
	@mkdir -p $(dir $@) $(TOP_REPORTS)
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $(TOP_BUILD)/synth/1_synth.v
	$(PYTHON) $(TOP_DIR)/synth_cells.py $(TOP_BUILD)/synth/1_synth.v | tee $(TOP_REPORTS)/synth_cells.rpt
	cp $(TOP_ORFS_RESULTS)/1_synth.odb $@

# own stages
$(eval $(call ase_stamp,$(TOP_STAMPS)/floorplan.sha,$(TOP_BUILD)/synth/1_synth.odb $(TOP_DIR)/floorplan.tcl $(TOP_DIR)/pdn.tcl $(TOP_COMMON) $(ASE_TECH_DIR)/tracks.tcl))
$(TOP_BUILD)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sha
	$(call ase_openroad_stage,$(TOP_DIR)/floorplan.tcl,$(TOP_BUILD)/synth/1_synth.odb,$@,$(TOP_REPORTS),$(TOP_ENV))

$(eval $(call ase_stamp,$(TOP_STAMPS)/place.sha,$(TOP_BUILD)/2_floorplan.odb $(TOP_DIR)/place.tcl $(TOP_DIR)/place_checks.tcl $(TOP_DIR)/scan.tcl $(TOP_COMMON) $(ASE_TECH_DIR)/route_adjust.tcl))
$(TOP_BUILD)/3_place.odb: $(TOP_STAMPS)/place.sha
	$(call ase_openroad_stage,$(TOP_DIR)/place.tcl,$(TOP_BUILD)/2_floorplan.odb,$@,$(TOP_REPORTS),$(TOP_ENV))

.PHONY: top-synth top-floorplan top-place top-check top-early top-ci top-clean
top-synth: $(TOP_BUILD)/synth/1_synth.odb
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place: $(TOP_BUILD)/3_place.odb

top-check: $(TOP_BUILD)/3_place.odb
	$(OPENROAD) -python $(ASE_ROOT)/scripts/check_floorplan_top.py $(TOP_BUILD)/3_place.odb

top-early: $(TOP_BUILD)/3_place.odb
	$(SIGNOFF) run signoff/ase_top.toml --early $(TOP_BUILD)/3_place.odb

top-ci: top-place top-check top-early

top-clean:
	rm -rf $(TOP_BUILD)
