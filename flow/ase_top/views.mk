# Views of the routed top with its clock tree, one corner a session as for the partition
TOP_FINAL := $(TOP_BUILD)/final/6_final
TOP_VIEWS := $(TOP_BUILD)/views
TOP_TYP_VIEWS := $(foreach macro,$(TOP_MACROS),$(macro)_typ_1p20V_25C)
$(foreach view,$(filter-out $(PART_TYP_VIEWS),$(TOP_TYP_VIEWS)),$(eval $(call ase_macro_lib,$(view))))
ASE_PART_TYP_LIB ?= $(ASE_PART_VIEWS)/ase_part_typ.lib
TOP_TYP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(foreach view,$(TOP_TYP_VIEWS),$(ASE_LIB_DIR)/$(view).lib) $(ASE_PART_TYP_LIB)

# The views take the functional constraints in place of the flow's, which leave scan_en free. The later
# ASE_SDC on the command line is the one that counts.
TOP_VIEW_ENV := $(TOP_ENV) ASE_SDC=$(TOP_SDC) ASE_TYP_LIBS="$(TOP_TYP_LIBS)"

# The finish stage writes the parasitics of each corner beside its database, the typical ones without a suffix.
# $(1) final database without its suffix, $(2) corner
final_spef = $(1)$(if $(filter typ,$(2)),,_$(2)).spef
TOP_SPEFS := $(foreach corner,slow typ fast,$(call final_spef,$(TOP_FINAL),$(corner)))
$(TOP_SPEFS): $(TOP_FINAL).odb

# The slow session writes the LEF, which is the rule's target, so it runs last and the target is new only once
# every corner has passed.
TOP_VIEW_CORNERS := fast typ slow

$(eval $(call ase_stamp,$(TOP_STAMPS)/views.sha,$(TOP_FINAL).odb $(TOP_SPEFS) $(TOP_DIR)/views.tcl $(TOP_STAGE_COMMON) $(TOP_TYP_LIBS)))
$(TOP_VIEWS)/ase_top.lef: $(TOP_STAMPS)/views.sha
	@mkdir -p $(TOP_REPORTS)
	for corner in $(TOP_VIEW_CORNERS); do \
	  ASE_IN=$(TOP_FINAL).odb ASE_SPEF=$(TOP_FINAL)$$([ $$corner = typ ] || echo _$$corner).spef ASE_VIEWS=$(TOP_VIEWS) \
	    ASE_VIEW_CORNER=$$corner $(TOP_VIEW_ENV) \
	    $(OPENROAD) -exit -no_init -threads $(ASE_THREADS) -log $(TOP_REPORTS)/views_$$corner.log $(TOP_DIR)/views.tcl \
	    || exit 1; \
	done

# the same runs write the Liberty view of each corner
$(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS)/ase_top_$(corner).lib): $(TOP_VIEWS)/ase_top.lef

# Hand-off of both levels. Every file is given as source=name, the name under build/handoff.
HANDOFF := $(ASE_ROOT)/build/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift

# every mode's SDC of level $(1), with the files that they source
handoff_sdcs = $(sort $(foreach mode,$(HANDOFF_MODES),$(ASE_ROOT)/constraints/$(1)_$(mode).sdc) $(wildcard $(ASE_ROOT)/constraints/$(1)_*.sdc))

# $(1) level, $(2) LEF and Liberty folder, $(3) final database without its suffix, $(4) netlist
handoff_files = $(2)/$(1).lef=$(1)/$(1).lef \
                $(foreach corner,$(HANDOFF_CORNERS),$(2)/$(1)_$(corner).lib=$(1)/$(1)_$(corner).lib) \
                $(4)=$(1)/$(1).v \
                $(foreach corner,$(HANDOFF_CORNERS),$(call final_spef,$(3),$(corner))=$(1)/$(1)_$(corner).spef) \
                $(3).gds=$(1)/$(1).gds \
                $(foreach sdc,$(call handoff_sdcs,$(1)),$(sdc)=$(1)/constraints/$(notdir $(sdc)))

# The partition's flow netlist leaves out the antenna diodes, which its GDS holds and its parasitics name, so the
# hand-off takes the netlist written again with them.
HANDOFF_FILES := $(call handoff_files,ase_part,$(PART_BUILD)/views,$(PART_BUILD)/9_final,$(PART_BUILD)/9_final_diodes.v) \
                 $(call handoff_files,ase_top,$(TOP_VIEWS),$(TOP_FINAL),$(TOP_FINAL).v)
HANDOFF_NAMES := $(foreach file,$(HANDOFF_FILES),$(lastword $(subst =, ,$(file))))

HANDOFF_INPUTS := $(PART_BUILD)/9_final.gds $(PART_BUILD)/9_final_diodes.v $(PART_BUILD)/views/ase_part.lef \
                  $(TOP_FINAL).gds $(TOP_VIEWS)/ase_top.lef

# Every file is checked before any is copied, and a missing or empty one fails the target with no hand-off left.
# The partition's SDC files source constraints/ase_part_ports.sdc by that relative path, so each level keeps a
# constraints folder and its SDC files are read from the level's folder.
handoff: $(HANDOFF_INPUTS)
	rm -rf $(HANDOFF)
	@missing=0; \
	for file in $(HANDOFF_FILES); do \
	  source=$${file%%=*}; \
	  [ -s $$source ] || { echo "handoff: missing or empty: $$source" >&2; missing=1; }; \
	done; \
	[ $$missing = 0 ] || { echo "handoff: incomplete, nothing written" >&2; exit 1; }
	@for file in $(HANDOFF_FILES); do \
	  name=$(HANDOFF)/$${file#*=}; \
	  mkdir -p $$(dirname $$name) && cp $${file%%=*} $$name || exit 1; \
	done
	@cd $(HANDOFF) && for name in $(HANDOFF_NAMES); do \
	  printf '%s  %12d  %s\n' $$(sha256sum $$name | cut -d ' ' -f 1) $$(stat -c %s $$name) $$name; \
	done > MANIFEST.txt.partial
	@mv $(HANDOFF)/MANIFEST.txt.partial $(HANDOFF)/MANIFEST.txt
	@echo "handoff: $(words $(HANDOFF_NAMES)) files in $(HANDOFF)"

.PHONY: top-views handoff
top-views: $(TOP_VIEWS)/ase_top.lef
