SHELL := /bin/bash
export TMPDIR ?= /tmp

PYTHON ?= python3
THREADS ?= 4

.PHONY: help test ci model-test xprop bench signoff-quick early check-cells clean

help:
	@echo "make test        the checks that CI runs"
	@echo "make signoff     every level from a clean checkout to GDS, then sign-off"

-include flow/ase_part/flow.mk
-include flow/ase_top/flow.mk

# checks without layout
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

xprop:
	bash tests/xprop/run.sh

bench:
	signoff run signoff/ase_top.toml --only lock,design,bench --out build/signoff/ase_top.bench
	signoff run signoff/ase_part.toml --only lock,design,bench --out build/signoff/ase_part.bench

test: model-test xprop bench

clean:
	rm -rf build/*
