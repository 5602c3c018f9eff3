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
$(eval $(call ase_stamp,$(TOP_STAMPS)/synth.sha,$(TOP_RTL) $(TOP_DIR)/config.mk $(TOP_DIR)/synth_registers.tcl $(ASE_CELL_LISTS) $(ASE_PART_LEF) $(ASE_PART_SLOW_LIB)))

$(TOP_BUILD)/synth/1_synth.odb: $(TOP_STAMPS)/synth.sha
	# ORFS names 1_2_yosys.v and 1_2_yosys.sdc as two targets of one recipe, so a parallel make runs
	# synthesis twice at once into the same results folder: its sub-make runs serially (-j 1).
	$(MAKE) -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_DIR)/config.mk WORK_HOME=$(TOP_ORFS) NUM_CORES=$(ASE_THREADS) clean_synth
	$(MAKE) -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_DIR)/config.mk WORK_HOME=$(TOP_ORFS) NUM_CORES=$(ASE_THREADS) synth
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

# clock tree, routing and the final layout, each from the database of the one before
TOP_STAGE_COMMON := $(TOP_COMMON) $(ASE_ROOT)/flow/ase_part/report.tcl

$(eval $(call ase_stamp,$(TOP_STAMPS)/cts.sha,$(TOP_BUILD)/3_place.odb $(TOP_DIR)/cts.tcl $(TOP_STAGE_COMMON)))
$(TOP_BUILD)/4_1_tree.odb: $(TOP_STAMPS)/cts.sha
	$(call ase_openroad_stage,$(TOP_DIR)/cts.tcl,$(TOP_BUILD)/3_place.odb,$@,$(TOP_REPORTS),$(TOP_ENV))

$(eval $(call ase_stamp,$(TOP_STAMPS)/cts_repair.sha,$(TOP_BUILD)/4_1_tree.odb $(TOP_DIR)/cts_repair.tcl $(TOP_STAGE_COMMON)))
$(TOP_BUILD)/4_cts.odb: $(TOP_STAMPS)/cts_repair.sha
	$(call ase_openroad_stage,$(TOP_DIR)/cts_repair.tcl,$(TOP_BUILD)/4_1_tree.odb,$@,$(TOP_REPORTS),$(TOP_ENV))

.PHONY: top-cts
top-cts: $(TOP_BUILD)/4_cts.odb

$(eval $(call ase_stamp,$(TOP_STAMPS)/global_route.sha,$(TOP_BUILD)/4_cts.odb $(TOP_DIR)/global_route.tcl $(TOP_DIR)/relocate.tcl $(TOP_DIR)/layer_rc.tcl $(TOP_STAGE_COMMON) $(ASE_TECH_DIR)/route_adjust.tcl $(ASE_ROOT)/flow/common/antenna.tcl))
$(TOP_BUILD)/5_global_route.odb: $(TOP_STAMPS)/global_route.sha
	$(call ase_openroad_stage,$(TOP_DIR)/global_route.tcl,$(TOP_BUILD)/4_cts.odb,$@,$(TOP_REPORTS),$(TOP_ENV))

# The global-routed top timed on the merged wire estimate (flow/common/estimate.tcl), a report for the RC
# correlation record. No stage repairs or sets a band on it: global route repairs setup on the router's estimate,
# whose endpoint table top-rc judges. It reads 5_global_route.odb and writes reports only; no part of make
# signoff.
TOP_ESTIMATE_ENDPOINTS := $(TOP_REPORTS)/global_route_endpoints.txt
TOP_MERGED_ENDPOINTS := $(TOP_REPORTS)/global_route_merged_endpoints.txt
.PHONY: top-merged-estimate
top-merged-estimate: $(TOP_MERGED_ENDPOINTS)
$(eval $(call ase_stamp,$(TOP_STAMPS)/global_route_estimate.sha,$(TOP_BUILD)/5_global_route.odb $(TOP_DIR)/global_route_estimate.tcl $(TOP_DIR)/layer_rc.tcl $(TOP_DIR)/wire_caps.txt $(ASE_ROOT)/flow/common/estimate.tcl $(ASE_ROOT)/scripts/merge_parasitics.py $(ASE_ROOT)/scripts/wire_caps.py $(TOP_STAGE_COMMON) $(ASE_TECH_DIR)/route_adjust.tcl))
$(TOP_MERGED_ENDPOINTS): $(TOP_STAMPS)/global_route_estimate.sha
	@mkdir -p $(TOP_REPORTS)
	@rm -f $@
	ASE_IN=$(TOP_BUILD)/5_global_route.odb ASE_REPORTS=$(TOP_REPORTS) ASE_ESTIMATES=$(TOP_BUILD)/estimates $(TOP_ENV) \
	  $(OPENROAD) -exit -no_init -threads $(ASE_THREADS) -log $(TOP_REPORTS)/5_global_route_estimate.log \
	  $(TOP_DIR)/global_route_estimate.tcl

