ifndef ASE_COMMON_MK
ASE_COMMON_MK := 1

ASE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export ASE_ROOT

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export ASE_TECH_DIR := $(ASE_ROOT)/build/common/tech
export TMPDIR := /tmp

# Each tool run gets a fixed thread count, so that a run repeats exactly.
ASE_THREADS ?= 4
OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON ?= python3
SIGNOFF ?= signoff
KLAYOUT ?= klayout
PDK_ROOT ?= /opt/pdk
# the kit's KLayout rule decks, read by the strict antenna check
ASE_DECK_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

# sign-off cores, and --record to write a release run's figures to runs/signoff.csv
SIGNOFF_THREADS ?= $(ASE_THREADS)
SIGNOFF_RUN_ARGS ?=

ASE_STDCELL_LIBS_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ASE_STDCELL_LIBS_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
ASE_CELL_LISTS := $(wildcard $(ASE_ROOT)/flow/common/*.list)

.PHONY: ase-force
ase-force:

# A content stamp changes its date only when the digest of its inputs changes, so a target that depends on
# it alone is rebuilt on new content and never on a new date. The tool versions are part of the digest.
# $(1) stamp file, $(2) input files
define ase_stamp
$(1): $(2) ase-force
	@mkdir -p $$(dir $$@)
	@( sha256sum $(2); $(OPENROAD) -version; $(YOSYS) -V ) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "changed: $$@"; fi
endef

# $(1) stage script, $(2) input database, $(3) output database, $(4) report folder, $(5) further environment.
# The database is written under a temporary name and moved once the stage has succeeded.
define ase_openroad_stage
	@mkdir -p $(dir $(3)) $(4)
	ASE_IN=$(2) ASE_OUT=$(3).partial ASE_REPORTS=$(4) $(5) \
	  $(OPENROAD) -exit -no_init -threads $(ASE_THREADS) -log $(4)/$(notdir $(basename $(3))).log $(1)
	@mv $(3).partial $(3)
endef

# Run-time copies of the macros' Liberty, with the pin limits that no cell can meet raised to their tables'
# range. $(1) view name, as the kit's file name without .lib
ASE_LIB_DIR := $(ASE_ROOT)/build/common/lib
define ase_macro_lib
$$(eval $$(call ase_stamp,$(ASE_ROOT)/build/common/stamps/$(1).sha,$(PLATFORM_DIR)/lib/$(1).lib $(ASE_ROOT)/flow/common/fix_macro_lib.py))
$(ASE_LIB_DIR)/$(1).lib: $(ASE_ROOT)/build/common/stamps/$(1).sha
	@mkdir -p $(ASE_LIB_DIR)
	$(PYTHON) $(ASE_ROOT)/flow/common/fix_macro_lib.py $(PLATFORM_DIR)/lib/$(1).lib $$@
endef

# technology set-up
$(eval $(call ase_stamp,$(ASE_ROOT)/build/common/stamps/tech.sha,$(ASE_ROOT)/flow/common/make_tech.tcl $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef))

$(ASE_TECH_DIR)/settings.tcl: $(ASE_ROOT)/build/common/stamps/tech.sha
	$(OPENROAD) -exit -no_init -threads $(ASE_THREADS) $(ASE_ROOT)/flow/common/make_tech.tcl

.PHONY: tech
# the same run writes the tracks and the global-route adjustments
$(ASE_TECH_DIR)/tracks.tcl $(ASE_TECH_DIR)/route_adjust.tcl: $(ASE_TECH_DIR)/settings.tcl

tech: $(ASE_TECH_DIR)/settings.tcl

endif
