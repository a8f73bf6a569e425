# Implementation flow through placement

OPENROAD ?= openroad
YOSYS ?= yosys
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
FLOW_HOME ?= /opt/orfs/flow
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
IMAGE_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

TILE := build/rdc_tile
CLUSTER := build/rdc_cluster
design_files = designs/$(1).json $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
FLOW_COMMON := flow/common.tcl
REPORT_SCRIPTS := flow/report.tcl scripts/layout_image.py
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/pdn.tcl scripts/flow_db.py scripts/insert_scan.py \
  scripts/place_macros.py scripts/place_pins.py

.PHONY: synth-tile floorplan-tile place-tile views-tile synth-cluster floorplan-cluster place-cluster \
  ir-grid-cluster ci-flow check-floorplan check-floorplan-bad flow-force
.DELETE_ON_ERROR:

synth-tile: $(TILE)/1_synth/rdc_tile.v
floorplan-tile: $(TILE)/2_floorplan/2_floorplan.odb
place-tile: $(TILE)/3_place/figures.txt
views-tile: $(TILE)/views/rdc_tile.lef
synth-cluster: $(CLUSTER)/1_synth/rdc_cluster.v
floorplan-cluster: $(CLUSTER)/2_floorplan/2_floorplan.odb
place-cluster: $(CLUSTER)/3_place/figures.txt

# Stage stamps
# A stamp holds the hashes of a stage's inputs and is rewritten only when one
# of them changes, so stages redo on content and never on file dates.
define write_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out flow-force,$^) > $@.new
	@$(OPENROAD) -version >> $@.new
	@$(YOSYS) -V >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(@D) changed"; fi
endef

# Run one step of a level, logged beside its results, and show its own report lines
# $(1) level, $(2) command, $(3) log
define flow_step
	@echo "flow: $(1) $(2)"
	@LEVEL=$(1) $(2) > $(3) 2>&1 || { tail -25 $(3); echo "flow: $(1) failed, see $(3)"; exit 1; }
	@grep -E '^[a-z_]+: ' $(3) | grep -v '^flow:' || true
endef

flow-force:

# Tile synthesis
$(TILE)/1_synth/stamp: $(call design_files,rdc_tile) flow/synth.tcl flow/rdc_tile.cfg.tcl $(FLOW_COMMON) flow-force
	$(write_stamp)

$(TILE)/1_synth/rdc_tile.v: $(TILE)/1_synth/stamp
	$(call flow_step,rdc_tile,$(YOSYS) -c flow/synth.tcl,$(@D)/synth.log)

# Tile floorplan, scan flip-flops, SRAMs, pins and grid
$(TILE)/2_floorplan/stamp: $(TILE)/1_synth/rdc_tile.v constraints/rdc_tile.sdc flow/rdc_tile.cfg.tcl \
  $(FLOORPLAN_SCRIPTS) $(FLOW_COMMON) flow-force
	$(write_stamp)

$(TILE)/2_floorplan/2_floorplan.odb: $(TILE)/2_floorplan/stamp
	$(call flow_step,rdc_tile,$(OPENROAD) -no_init -exit flow/floorplan.tcl,$(@D)/2_1_floorplan.log)
	$(call flow_step,rdc_tile,$(OPENROAD) -python -exit scripts/insert_scan.py $(@D)/2_1_floorplan.odb $(@D)/2_2_scan.odb,$(@D)/2_2_scan.log)
	$(call flow_step,rdc_tile,$(OPENROAD) -python -exit scripts/place_macros.py $(@D)/2_2_scan.odb $(@D)/2_3_macros.odb,$(@D)/2_3_macros.log)
	$(call flow_step,rdc_tile,$(OPENROAD) -python -exit scripts/place_pins.py $(@D)/2_3_macros.odb $(@D)/2_4_pins.odb,$(@D)/2_4_pins.log)
	$(call flow_step,rdc_tile,$(OPENROAD) -no_init -exit flow/pdn.tcl,$(@D)/2_5_pdn.log)

# Tile placement
$(TILE)/3_place/stamp: $(TILE)/2_floorplan/2_floorplan.odb constraints/rdc_tile.sdc flow/rdc_tile.cfg.tcl \
  flow/place.tcl $(FLOW_COMMON) flow-force
	$(write_stamp)

