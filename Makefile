# Anthurium-RDC cluster

SHELL := /bin/bash
export TMPDIR ?= /tmp
PYTHON ?= python3
SIGNOFF ?= signoff
BUILD := build

.PHONY: all test model prove cases model-test sim bench-tile bench-cluster early-tile early-cluster xcheck xcheck-bad

all: place-tile place-cluster

# Reference model and expected data
cases:
	$(PYTHON) model/make_cases.py

model-test:
	@set -o pipefail; $(PYTHON) -m pytest -q model $(CI_LABEL)

# Protocol models (outside CI)
model:
	$(MAKE) -C model

# Proofs of the cluster survivors and their bad variants (outside CI)
prove:
	$(MAKE) -C formal --keep-going

# Testbench on the RTL
sim:
	bash tb/run_bench.sh

# Sign-off function checks, with coverage from RTL freeze on
# Each of these checks builds the bench for itself, and a run compiles one
# bench at a time, so every check of a level gets a run of its own.
.PHONY: bench-tile-bench bench-tile-coverage bench-tile-mutants bench-cluster-bench bench-cluster-coverage bench-cluster-mutants
FUNCTION_RUNS := bench-tile-bench bench-tile-coverage bench-tile-mutants bench-cluster-bench bench-cluster-coverage bench-cluster-mutants
bench-tile: bench-tile-bench bench-tile-coverage bench-tile-mutants
bench-cluster: bench-cluster-bench bench-cluster-coverage bench-cluster-mutants

bench-tile-%: FUNCTION_LEVEL := rdc_tile
bench-cluster-%: FUNCTION_LEVEL := rdc_cluster
bench-%-bench: FUNCTION_CHECKS := lock,design,bench
bench-%-coverage: FUNCTION_CHECKS := coverage
bench-%-mutants: FUNCTION_CHECKS := mutants
$(FUNCTION_RUNS):
	@set -o pipefail; $(SIGNOFF) run signoff/$(FUNCTION_LEVEL).toml --only $(FUNCTION_CHECKS) -j 4 --out $(BUILD)/signoff/$@ $(CI_LABEL)

# Four-state reset check (Icarus), and the fault it must catch
# Each has a work folder of its own, since CI runs them side by side.
xcheck:
	@set -o pipefail; XCHECK_WORK=$(BUILD)/xcheck bash scripts/own_check.sh xcheck bash tests/xcheck/run_xcheck.sh $(CI_LABEL)

xcheck-bad:
	@set -o pipefail; if XCHECK_WORK=$(BUILD)/xcheck-bad bash tests/xcheck/run_xcheck.sh tests/cases/xcheck_bad.patch $(CI_LABEL); then \
	  echo "xcheck-bad: the check passed a design with an unreset control register"; exit 1; fi
	@echo "xcheck-bad: PASS, the check failed on the deliberate bug as expected"

# Constraints and taps before routing
early-tile: $(BUILD)/rdc_tile/3_place/3_place.odb
	@set -o pipefail; $(SIGNOFF) run signoff/rdc_tile.toml --early $< -j 4 --out $(BUILD)/signoff/early-tile $(CI_LABEL)

early-cluster: $(BUILD)/rdc_cluster/1_synth/rdc_cluster.v
	@set -o pipefail; $(SIGNOFF) run signoff/rdc_cluster.toml --early $< -j 4 --out $(BUILD)/signoff/early-cluster $(CI_LABEL)

# Continuous integration
# Three lanes run side by side, each target in them at most four threads, so
# that a CI machine of 15 cores holds all three. A lane runs its targets in
# order and prints the time each took, so that the lanes can be balanced on
# measured times. The balance here comes from the check times of the run
# before (cluster mutants 675 s, the other bench checks 100 to 180 s each,
# the tile's placement and the cluster's synthesis about 8 minutes each).
# make alone would let the short stamp steps hand the lanes to bench runs
# ahead of the flow. Each lane keeps going past a
# failure, so one run shows every miss.
CI_LANE_1 := ci-flow early-tile bench-tile-bench model-test xcheck xcheck-bad
CI_LANE_2 := early-cluster bench-tile-mutants bench-cluster-coverage
CI_LANE_3 := bench-cluster-mutants bench-cluster-bench bench-tile-coverage
CI_LABEL = 2>&1 | sed -u '/^$@: /!s/^/$@: /'
# Run the targets of a lane in order, timing each; fail if any failed
ci_lane = status=0; for target in $(1); do start=$$SECONDS; \
	  $(MAKE) --no-print-directory --keep-going $$target || { status=1; echo "test: $$target FAILED"; }; \
	  echo "test: $$target took $$((SECONDS - start)) s"; done; exit $$status
