SHELL := /bin/bash
export TMPDIR ?= /tmp

PYTHON ?= python3
SIGNOFF_CORES ?= 6

.PHONY: help test model-test unit xprop checks-test function-top function-part top-early-synth signoff clean

help:
	@echo "make test        the checks that CI runs"
	@echo "make signoff     every level from a clean checkout to GDS, then sign-off"

include flow/ase_part/flow.mk
include flow/ase_top/flow.mk

# checks without layout
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

unit:
	bash tests/part/run.sh 1
	bash tests/top_unit/run.sh
	bash tests/post_unit/run.sh

xprop:
	bash tests/xprop/run.sh

# the project's own layout checks, each on inputs that must fail and inputs that must pass
checks-test:
	$(KLAYOUT_PYTHON) tests/tm2_spacing/run.py
	$(PYTHON) tests/ir_split/run.py
	$(PYTHON) tests/rc_correlation/run.py
	$(PYTHON) tests/merge_parasitics/run.py
	$(PYTHON) tests/antenna_strict/run.py
	OPENROAD=$(OPENROAD) $(PYTHON) tests/antenna_layers/run.py
	$(PYTHON) tests/stage_margins/run.py
	sh tests/handoff/run.sh

function-top:
	signoff run signoff/ase_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ase_top.function

function-part:
	signoff run signoff/ase_part.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ase_part.function

# everything CI runs, layout up to the partition's placement and the top's early sign-off
test: model-test unit xprop checks-test function-top function-part part-ci top-synth top-early-synth

top-early-synth: $(TOP_BUILD)/synth/1_synth.odb
	signoff run signoff/ase_top.toml --early $(TOP_BUILD)/synth/1_synth.v --out build/signoff/ase_top.early_synth

# Full rebuild and sign-off of every level. The IR split reads both levels' runs. A failing check stops none of
# the others, and the target fails at the end if any did. The top's sign-off takes the partition as a black box
# checked by the partition's own sign-off report, so it starts once the partition's sign-off has ended, while the
# top's flow runs beside the partition's sign-off. In build rel_6 the two sign-offs were started together, while
# the partition's report was being written again, and the top's DRC checked inside the partitions and their SRAMs.
signoff:
	@status=0; \
	$(MAKE) -k part-signoff part-checks top-finish || status=1; \
	$(MAKE) -k top-signoff top-checks handoff || status=1; \
	exit $$status

clean:
	rm -rf build/*