$(TILE)/3_place/3_place.odb: $(TILE)/3_place/stamp
	$(call flow_step,rdc_tile,$(OPENROAD) -no_init -exit flow/place.tcl,$(@D)/3_1_place.log)

# Tile placement report and picture
$(TILE)/3_place/report.stamp: $(TILE)/3_place/3_place.odb constraints/rdc_tile.sdc flow/rdc_tile.cfg.tcl \
  $(REPORT_SCRIPTS) $(FLOW_COMMON) flow-force
	$(write_stamp)

$(TILE)/3_place/figures.txt: $(TILE)/3_place/report.stamp
	$(call flow_step,rdc_tile,$(OPENROAD) -no_init -exit flow/report.tcl,$(@D)/3_2_report.log)
	@grep -E '^Total ' $(@D)/3_2_report.log | sed 's/^Total */report: routing demand and overflow  /'
	$(call flow_step,rdc_tile,$(KLAYOUT_PYTHON) scripts/layout_image.py $(@D)/3_place.def $(@D)/rdc_tile.png $(IMAGE_LEFS) $(ASAP7_LEF)/fakeram7_256x32.lef,$(@D)/3_3_image.log)

# Floorplan and scan check of the placed tile
check-floorplan: $(TILE)/3_place/figures.txt
	@LEVEL=rdc_tile $(OPENROAD) -python -exit scripts/check_floorplan.py $(TILE)/3_place/3_place.odb 2>&1 | grep '^check_floorplan:'; \
	  test $${PIPESTATUS[0]} -eq 0

# The check must report a turned SRAM and a misplaced pin
check-floorplan-bad: $(TILE)/3_place/3_place.odb
	@mkdir -p $(TILE)/check_bad
	@LEVEL=rdc_tile $(OPENROAD) -python -exit tests/cases/floorplan_bad.py $< $(TILE)/check_bad/bad.odb \
	  > $(TILE)/check_bad/edit.log 2>&1 || { cat $(TILE)/check_bad/edit.log; exit 1; }
	@grep '^floorplan_bad:' $(TILE)/check_bad/edit.log
	@if LEVEL=rdc_tile $(OPENROAD) -python -exit scripts/check_floorplan.py $(TILE)/check_bad/bad.odb \
	  > $(TILE)/check_bad/check.log 2>&1; then echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; fi
	@grep '^check_floorplan:' $(TILE)/check_bad/check.log
	@while read -r expected; do \
	  grep -q "MISS $$expected" $(TILE)/check_bad/check.log || { echo "check-floorplan-bad: no miss '$$expected'"; exit 1; }; \
	done < tests/cases/floorplan_bad.expected
	@echo "check-floorplan-bad: PASS, the check failed on the bad floorplan as expected"

# Tile views for the cluster, one corner a session
$(TILE)/views/stamp: $(TILE)/3_place/3_place.odb constraints/rdc_tile.sdc flow/rdc_tile.cfg.tcl flow/views.tcl \
  $(FLOW_COMMON) flow-force
	$(write_stamp)

$(TILE)/views/rdc_tile.lef: $(TILE)/views/stamp
	$(call flow_step,rdc_tile,env CORNER=SS $(OPENROAD) -no_init -exit flow/views.tcl,$(@D)/views_SS.log)
	$(call flow_step,rdc_tile,env CORNER=TT $(OPENROAD) -no_init -exit flow/views.tcl,$(@D)/views_TT.log)
	$(call flow_step,rdc_tile,env CORNER=FF $(OPENROAD) -no_init -exit flow/views.tcl,$(@D)/views_FF.log)

# Cluster synthesis, with the tile as a black box
$(CLUSTER)/1_synth/stamp: $(call design_files,rdc_cluster) flow/synth.tcl flow/rdc_cluster.cfg.tcl $(FLOW_COMMON) flow-force
	$(write_stamp)

$(CLUSTER)/1_synth/rdc_cluster.v: $(CLUSTER)/1_synth/stamp
	$(call flow_step,rdc_cluster,$(YOSYS) -c flow/synth.tcl,$(@D)/synth.log)