test:
	@echo "test: lane 1: $(CI_LANE_1); lane 2: $(CI_LANE_2); lane 3: $(CI_LANE_3)"
	@( $(call ci_lane,$(CI_LANE_1)) ) & one=$$!; \
	( $(call ci_lane,$(CI_LANE_2)) ) & two=$$!; \
	status=0; \
	( $(call ci_lane,$(CI_LANE_3)) ) || status=1; \
	wait $$one || status=1; \
	wait $$two || status=1; \
	exit $$status
	@echo "test: PASS"

include flow/flow.mk
include flow/handoff.mk

# Hand-off views of both levels, from their final databases
.PHONY: handoff
handoff: handoff-tile handoff-cluster

# Sign-off of both levels from a clean checkout
# The tile goes first, because the cluster's check of its levels reads the
# tile's run. Each level's own checks follow its sign-off run, and every
# step runs even when an earlier one fails, so one run shows every miss.
.PHONY: signoff signoff-tile signoff-cluster checks-tile checks-cluster checks-flat checks-bad
TILE_FINAL := $(BUILD)/rdc_tile/final
CLUSTER_FINAL := $(BUILD)/rdc_cluster/final
# The tile's sign-off, own checks and hand-off run beside the cluster's back
# end, which needs only the tile's views, and the cluster's hand-off beside its
# sign-off. SIGNOFF_FLAGS=--record writes the figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff:
	@status=0; \
	$(MAKE) --no-print-directory -k -j 4 signoff-tile checks-tile handoff-tile $(CLUSTER_FINAL)/rdc_cluster.gds || status=1; \
	$(MAKE) --no-print-directory -k -j 2 signoff-cluster handoff-cluster || status=1; \
	for target in checks-cluster checks-flat checks-bad; do \
	  $(MAKE) --no-print-directory $$target || status=1; done; exit $$status

signoff-tile: $(TILE_FINAL)/rdc_tile.gds $(BUILD)/rdc_tile/views/rdc_tile.lef
	$(SIGNOFF) run signoff/rdc_tile.toml -j 4 $(SIGNOFF_FLAGS)

signoff-cluster: $(CLUSTER_FINAL)/rdc_cluster.gds
	$(SIGNOFF) run signoff/rdc_cluster.toml -j 8 $(SIGNOFF_FLAGS)

# Own checks of each level, for what signoff does not measure
checks-tile: $(TILE_FINAL)/rdc_tile.gds
	@status=0; \
	bash scripts/own_check.sh floorplan bash -c "LEVEL=rdc_tile $(OPENROAD) -python -exit scripts/check_floorplan.py $(TILE_FINAL)/rdc_tile.odb | grep '^check_floorplan:'; exit \$${PIPESTATUS[0]}" || status=1; \
	bash scripts/own_check.sh vt_mix_tile $(OPENROAD) -python -exit scripts/check_vt_mix.py $(TILE_FINAL)/rdc_tile.odb || status=1; \
	bash scripts/own_check.sh clock_tree_tile env LEVEL=rdc_tile SPEF=$(TILE_FINAL)/rdc_tile.spef FIGURES=$(TILE_FINAL)/clock_tree.txt \
	  $(OPENROAD) -no_init -exit scripts/check_clock_tree.tcl || status=1; \
	bash scripts/own_check.sh shift_ir_tile env LEVEL=rdc_tile SPEF=$(TILE_FINAL)/rdc_tile.spef OUT_DIR=$(BUILD)/rdc_tile/shift_ir \
	  FIGURES=$(BUILD)/rdc_tile/shift_ir/figures.txt $(OPENROAD) -no_init -exit scripts/check_shift_ir.tcl || status=1; \
	bash scripts/own_check.sh shift_simulation_tile $(PYTHON) tests/scan/run_scan.py rdc_tile $(TILE_FINAL)/rdc_tile.scan_map.csv \
	  --database $(TILE_FINAL)/rdc_tile.odb --work $(BUILD)/rdc_tile/shift_simulation || status=1; \
	exit $$status