# detailed routing is most of the top's run time, so it gets eight threads, pinned like every other count
$(TOP_BUILD)/6_route.odb: private ASE_THREADS = 8
$(eval $(call ase_stamp,$(TOP_STAMPS)/route.sha,$(TOP_BUILD)/5_global_route.odb $(TOP_DIR)/route.tcl $(TOP_STAGE_COMMON) $(ASE_ROOT)/flow/common/antenna.tcl))
$(TOP_BUILD)/6_route.odb: $(TOP_STAMPS)/route.sha
	$(call ase_openroad_stage,$(TOP_DIR)/route.tcl,$(TOP_BUILD)/5_global_route.odb,$@,$(TOP_REPORTS),$(TOP_ENV))

# ECO on the routed top: the routed top is extracted in a session of its own, then repaired on those
# parasitics and routed again where it changed
$(eval $(call ase_stamp,$(TOP_STAMPS)/extract.sha,$(TOP_BUILD)/6_route.odb $(TOP_DIR)/extract.tcl $(TOP_STAGE_COMMON)))
$(TOP_BUILD)/6_route_slow.spef: $(TOP_STAMPS)/extract.sha
	ASE_IN=$(TOP_BUILD)/6_route.odb ASE_SPEF_BASE=$(TOP_BUILD)/6_route $(TOP_ENV) \
	  $(OPENROAD) -exit -no_init -threads $(ASE_THREADS) -log $(TOP_REPORTS)/6_extract.log $(TOP_DIR)/extract.tcl
$(TOP_BUILD)/6_route_fast.spef: $(TOP_BUILD)/6_route_slow.spef

$(TOP_BUILD)/6_eco.odb: private ASE_THREADS = 8
$(eval $(call ase_stamp,$(TOP_STAMPS)/eco.sha,$(TOP_BUILD)/6_route.odb $(TOP_BUILD)/6_route_slow.spef $(TOP_BUILD)/6_route_fast.spef $(TOP_DIR)/eco.tcl $(TOP_DIR)/relocate.tcl $(TOP_STAGE_COMMON)))
$(TOP_BUILD)/6_eco.odb: $(TOP_STAMPS)/eco.sha
	$(call ase_openroad_stage,$(TOP_DIR)/eco.tcl,$(TOP_BUILD)/6_route.odb,$@,$(TOP_REPORTS),$(TOP_ENV) \
	  ASE_SPEF_SLOW=$(TOP_BUILD)/6_route_slow.spef ASE_SPEF_FAST=$(TOP_BUILD)/6_route_fast.spef)

# A second round on the first round's extraction, with its reports in a folder of its own. The first round's
# estimates for the nets that it changed were 0.08 ns short of their extraction (run top_route_pipelined).
$(eval $(call ase_stamp,$(TOP_STAMPS)/extract_eco.sha,$(TOP_BUILD)/6_eco.odb $(TOP_DIR)/extract.tcl $(TOP_STAGE_COMMON)))
$(TOP_BUILD)/6_eco_slow.spef: $(TOP_STAMPS)/extract_eco.sha
	ASE_IN=$(TOP_BUILD)/6_eco.odb ASE_SPEF_BASE=$(TOP_BUILD)/6_eco $(TOP_ENV) \
	  $(OPENROAD) -exit -no_init -threads $(ASE_THREADS) -log $(TOP_REPORTS)/6_extract_eco.log $(TOP_DIR)/extract.tcl
