include $(dir $(lastword $(MAKEFILE_LIST)))../common/common.mk

PART_DIR := $(ASE_ROOT)/flow/ase_part
PART_BUILD := $(ASE_ROOT)/build/ase_part
PART_REPORTS := $(PART_BUILD)/reports
PART_STAMPS := $(PART_BUILD)/stamps
PART_ORFS := $(PART_BUILD)/orfs
PART_ORFS_RESULTS := $(PART_ORFS)/results/ihp-sg13g2/ase_part/base

PART_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist
PART_RTL := $(ASE_ROOT)/rtl/common/ase_pkg.sv \
            $(filter-out %/ase_pkg.sv,$(sort $(wildcard $(ASE_ROOT)/rtl/common/*.sv))) \
            $(sort $(wildcard $(ASE_ROOT)/rtl/part/*.sv))
PART_SDC := $(ASE_ROOT)/constraints/ase_part_func.sdc
PART_SDC_ALL := $(sort $(wildcard $(ASE_ROOT)/constraints/ase_part_*.sdc))
PART_SLOW_VIEWS := $(foreach macro,$(PART_MACROS),$(macro)_slow_1p08V_125C)
PART_FAST_VIEWS := $(foreach macro,$(PART_MACROS),$(macro)_fast_1p32V_m55C)
$(foreach view,$(PART_SLOW_VIEWS) $(PART_FAST_VIEWS),$(eval $(call ase_macro_lib,$(view))))
PART_MACRO_LIBS := $(foreach view,$(PART_SLOW_VIEWS) $(PART_FAST_VIEWS),$(ASE_LIB_DIR)/$(view).lib)

PART_COMMON := $(ASE_ROOT)/flow/common/stage.tcl $(PART_DIR)/settings.tcl $(PART_SDC_ALL) $(ASE_CELL_LISTS) \
               $(ASE_TECH_DIR)/settings.tcl $(PART_MACRO_LIBS)

PART_ENV := ASE_SDC=$(PART_SDC) \
            ASE_SLOW_LIBS="$(ASE_STDCELL_LIBS_SLOW) $(foreach view,$(PART_SLOW_VIEWS),$(ASE_LIB_DIR)/$(view).lib)" \
            ASE_FAST_LIBS="$(ASE_STDCELL_LIBS_FAST) $(foreach view,$(PART_FAST_VIEWS),$(ASE_LIB_DIR)/$(view).lib)"

# synthesis in ORFS, cleaned first so that its own date checks never decide
$(eval $(call ase_stamp,$(PART_STAMPS)/synth.sha,$(PART_RTL) $(PART_DIR)/config.mk $(PART_SDC) $(ASE_ROOT)/constraints/ase_part_ports.sdc $(ASE_CELL_LISTS)))

$(PART_BUILD)/synth/1_synth.odb: $(PART_STAMPS)/synth.sha
	# ORFS names 1_2_yosys.v and 1_2_yosys.sdc as two targets of one recipe, so a parallel make runs
	# synthesis twice at once into the same results folder: its sub-make runs serially (-j 1).
	$(MAKE) -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PART_DIR)/config.mk WORK_HOME=$(PART_ORFS) NUM_CORES=$(ASE_THREADS) clean_synth
	$(MAKE) -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PART_DIR)/config.mk WORK_HOME=$(PART_ORFS) NUM_CORES=$(ASE_THREADS) synth
	@mkdir -p $(dir $@)
	cp $(PART_ORFS_RESULTS)/1_2_yosys.v $(PART_BUILD)/synth/1_synth.v
	cp $(PART_ORFS_RESULTS)/1_synth.odb $@

# own stages, each from the database of the one before
$(eval $(call ase_stamp,$(PART_STAMPS)/floorplan.sha,$(PART_BUILD)/synth/1_synth.odb $(PART_DIR)/floorplan.tcl $(PART_COMMON) $(ASE_TECH_DIR)/tracks.tcl))
$(PART_BUILD)/2_floorplan.odb: $(PART_STAMPS)/floorplan.sha
	$(call ase_openroad_stage,$(PART_DIR)/floorplan.tcl,$(PART_BUILD)/synth/1_synth.odb,$@,$(PART_REPORTS),$(PART_ENV))

$(eval $(call ase_stamp,$(PART_STAMPS)/scan.sha,$(PART_BUILD)/2_floorplan.odb $(PART_DIR)/scan.tcl $(PART_COMMON)))
$(PART_BUILD)/3_scan.odb: $(PART_STAMPS)/scan.sha
	$(call ase_openroad_stage,$(PART_DIR)/scan.tcl,$(PART_BUILD)/2_floorplan.odb,$@,$(PART_REPORTS),$(PART_ENV))

$(eval $(call ase_stamp,$(PART_STAMPS)/grid.sha,$(PART_BUILD)/3_scan.odb $(PART_DIR)/grid.tcl $(PART_COMMON)))
$(PART_BUILD)/4_grid.odb: $(PART_STAMPS)/grid.sha
	$(call ase_openroad_stage,$(PART_DIR)/grid.tcl,$(PART_BUILD)/3_scan.odb,$@,$(PART_REPORTS),$(PART_ENV))

$(eval $(call ase_stamp,$(PART_STAMPS)/place.sha,$(PART_BUILD)/4_grid.odb $(PART_DIR)/place.tcl $(PART_DIR)/scan_stitch.tcl $(PART_COMMON) $(ASE_TECH_DIR)/route_adjust.tcl))
$(PART_BUILD)/5_place.odb: $(PART_STAMPS)/place.sha
	$(call ase_openroad_stage,$(PART_DIR)/place.tcl,$(PART_BUILD)/4_grid.odb,$@,$(PART_REPORTS),$(PART_ENV))

# clock tree, routing and the final layout, each from the database of the one before
PART_STAGE_COMMON := $(PART_COMMON) $(PART_DIR)/report.tcl

$(eval $(call ase_stamp,$(PART_STAMPS)/cts.sha,$(PART_BUILD)/5_place.odb $(PART_DIR)/cts.tcl $(PART_STAGE_COMMON)))
$(PART_BUILD)/6_1_tree.odb: $(PART_STAMPS)/cts.sha
	$(call ase_openroad_stage,$(PART_DIR)/cts.tcl,$(PART_BUILD)/5_place.odb,$@,$(PART_REPORTS),$(PART_ENV))

$(eval $(call ase_stamp,$(PART_STAMPS)/cts_repair.sha,$(PART_BUILD)/6_1_tree.odb $(PART_DIR)/cts_repair.tcl $(PART_STAGE_COMMON)))
$(PART_BUILD)/6_cts.odb: $(PART_STAMPS)/cts_repair.sha
	$(call ase_openroad_stage,$(PART_DIR)/cts_repair.tcl,$(PART_BUILD)/6_1_tree.odb,$@,$(PART_REPORTS),$(PART_ENV))

$(eval $(call ase_stamp,$(PART_STAMPS)/global_route.sha,$(PART_BUILD)/6_cts.odb $(PART_DIR)/global_route.tcl $(PART_DIR)/layer_rc.tcl $(PART_STAGE_COMMON) $(ASE_TECH_DIR)/route_adjust.tcl $(ASE_ROOT)/flow/common/antenna.tcl))
$(PART_BUILD)/7_global_route.odb: $(PART_STAMPS)/global_route.sha
	$(call ase_openroad_stage,$(PART_DIR)/global_route.tcl,$(PART_BUILD)/6_cts.odb,$@,$(PART_REPORTS),$(PART_ENV))

# The global-routed partition timed on the merged wire estimate (flow/common/estimate.tcl), a report for the RC
# correlation record. No stage repairs or sets a band on it: global route repairs setup on the router's estimate,
# whose endpoint table part-rc judges. It reads 7_global_route.odb and writes reports only; no part of make
# signoff.
PART_ESTIMATE_ENDPOINTS := $(PART_REPORTS)/global_route_endpoints.txt
PART_MERGED_ENDPOINTS := $(PART_REPORTS)/global_route_merged_endpoints.txt
.PHONY: part-merged-estimate
part-merged-estimate: $(PART_MERGED_ENDPOINTS)
$(eval $(call ase_stamp,$(PART_STAMPS)/global_route_estimate.sha,$(PART_BUILD)/7_global_route.odb $(PART_DIR)/global_route_estimate.tcl $(PART_DIR)/layer_rc.tcl $(PART_DIR)/wire_caps.txt $(ASE_ROOT)/flow/common/estimate.tcl $(ASE_ROOT)/scripts/merge_parasitics.py $(ASE_ROOT)/scripts/wire_caps.py $(PART_STAGE_COMMON) $(ASE_TECH_DIR)/route_adjust.tcl))
$(PART_MERGED_ENDPOINTS): $(PART_STAMPS)/global_route_estimate.sha
	@mkdir -p $(PART_REPORTS)
	@rm -f $@
	ASE_IN=$(PART_BUILD)/7_global_route.odb ASE_REPORTS=$(PART_REPORTS) ASE_ESTIMATES=$(PART_BUILD)/estimates $(PART_ENV) \
	  $(OPENROAD) -exit -no_init -threads $(ASE_THREADS) -log $(PART_REPORTS)/7_global_route_estimate.log \
	  $(PART_DIR)/global_route_estimate.tcl

$(eval $(call ase_stamp,$(PART_STAMPS)/route.sha,$(PART_BUILD)/7_global_route.odb $(PART_DIR)/route.tcl $(PART_STAGE_COMMON) $(ASE_ROOT)/flow/common/antenna.tcl))
$(PART_BUILD)/8_route.odb: $(PART_STAMPS)/route.sha
	$(call ase_openroad_stage,$(PART_DIR)/route.tcl,$(PART_BUILD)/7_global_route.odb,$@,$(PART_REPORTS),$(PART_ENV))

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The GDS is streamed by KLayout from the final DEF, with the kit's cell and bank layouts merged in.
PART_GDS_SOURCES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(PART_MACROS),$(PLATFORM_DIR)/gds/$(macro).gds)
PART_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
             $(foreach macro,$(PART_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

$(eval $(call ase_stamp,$(PART_STAMPS)/finish.sha,$(PART_BUILD)/8_route.odb $(PART_DIR)/finish.tcl $(PART_DIR)/stream.py $(PART_STAGE_COMMON)))
$(PART_BUILD)/9_final.odb: $(PART_STAMPS)/finish.sha
	$(call ase_openroad_stage,$(PART_DIR)/finish.tcl,$(PART_BUILD)/8_route.odb,$@,$(PART_REPORTS),$(PART_ENV))

$(PART_BUILD)/9_final.gds: $(PART_BUILD)/9_final.odb
	$(KLAYOUT_PYTHON) $(PART_DIR)/stream.py --def $(PART_BUILD)/9_final.def --out $@.partial \
	  --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map --lef $(PART_LEFS) --gds $(PART_GDS_SOURCES)
	@mv $@.partial $@

# Views for the top from the routed partition with its clock tree, one corner a session
PART_VIEW_CORNERS := slow typ fast
PART_TYP_VIEWS := $(foreach macro,$(PART_MACROS),$(macro)_typ_1p20V_25C)
$(foreach view,$(PART_TYP_VIEWS),$(eval $(call ase_macro_lib,$(view))))
PART_VIEW_ENV := $(PART_ENV) \
                 ASE_TYP_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach view,$(PART_TYP_VIEWS),$(ASE_LIB_DIR)/$(view).lib)"

$(eval $(call ase_stamp,$(PART_STAMPS)/views.sha,$(PART_BUILD)/9_final.odb $(PART_DIR)/views.tcl $(PART_STAGE_COMMON) $(foreach view,$(PART_TYP_VIEWS),$(ASE_LIB_DIR)/$(view).lib)))
$(PART_BUILD)/views/ase_part.lef: $(PART_STAMPS)/views.sha
	@mkdir -p $(PART_REPORTS)
	for corner in $(PART_VIEW_CORNERS); do \
	  ASE_IN=$(PART_BUILD)/9_final.odb ASE_SPEF=$(PART_BUILD)/9_final$$([ $$corner = typ ] || echo _$$corner).spef ASE_VIEWS=$(PART_BUILD)/views \
	    ASE_VIEW_CORNER=$$corner $(PART_VIEW_ENV) \
	    $(OPENROAD) -exit -no_init -threads $(ASE_THREADS) -log $(PART_REPORTS)/views_$$corner.log $(PART_DIR)/views.tcl \
	    || exit 1; \
	done

# the same runs write the Liberty view of each corner
$(foreach corner,slow typ fast,$(PART_BUILD)/views/ase_part_$(corner).lib): $(PART_BUILD)/views/ase_part.lef

.PHONY: part-synth part-floorplan part-scan part-grid part-place part-cts part-global-route part-route part-finish part-views \
        part-check part-early part-ci part-signoff part-scan-shift part-rc part-clean
part-synth: $(PART_BUILD)/synth/1_synth.odb
part-floorplan: $(PART_BUILD)/2_floorplan.odb
part-scan: $(PART_BUILD)/3_scan.odb
part-grid: $(PART_BUILD)/4_grid.odb
part-place: $(PART_BUILD)/5_place.odb
part-cts: $(PART_BUILD)/6_cts.odb
part-global-route: $(PART_BUILD)/7_global_route.odb
part-route: $(PART_BUILD)/8_route.odb
part-finish: $(PART_BUILD)/9_final.gds
part-views: $(PART_BUILD)/views/ase_part.lef

part-check: $(PART_BUILD)/5_place.odb
	$(PYTHON) $(ASE_ROOT)/scripts/check_cells.py $(PART_BUILD)/synth/1_synth.v
	$(PYTHON) $(ASE_ROOT)/scripts/check_cells.py $(PART_BUILD)/5_place.v
	$(OPENROAD) -python $(ASE_ROOT)/scripts/check_floorplan_part.py $(PART_BUILD)/5_place.odb

part-early: $(PART_BUILD)/5_place.odb
	$(SIGNOFF) run signoff/ase_part.toml --early $(PART_BUILD)/5_place.odb

part-ci: part-place part-check part-early

# project's own checks on the routed partition, then the sign-off command in full
part-scan-shift: $(PART_BUILD)/9_final.odb
	$(PYTHON) $(ASE_ROOT)/scripts/scan_shift_part.py --netlist $(PART_BUILD)/9_final.v --out $(PART_BUILD)/scan_shift

# Fits flow/ase_part/wire_caps.txt (the merged estimate's short-net factor) to a finished build, as top-wire-caps
# does. The partition has no layer lines: the model fitted on its build rel_6 moved build rel_10's endpoints from
# 497 to 494 within 0.25 ns (runs/part_rc_correlation.rst).
.PHONY: part-wire-caps
part-wire-caps:
	$(OPENROAD) -python -exit $(ASE_ROOT)/scripts/wire_caps.py fit --database $(FIT_BUILD)/ase_part/7_global_route.odb \
	  --nets $(FIT_BUILD)/ase_part/reports/rc_nets.txt --placement $(FIT_BUILD)/ase_part/estimates/placement_slow.spef \
	  --extracted $(FIT_BUILD)/ase_part/9_final_slow.spef --lengths $(FIT_BUILD)/ase_part/estimates/guide_lengths.txt \
	  --label "$(FIT_LABEL)" --target part-wire-caps --out $(PART_DIR)/wire_caps.txt

# The RC correlation: per-layer wire capacitance and the 500 worst endpoints, global route's router estimate
# against extraction.
part-rc: $(PART_BUILD)/9_final.odb
	$(OPENROAD) -python -exit $(ASE_ROOT)/scripts/rc_layers.py --global-route $(PART_BUILD)/7_global_route.odb \
	  --final $(PART_BUILD)/9_final.odb --spef $(PART_BUILD)/9_final_slow.spef \
	  --estimates $(PART_REPORTS)/global_route_net_caps.txt --out $(PART_REPORTS)/rc_nets.txt
	$(PYTHON) $(ASE_ROOT)/scripts/rc_correlation.py --nets $(PART_REPORTS)/rc_nets.txt \
	  --layer-rc $(PART_DIR)/layer_rc.tcl --reports $(PART_REPORTS) --estimate-endpoints $(notdir $(PART_ESTIMATE_ENDPOINTS))

# antenna ratios by a stricter copy of the kit's deck, in which a diode that only a higher metal joins counts for
# nothing (scripts/antenna_strict.py)
.PHONY: part-antenna-strict
part-antenna-strict: $(PART_BUILD)/9_final.gds
	$(PYTHON) $(ASE_ROOT)/scripts/antenna_strict.py --gds $< --topcell ase_part --deck-dir $(ASE_DECK_DIR) \
	  --klayout $(KLAYOUT) --out $(PART_BUILD)/antenna_strict

.PHONY: part-margins
part-margins: $(PART_BUILD)/9_final.odb
	$(PYTHON) $(ASE_ROOT)/scripts/stage_margins.py --reports $(PART_REPORTS) --flow $(PART_DIR)

# The sign-off command runs whether or not the project's own checks pass, and they run whether or not it passes.
.PHONY: part-checks
part-signoff: $(PART_BUILD)/9_final.gds $(PART_BUILD)/views/ase_part.lef
	$(SIGNOFF) run -j $(SIGNOFF_THREADS) $(SIGNOFF_RUN_ARGS) signoff/ase_part.toml

part-checks: part-scan-shift part-rc part-margins part-view-check part-antenna-strict

part-clean:
	rm -rf $(PART_BUILD)

# Each Liberty view against the routed database with its parasitics, one corner a session. Every corner runs, and
# the target fails after the last if any missed.
PART_VIEW_CHECK_INPUTS ?= $(PART_BUILD)/views/ase_part.lef
PART_VIEW_CHECK_VIEWS ?= $(PART_BUILD)/views
PART_VIEW_CHECK_REPORTS ?= $(PART_REPORTS)

.PHONY: part-view-check
part-view-check: $(PART_VIEW_CHECK_INPUTS)
	@mkdir -p $(PART_VIEW_CHECK_REPORTS)
	@status=0; \
	for corner in $(PART_VIEW_CORNERS); do \
	  ASE_IN=$(PART_BUILD)/9_final.odb ASE_SPEF=$(PART_BUILD)/9_final$$([ $$corner = typ ] || echo _$$corner).spef \
	    ASE_VIEW=$(PART_VIEW_CHECK_VIEWS)/ase_part_$$corner.lib ASE_VIEW_CORNER=$$corner \
	    ASE_REPORTS=$(PART_VIEW_CHECK_REPORTS) $(PART_VIEW_ENV) \
	    $(OPENROAD) -exit -no_init -threads $(ASE_THREADS) -log $(PART_VIEW_CHECK_REPORTS)/view_check_$$corner.log \
	    $(ASE_ROOT)/scripts/check_views.tcl || status=1; \
	done; \
	exit $$status
