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

# Each Liberty view against the routed top with its parasitics, one corner a session, as for the partition
TOP_VIEW_CHECK_INPUTS ?= $(TOP_VIEWS)/ase_top.lef
TOP_VIEW_CHECK_VIEWS ?= $(TOP_VIEWS)
TOP_VIEW_CHECK_REPORTS ?= $(TOP_REPORTS)

.PHONY: top-view-check
top-view-check: $(TOP_VIEW_CHECK_INPUTS)
	@mkdir -p $(TOP_VIEW_CHECK_REPORTS)
	@status=0; \
	for corner in $(TOP_VIEW_CORNERS); do \
	  ASE_IN=$(TOP_FINAL).odb ASE_SPEF=$(TOP_FINAL)$$([ $$corner = typ ] || echo _$$corner).spef \
	    ASE_VIEW=$(TOP_VIEW_CHECK_VIEWS)/ase_top_$$corner.lib ASE_VIEW_CORNER=$$corner \
	    ASE_REPORTS=$(TOP_VIEW_CHECK_REPORTS) $(TOP_VIEW_ENV) \
	    $(OPENROAD) -exit -no_init -threads $(ASE_THREADS) -log $(TOP_VIEW_CHECK_REPORTS)/view_check_$$corner.log \
	    $(ASE_ROOT)/scripts/check_views.tcl || status=1; \
	done; \
	exit $$status

# Hand-off of both levels. Every file is given as source=name=producer=references: its name under
# build/handoff, the make target and stage script that write it, and the files that it must not be older than.
HANDOFF := $(ASE_ROOT)/build/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_RUN ?=
comma := ,

# every mode's SDC of level $(1), with the files that they source
handoff_sdcs = $(sort $(foreach mode,$(HANDOFF_MODES),$(ASE_ROOT)/constraints/$(1)_$(mode).sdc) $(wildcard $(ASE_ROOT)/constraints/$(1)_*.sdc))
handoff_sdc_files = $(foreach sdc,$(call handoff_sdcs,$(1)),$(sdc)=$(1)/constraints/$(notdir $(sdc))=repository=)

# The finish stage writes the netlist and parasitics before it moves its database into place, so they are dated
# against the stage's input. The partition's flow netlist leaves out the antenna diodes, which its GDS holds and
# its parasitics name, so the hand-off takes the netlist written again with them.
PART_FINAL := $(PART_BUILD)/9_final
HANDOFF_PART_FILES := \
  $(PART_BUILD)/views/ase_part.lef=ase_part/ase_part.lef=part-views:flow/ase_part/views.tcl=$(PART_FINAL).odb \
  $(foreach corner,$(HANDOFF_CORNERS),$(PART_BUILD)/views/ase_part_$(corner).lib=ase_part/ase_part_$(corner).lib=part-views:flow/ase_part/views.tcl=$(PART_FINAL).odb) \
  $(PART_FINAL)_diodes.v=ase_part/ase_part.v=build/ase_part/9_final_diodes.v=$(PART_FINAL).odb \
  $(foreach corner,$(HANDOFF_CORNERS),$(call final_spef,$(PART_FINAL),$(corner))=ase_part/ase_part_$(corner).spef=part-finish:flow/ase_part/finish.tcl=$(PART_BUILD)/8_route.odb) \
  $(PART_FINAL).gds=ase_part/ase_part.gds=part-finish:flow/ase_part/stream.py=$(PART_FINAL).odb \
  $(call handoff_sdc_files,ase_part)

# The top's views read the partition's, and its GDS holds the partition's layout.
HANDOFF_TOP_FILES := \
  $(TOP_VIEWS)/ase_top.lef=ase_top/ase_top.lef=top-views:flow/ase_top/views.tcl=$(TOP_FINAL).odb \
  $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/ase_top_$(corner).lib=ase_top/ase_top_$(corner).lib=top-views:flow/ase_top/views.tcl=$(TOP_FINAL).odb$(comma)$(ASE_PART_VIEWS)/ase_part_$(corner).lib) \
  $(TOP_FINAL).v=ase_top/ase_top.v=top-finish:flow/ase_top/finish.tcl=$(TOP_BUILD)/6_eco3.odb \
  $(foreach corner,$(HANDOFF_CORNERS),$(call final_spef,$(TOP_FINAL),$(corner))=ase_top/ase_top_$(corner).spef=top-finish:flow/ase_top/finish.tcl=$(TOP_BUILD)/6_eco3.odb) \
  $(TOP_FINAL).gds=ase_top/ase_top.gds=top-finish:flow/ase_top/stream.py=$(TOP_FINAL).odb$(comma)$(PART_FINAL).gds \
  $(call handoff_sdc_files,ase_top)

HANDOFF_FILES := $(HANDOFF_PART_FILES) $(HANDOFF_TOP_FILES)
HANDOFF_DATABASES := ase_part=$(PART_FINAL).odb ase_top=$(TOP_FINAL).odb
HANDOFF_INPUTS := $(PART_FINAL).gds $(PART_FINAL)_diodes.v $(PART_BUILD)/views/ase_part.lef \
                  $(TOP_FINAL).gds $(TOP_VIEWS)/ase_top.lef

# Every file is checked before any is copied. A missing, empty or stale file fails the target and leaves no
# hand-off, nor the one before. The partition's SDC files source constraints/ase_part_ports.sdc by that relative
# path, so each level keeps a constraints folder and its SDC files are read from the level's folder.
handoff: $(HANDOFF_INPUTS)
	@$(PYTHON) $(ASE_ROOT)/scripts/handoff_manifest.py --out $(HANDOFF) --root $(ASE_ROOT) --run '$(HANDOFF_RUN)' \
	  $(addprefix --database ,$(HANDOFF_DATABASES)) $(HANDOFF_FILES)

.PHONY: top-views handoff
top-views: $(TOP_VIEWS)/ase_top.lef