$(TOP_BUILD)/6_eco_fast.spef: $(TOP_BUILD)/6_eco_slow.spef

$(TOP_BUILD)/6_eco2.odb: private ASE_THREADS = 8
$(eval $(call ase_stamp,$(TOP_STAMPS)/eco2.sha,$(TOP_BUILD)/6_eco.odb $(TOP_BUILD)/6_eco_slow.spef $(TOP_BUILD)/6_eco_fast.spef $(TOP_DIR)/eco.tcl $(TOP_DIR)/relocate.tcl $(TOP_STAGE_COMMON)))
$(TOP_BUILD)/6_eco2.odb: $(TOP_STAMPS)/eco2.sha
	$(call ase_openroad_stage,$(TOP_DIR)/eco.tcl,$(TOP_BUILD)/6_eco.odb,$@,$(TOP_REPORTS)/eco2,$(TOP_ENV) \
	  ASE_SPEF_SLOW=$(TOP_BUILD)/6_eco_slow.spef ASE_SPEF_FAST=$(TOP_BUILD)/6_eco_fast.spef)

# A third round only where the second round's extraction misses setup by less than 0.02 ns or hold
$(eval $(call ase_stamp,$(TOP_STAMPS)/extract_eco2.sha,$(TOP_BUILD)/6_eco2.odb $(TOP_DIR)/extract.tcl $(TOP_STAGE_COMMON)))
$(TOP_BUILD)/6_eco2_slow.spef: $(TOP_STAMPS)/extract_eco2.sha
	ASE_IN=$(TOP_BUILD)/6_eco2.odb ASE_SPEF_BASE=$(TOP_BUILD)/6_eco2 $(TOP_ENV) \
	  $(OPENROAD) -exit -no_init -threads $(ASE_THREADS) -log $(TOP_REPORTS)/6_extract_eco2.log $(TOP_DIR)/extract.tcl
$(TOP_BUILD)/6_eco2_fast.spef: $(TOP_BUILD)/6_eco2_slow.spef

$(TOP_BUILD)/6_eco3.odb: private ASE_THREADS = 8
$(eval $(call ase_stamp,$(TOP_STAMPS)/eco3.sha,$(TOP_BUILD)/6_eco2.odb $(TOP_BUILD)/6_eco2_slow.spef $(TOP_BUILD)/6_eco2_fast.spef $(TOP_DIR)/eco.tcl $(TOP_DIR)/relocate.tcl $(TOP_STAGE_COMMON)))
$(TOP_BUILD)/6_eco3.odb: $(TOP_STAMPS)/eco3.sha
	$(call ase_openroad_stage,$(TOP_DIR)/eco.tcl,$(TOP_BUILD)/6_eco2.odb,$@,$(TOP_REPORTS)/eco3,$(TOP_ENV) \
	  ASE_SPEF_SLOW=$(TOP_BUILD)/6_eco2_slow.spef ASE_SPEF_FAST=$(TOP_BUILD)/6_eco2_fast.spef ASE_ECO_IF_MISSED=1)

$(eval $(call ase_stamp,$(TOP_STAMPS)/finish.sha,$(TOP_BUILD)/6_eco3.odb $(TOP_DIR)/finish.tcl $(TOP_STAGE_COMMON)))
$(TOP_BUILD)/final/6_final.odb: $(TOP_STAMPS)/finish.sha
	$(call ase_openroad_stage,$(TOP_DIR)/finish.tcl,$(TOP_BUILD)/6_eco3.odb,$@,$(TOP_REPORTS),$(TOP_ENV))

# the GDS, with the kit's cells and SRAMs and the partition's own layout merged in
TOP_GDS_SOURCES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/gds/$(macro).gds)
TOP_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
            $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(ASE_PART_LEF)