checks-cluster: $(CLUSTER_FINAL)/rdc_cluster.gds
	@status=0; \
	bash scripts/own_check.sh floorplan_cluster bash -c "LEVEL=rdc_cluster $(OPENROAD) -python -exit scripts/check_floorplan.py $(CLUSTER_FINAL)/rdc_cluster.odb $(TILE_FINAL)/rdc_tile.scan_map.csv | grep '^check_floorplan:'; exit \$${PIPESTATUS[0]}" || status=1; \
	bash scripts/own_check.sh vt_mix_cluster $(OPENROAD) -python -exit scripts/check_vt_mix.py $(CLUSTER_FINAL)/rdc_cluster.odb $(TILE_FINAL)/rdc_tile.odb || status=1; \
	bash scripts/own_check.sh clock_tree_cluster env LEVEL=rdc_cluster SPEF=$(CLUSTER_FINAL)/rdc_cluster.spef TILE_FIGURES=$(TILE_FINAL)/clock_tree.txt \
	  $(OPENROAD) -no_init -exit scripts/check_clock_tree.tcl || status=1; \
	bash scripts/own_check.sh shift_ir_cluster env LEVEL=rdc_cluster SPEF=$(CLUSTER_FINAL)/rdc_cluster.spef OUT_DIR=$(BUILD)/rdc_cluster/shift_ir \
	  TILE_FIGURES=$(BUILD)/rdc_tile/shift_ir/figures.txt $(OPENROAD) -no_init -exit scripts/check_shift_ir.tcl || status=1; \
	bash scripts/own_check.sh shift_simulation_cluster $(PYTHON) tests/scan/run_scan.py rdc_cluster $(CLUSTER_FINAL)/rdc_cluster.scan_map.csv \
	  --database $(CLUSTER_FINAL)/rdc_cluster.odb --tile-database $(TILE_FINAL)/rdc_tile.odb --work $(BUILD)/rdc_cluster/shift_simulation || status=1; \
	bash scripts/own_check.sh xcheck bash tests/xcheck/run_xcheck.sh || status=1; \
	exit $$status

# Flat timing across the hierarchy, every mode at SS and FF
checks-flat: $(TILE_FINAL)/rdc_tile.gds $(CLUSTER_FINAL)/rdc_cluster.gds
	bash scripts/own_check.sh flat_timing env LEVEL=rdc_cluster sta -no_init -exit scripts/check_flat_timing.tcl