# Cluster floorplan, tiles, pins and grid
$(CLUSTER)/2_floorplan/stamp: $(CLUSTER)/1_synth/rdc_cluster.v $(TILE)/views/rdc_tile.lef constraints/rdc_cluster.sdc \
  flow/rdc_cluster.cfg.tcl $(FLOORPLAN_SCRIPTS) $(FLOW_COMMON) flow-force
	$(write_stamp)

$(CLUSTER)/2_floorplan/2_floorplan.odb: $(CLUSTER)/2_floorplan/stamp
	$(call flow_step,rdc_cluster,$(OPENROAD) -no_init -exit flow/floorplan.tcl,$(@D)/2_1_floorplan.log)
	$(call flow_step,rdc_cluster,$(OPENROAD) -python -exit scripts/insert_scan.py $(@D)/2_1_floorplan.odb $(@D)/2_2_scan.odb,$(@D)/2_2_scan.log)
	$(call flow_step,rdc_cluster,$(OPENROAD) -python -exit scripts/place_macros.py $(@D)/2_2_scan.odb $(@D)/2_3_macros.odb,$(@D)/2_3_macros.log)
	$(call flow_step,rdc_cluster,$(OPENROAD) -python -exit scripts/place_pins.py $(@D)/2_3_macros.odb $(@D)/2_4_pins.odb,$(@D)/2_4_pins.log)
	$(call flow_step,rdc_cluster,$(OPENROAD) -no_init -exit flow/pdn.tcl,$(@D)/2_5_pdn.log)

# Grid-only drop at the estimated current, ahead of the cluster placement
ir-grid-cluster: $(CLUSTER)/2_floorplan/2_floorplan.odb flow/ir_grid.tcl
	$(call flow_step,rdc_cluster,$(OPENROAD) -no_init -exit flow/ir_grid.tcl,$(CLUSTER)/ir_grid.log)
	@grep -E '^(Net|Worstcase IR drop|Percentage drop)' $(CLUSTER)/ir_grid.log | sed 's/^/ir_grid: /'

# Cluster placement
$(CLUSTER)/3_place/stamp: $(CLUSTER)/2_floorplan/2_floorplan.odb constraints/rdc_cluster.sdc flow/rdc_cluster.cfg.tcl \
  flow/place.tcl $(FLOW_COMMON) flow-force
	$(write_stamp)

$(CLUSTER)/3_place/3_place.odb: $(CLUSTER)/3_place/stamp
	$(call flow_step,rdc_cluster,$(OPENROAD) -no_init -exit flow/place.tcl,$(@D)/3_1_place.log)

# Cluster placement report and picture
$(CLUSTER)/3_place/report.stamp: $(CLUSTER)/3_place/3_place.odb constraints/rdc_cluster.sdc flow/rdc_cluster.cfg.tcl \
  $(REPORT_SCRIPTS) $(FLOW_COMMON) flow-force
	$(write_stamp)

$(CLUSTER)/3_place/figures.txt: $(CLUSTER)/3_place/report.stamp
	$(call flow_step,rdc_cluster,$(OPENROAD) -no_init -exit flow/report.tcl,$(@D)/3_2_report.log)
	@grep -E '^Total ' $(@D)/3_2_report.log | sed 's/^Total */report: routing demand and overflow  /'
	$(call flow_step,rdc_cluster,$(KLAYOUT_PYTHON) scripts/layout_image.py $(@D)/3_place.def $(@D)/rdc_cluster.png $(IMAGE_LEFS) $(TILE)/views/rdc_tile.lef,$(@D)/3_3_image.log)

# Continuous integration: the tile through global placement
# It fails on an unconstrained endpoint or an unconnected supply (in the
# report step), on a constraint that matches nothing, and on an illegal macro.
ci-flow: $(TILE)/3_place/figures.txt check-floorplan check-floorplan-bad
	@echo "ci-flow: constraints that match nothing"
	@if grep -h -E 'STA-0(349|351|354|361|363|366)' $(TILE)/2_floorplan/*.log $(TILE)/3_place/*.log; then \
	  echo "ci-flow: FAIL, a constraint matches nothing"; exit 1; fi
	@grep -h '^report: ' $(TILE)/3_place/3_2_report.log
	@echo "ci-flow: PASS"