$(TOP_BUILD)/final/6_final.gds: $(TOP_BUILD)/final/6_final.odb $(TOP_DIR)/stream.py $(ASE_ROOT)/build/ase_part/9_final.gds
	$(KLAYOUT_PYTHON) $(TOP_DIR)/stream.py --def $(TOP_BUILD)/final/6_final.def --out $@.partial \
	  --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map --lef $(TOP_LEFS) --gds $(TOP_GDS_SOURCES) \
	  --block ase_part $(ASE_ROOT)/build/ase_part/9_final.gds
	@mv $@.partial $@

.PHONY: top-global-route top-route top-eco top-finish
top-global-route: $(TOP_BUILD)/5_global_route.odb
top-route: $(TOP_BUILD)/6_route.odb
top-eco: $(TOP_BUILD)/6_eco3.odb
top-finish: $(TOP_BUILD)/final/6_final.gds

# project's own checks on the routed top
# The partition's flow netlist leaves out its antenna diodes, which its parasitics name, so flat timing reads a
# netlist written again from the routed database with only the fill left out.
$(ASE_ROOT)/build/ase_part/9_final_diodes.v: $(ASE_ROOT)/build/ase_part/9_final.odb
	echo 'read_db $<; write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $@.partial' \
	  | $(OPENROAD) -exit -no_init
	@mv $@.partial $@

.PHONY: top-cells top-scan-shift top-flat-timing top-tm2-spacing top-rc top-ir-split top-signoff
top-cells: $(TOP_BUILD)/final/6_final.odb
	$(PYTHON) scripts/check_cells.py $(TOP_BUILD)/synth/1_synth.v
	$(PYTHON) scripts/check_cells.py $(TOP_BUILD)/final/6_final.v

top-scan-shift: $(TOP_BUILD)/final/6_final.odb
	$(PYTHON) scripts/scan_shift_top.py --netlist $(TOP_BUILD)/final/6_final.v \
	  --part-netlist $(ASE_ROOT)/build/ase_part/9_final.v --out $(TOP_BUILD)/scan_shift
	PYTHON=$(PYTHON) bash tests/scan_shift/run.sh $(TOP_BUILD)/final/6_final.v $(ASE_ROOT)/build/ase_part/9_final.v

top-flat-timing: $(TOP_BUILD)/final/6_final.odb $(ASE_ROOT)/build/ase_part/9_final_diodes.v
	$(PYTHON) scripts/flat_timing.py --top-netlist $(TOP_BUILD)/final/6_final.v \
	  --top-spef '$(TOP_BUILD)/final/6_final_{corner}.spef' --part-netlist $(ASE_ROOT)/build/ase_part/9_final_diodes.v \
	  --part-spef '$(ASE_ROOT)/build/ase_part/9_final_{corner}.spef' --out build/flat_timing

top-tm2-spacing: $(TOP_BUILD)/final/6_final.gds
	$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py $(TOP_BUILD)/final/6_final.gds

# antenna ratios by a stricter copy of the kit's deck (scripts/antenna_strict.py), about 20 minutes at the top
.PHONY: top-antenna-strict
top-antenna-strict: $(TOP_BUILD)/final/6_final.gds
	$(PYTHON) scripts/antenna_strict.py --gds $< --topcell ase_top --deck-dir $(ASE_DECK_DIR) \
	  --klayout $(KLAYOUT) --out $(TOP_BUILD)/antenna_strict

# antenna ratios read from each routed net's connectivity layer by layer (scripts/antenna_layers.py), a screen
# for the strict deck that lists gates within 20% of the limit; no part of make signoff
.PHONY: top-antenna-layers
top-antenna-layers: $(TOP_BUILD)/final/6_final.odb
	$(OPENROAD) -python -exit scripts/antenna_layers.py --database $< --out $(TOP_REPORTS)/antenna_layers.txt

