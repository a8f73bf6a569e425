# Anthurium-RDC cluster

SHELL := /bin/bash
export TMPDIR ?= /tmp
PYTHON ?= python3
SIGNOFF ?= signoff
BUILD := build

.PHONY: all test model cases model-test sim bench-tile bench-cluster early signoff

all: place-tile place-cluster

# Reference model and expected data
cases:
	$(PYTHON) model/make_cases.py

model-test:
	$(PYTHON) -m pytest -q model

# Protocol models (outside CI)
model:
	$(MAKE) -C model

# Testbench on the RTL
sim:
	bash tb/run_bench.sh

# Sign-off function checks
bench-tile:
	$(SIGNOFF) run signoff/rdc_tile.toml --only lock,design,bench --out $(BUILD)/signoff/bench-tile

bench-cluster:
	$(SIGNOFF) run signoff/rdc_cluster.toml --only lock,design,bench --out $(BUILD)/signoff/bench-cluster

include flow/flow.mk