# Each own check must fail on its bad input
CHECK_BAD := $(BUILD)/check_bad
checks-bad: $(TILE_FINAL)/rdc_tile.gds $(CLUSTER)/3_scan/3_scan.odb
	@mkdir -p $(CHECK_BAD)
	@echo "checks-bad: vt_mix on a tile with every RVT cell made SLVT"
	@$(OPENROAD) -python -exit tests/cases/vt_mix_slvt.py $(TILE_FINAL)/rdc_tile.odb $(CHECK_BAD)/vt_mix_slvt.odb > $(CHECK_BAD)/vt_mix.log 2>&1
	@! $(OPENROAD) -python -exit scripts/check_vt_mix.py $(CHECK_BAD)/vt_mix_slvt.odb >> $(CHECK_BAD)/vt_mix.log 2>&1
	@grep -q "^check_vt_mix: FAIL" $(CHECK_BAD)/vt_mix.log
	@echo "checks-bad: clock_tree with 12 buffers ahead of the tile's tree"
	@$(OPENROAD) -python -exit tests/cases/clock_tree_delay.py $(TILE_FINAL)/rdc_tile.odb $(CHECK_BAD)/clock_tree_delay.odb > $(CHECK_BAD)/clock_tree.log 2>&1
	@! env LEVEL=rdc_tile DATABASE=$(CHECK_BAD)/clock_tree_delay.odb $(OPENROAD) -no_init -exit scripts/check_clock_tree.tcl >> $(CHECK_BAD)/clock_tree.log 2>&1
	@grep -q "^check_clock_tree: FAIL" $(CHECK_BAD)/clock_tree.log
	@echo "checks-bad: flat_timing with the tile's west link input wires made slow"
	@$(PYTHON) tests/cases/flat_timing_slow_net.py $(TILE_FINAL)/rdc_tile.spef $(CHECK_BAD)/flat_timing_slow.spef 'west_.*_in.*' > $(CHECK_BAD)/flat_timing.log 2>&1
	@! env LEVEL=rdc_tile SPEF=$(CHECK_BAD)/flat_timing_slow.spef MODES=func sta -no_init -exit scripts/check_flat_timing.tcl >> $(CHECK_BAD)/flat_timing.log 2>&1
	@grep -q "^check_flat_timing: FAIL" $(CHECK_BAD)/flat_timing.log
	@echo "checks-bad: shift_ir with a tile supply strap cut off"
	@$(OPENROAD) -python -exit tests/cases/shift_ir_floating.py $(TILE_FINAL)/rdc_tile.odb $(CHECK_BAD)/shift_ir_floating.odb > $(CHECK_BAD)/shift_ir.log 2>&1
	@! env LEVEL=rdc_tile DATABASE=$(CHECK_BAD)/shift_ir_floating.odb OUT_DIR=$(CHECK_BAD)/shift_ir $(OPENROAD) -no_init -exit scripts/check_shift_ir.tcl >> $(CHECK_BAD)/shift_ir.log 2>&1
	@grep -q "^check_shift_ir: FAIL" $(CHECK_BAD)/shift_ir.log
	@echo "checks-bad: shift simulation with two chain links swapped"
	@LEVEL=rdc_tile $(OPENROAD) -python -exit tests/cases/scan_swap_links.py $(TILE_FINAL)/rdc_tile.odb $(CHECK_BAD)/scan_swapped.odb > $(CHECK_BAD)/scan.log 2>&1
	@! $(PYTHON) tests/scan/run_scan.py rdc_tile $(TILE_FINAL)/rdc_tile.scan_map.csv --database $(CHECK_BAD)/scan_swapped.odb \
	  --work $(CHECK_BAD)/scan_simulation >> $(CHECK_BAD)/scan.log 2>&1
	@while read -r expected; do grep -qF "$$expected" $(CHECK_BAD)/scan.log || { echo "checks-bad: no line '$$expected'"; exit 1; }; \
	done < tests/cases/scan_swap_links.expected
	@echo "checks-bad: hand-off scan map of a tile with chain 2 opened"
	@LEVEL=rdc_tile $(OPENROAD) -python -exit tests/cases/scan_map_faults.py $(TILE_FINAL)/rdc_tile.odb $(CHECK_BAD)/scan_map_open.odb open > $(CHECK_BAD)/scan_map.log 2>&1
	@! LEVEL=rdc_tile $(OPENROAD) -python -exit scripts/handoff_scan_map.py $(CHECK_BAD)/scan_map_open.odb $(CHECK_BAD)/scan_map_open.csv >> $(CHECK_BAD)/scan_map.log 2>&1
	@grep -q "^handoff_scan_map: FAIL" $(CHECK_BAD)/scan_map.log
	@echo "checks-bad: chain ends of a stitched cluster with a gate on a row end and on an output register"
	@$(MAKE) --no-print-directory check-chain-ends-bad > $(CHECK_BAD)/chain_ends.log 2>&1
	@echo "checks-bad: hand-off scan map of a stitched cluster with a shared register on column 2's clock"
	@LEVEL=rdc_cluster $(OPENROAD) -python -exit tests/cases/scan_map_faults.py $(CLUSTER)/3_scan/3_scan.odb \
	  $(CHECK_BAD)/scan_map_phase.odb phase > $(CHECK_BAD)/scan_map_phase.log 2>&1
	@! LEVEL=rdc_cluster $(OPENROAD) -python -exit scripts/handoff_scan_map.py $(CHECK_BAD)/scan_map_phase.odb \
	  $(CHECK_BAD)/scan_map_phase.csv $(TILE)/3_scan/scan_map.csv >> $(CHECK_BAD)/scan_map_phase.log 2>&1
	@grep -q "^handoff_scan_map: FAIL chain 0: no lockup latch between .*(shift_phase0, clk) and .*(shift_phase2, clk)" \
	  $(CHECK_BAD)/scan_map_phase.log
	@echo "checks-bad: PASS, every own check failed on its bad input"