# The RC correlation: per-layer wire capacitance and the 500 worst endpoints, global route's router estimate
# against extraction.
top-rc: $(TOP_BUILD)/final/6_final.odb
	$(OPENROAD) -python -exit scripts/rc_layers.py --global-route $(TOP_BUILD)/5_global_route.odb \
	  --final $(TOP_BUILD)/final/6_final.odb --spef $(TOP_BUILD)/final/6_final_slow.spef \
	  --estimates $(TOP_REPORTS)/global_route_net_caps.txt --out $(TOP_REPORTS)/rc_nets.txt
	$(PYTHON) scripts/rc_correlation.py --nets $(TOP_REPORTS)/rc_nets.txt --layer-rc $(TOP_DIR)/layer_rc.tcl \
	  --reports $(TOP_REPORTS) --estimate-endpoints $(notdir $(TOP_ESTIMATE_ENDPOINTS))

# Fits flow/ase_top/wire_caps.txt, the merged estimate's short-net factor and layer model, to a finished build
# (FIT_BUILD, a build folder; FIT_LABEL names it in the file's header). The committed file was fitted on build
# rel_6 (release 1.1) and is checked on later builds, never on the build that it was fitted on. No part of make
# signoff.
FIT_BUILD ?= $(ASE_ROOT)/build
FIT_LABEL ?= $(FIT_BUILD)
.PHONY: top-wire-caps
top-wire-caps:
	$(OPENROAD) -python -exit scripts/wire_caps.py fit --database $(FIT_BUILD)/ase_top/5_global_route.odb \
	  --nets $(FIT_BUILD)/ase_top/reports/rc_nets.txt --placement $(FIT_BUILD)/ase_top/estimates/placement_slow.spef \
	  --extracted $(FIT_BUILD)/ase_top/final/6_final_slow.spef --lengths $(FIT_BUILD)/ase_top/estimates/guide_lengths.txt \
	  --layers --label "$(FIT_LABEL)" --target top-wire-caps --out $(TOP_DIR)/wire_caps.txt

# the top's wire capacitance and endpoint slack under each estimate, for the RC correlation record; it judges
# nothing and is no part of make signoff
.PHONY: top-rc-estimates
top-rc-estimates: $(TOP_BUILD)/final/6_final.odb
	ASE_IN=$(TOP_BUILD)/5_global_route.odb ASE_RC_MODE=global_route ASE_REPORTS=$(TOP_REPORTS) $(TOP_ENV) \
	  $(OPENROAD) -exit -no_init -threads $(ASE_THREADS) -log $(TOP_REPORTS)/rc_estimates_global_route.log \
	  scripts/rc_estimates.tcl
	ASE_IN=$(TOP_BUILD)/6_route.odb ASE_SPEF_SLOW=$(TOP_BUILD)/6_route_slow.spef \
	  ASE_SPEF_FAST=$(TOP_BUILD)/6_route_fast.spef ASE_RC_MODE=routed ASE_REPORTS=$(TOP_REPORTS) $(TOP_ENV) \
	  $(OPENROAD) -exit -no_init -threads $(ASE_THREADS) -log $(TOP_REPORTS)/rc_estimates_routed.log \
	  scripts/rc_estimates.tcl
	$(PYTHON) scripts/rc_estimates.py --reports $(TOP_REPORTS)

.PHONY: top-margins
top-margins: $(TOP_BUILD)/final/6_final.odb
	$(PYTHON) scripts/stage_margins.py --reports $(TOP_REPORTS) --flow $(TOP_DIR)

# the IR split reads both levels' sign-off runs
top-ir-split:
	$(PYTHON) scripts/ir_split.py --partition build/signoff/ase_part --top build/signoff/ase_top

top-signoff: top-finish
	$(SIGNOFF) run -j $(SIGNOFF_THREADS) $(SIGNOFF_RUN_ARGS) signoff/ase_top.toml
	$(MAKE) top-ir-split

.PHONY: top-checks
top-checks: top-check top-cells top-scan-shift top-flat-timing top-tm2-spacing top-rc top-margins top-view-check \
            top-antenna-strict

# hand-off views of the top and the gathered views of both levels
include $(TOP_DIR)/views.mk
