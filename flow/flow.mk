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
settings = flow/$(1).cfg.tcl $(foreach stage,$(2),flow/$(1)/$(stage).cfg.tcl)

# Clock tree scripts beside flow/cts.tcl, and the database that holds the strip regions
cts_scripts_rdc_cluster := flow/cts_structure.tcl flow/cts_trunk.tcl flow/hold.tcl build/rdc_cluster/3_scan/chain_ends.txt
cts_regions = $(addprefix build/$(1)/,$(shell sed -n 's/^set cts_region_source //p' flow/$(1)/cts.cfg.tcl))

# Hold repair sessions after the tree, each one mode at one corner
hold_sessions = $(shell sed -n 's/^set cts_hold_sessions {\(.*\)}/\1/p' flow/$(1)/cts.cfg.tcl)

# Timing views of the macros that a level's timing stages read
timing_views_rdc_tile :=
timing_views_rdc_cluster := $(foreach role,slow typical fast,build/rdc_tile/views/rdc_tile_$(role).lib)
REPORT_SCRIPTS := flow/report.tcl scripts/layout_image.py
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/pdn.tcl scripts/flow_db.py scripts/insert_scan.py \
  scripts/place_macros.py scripts/place_pins.py

.PHONY: synth-tile floorplan-tile place-tile scan-tile cts-tile route-tile final-tile views-tile synth-cluster floorplan-cluster place-cluster scan-cluster cts-cluster route-cluster final-cluster picture-cluster \
  ir-grid-cluster ci-flow check-floorplan check-floorplan-bad check-chain-ends-bad flow-force
.DELETE_ON_ERROR:

synth-tile: $(TILE)/1_synth/rdc_tile.v
floorplan-tile: $(TILE)/2_floorplan/2_floorplan.odb
place-tile: $(TILE)/3_place/figures.txt
views-tile: $(TILE)/views/rdc_tile.lef
scan-tile: $(TILE)/3_scan/3_scan.odb
cts-tile: $(TILE)/4_cts/4_cts.odb
route-tile: $(TILE)/5_route/5_route.odb
final-tile: $(TILE)/final/rdc_tile.gds
synth-cluster: $(CLUSTER)/1_synth/rdc_cluster.v
floorplan-cluster: $(CLUSTER)/2_floorplan/2_floorplan.odb
place-cluster: $(CLUSTER)/3_place/figures.txt
scan-cluster: $(CLUSTER)/3_scan/3_scan.odb
cts-cluster: $(CLUSTER)/4_cts/4_cts.odb
route-cluster: $(CLUSTER)/5_route/5_route.odb
final-cluster: $(CLUSTER)/final/rdc_cluster.gds

# Stream a level's GDS from its final DEF
# The layout technology is written at run time beside the DEF, since KLayout
# finds the LEF files relative to it. The SRAM views have no layout, so their
# cells stay empty. $(1) level, $(2) macro LEFs, $(3) macro GDS
CELL_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
define stream_gds
	@echo "flow: $(1) GDS"
	@$(KLAYOUT_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(abspath $(IMAGE_LEFS) $(2)) --reference-dir $(@D) > $(@D)/6_2_gds.log 2>&1
	@GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=$(1) -rd in_def=$(@D)/$(1).def \
	  -rd in_files="$(CELL_GDS) $(3)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(@D)/6_2_gds.log 2>&1 || { tail -20 $(@D)/6_2_gds.log; rm -f $@; exit 1; }
	@grep -E '^\[(INFO|WARNING|ERROR)\]' $(@D)/6_2_gds.log | grep -v "^\[INFO\] '" | tail -5
endef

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
$(TILE)/1_synth/stamp: $(call design_files,rdc_tile) flow/synth.tcl $(call settings,rdc_tile,synth) $(FLOW_COMMON) flow-force
	$(write_stamp)

$(TILE)/1_synth/rdc_tile.v: $(TILE)/1_synth/stamp
	$(call flow_step,rdc_tile,$(YOSYS) -c flow/synth.tcl,$(@D)/synth.log)

# Tile floorplan, scan flip-flops, SRAMs, pins and grid
$(TILE)/2_floorplan/stamp: $(TILE)/1_synth/rdc_tile.v constraints/rdc_tile.sdc $(call settings,rdc_tile,floorplan) \
  $(FLOORPLAN_SCRIPTS) $(FLOW_COMMON) flow-force
	$(write_stamp)

$(TILE)/2_floorplan/2_floorplan.odb: $(TILE)/2_floorplan/stamp
	$(call flow_step,rdc_tile,$(OPENROAD) -no_init -exit flow/floorplan.tcl,$(@D)/2_1_floorplan.log)
	$(call flow_step,rdc_tile,$(OPENROAD) -python -exit scripts/insert_scan.py $(@D)/2_1_floorplan.odb $(@D)/2_2_scan.odb,$(@D)/2_2_scan.log)
	$(call flow_step,rdc_tile,$(OPENROAD) -python -exit scripts/place_macros.py $(@D)/2_2_scan.odb $(@D)/2_3_macros.odb,$(@D)/2_3_macros.log)
	$(call flow_step,rdc_tile,$(OPENROAD) -python -exit scripts/place_pins.py $(@D)/2_3_macros.odb $(@D)/2_4_pins.odb,$(@D)/2_4_pins.log)
	$(call flow_step,rdc_tile,$(OPENROAD) -no_init -exit flow/pdn.tcl,$(@D)/2_5_pdn.log)

# Tile placement
$(TILE)/3_place/stamp: $(TILE)/2_floorplan/2_floorplan.odb constraints/rdc_tile.sdc $(call settings,rdc_tile,place) \
  flow/place.tcl $(FLOW_COMMON) flow-force
	$(write_stamp)

$(TILE)/3_place/3_place.odb: $(TILE)/3_place/stamp
	$(call flow_step,rdc_tile,$(OPENROAD) -no_init -exit flow/place.tcl,$(@D)/3_1_place.log)

# Tile placement report and picture
$(TILE)/3_place/report.stamp: $(TILE)/3_place/3_place.odb constraints/rdc_tile.sdc $(call settings,rdc_tile,place) \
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

# Detailed route of each level
# The cluster routes until clean, then repairs the routed database
# in one session a mode and fills the rows after it.
detail_scripts_rdc_tile := flow/detail_route.tcl
detail_scripts_rdc_cluster := flow/route_to_clean.tcl
eco_scripts_rdc_cluster := flow/route_extract.tcl flow/route_eco.tcl flow/route_eco_detail.tcl flow/fill.tcl
eco_sessions = $(shell sed -n 's/^set route_eco_sessions {\(.*\)}/\1/p' flow/$(1)/route.cfg.tcl)

# Repair the routed database, one session a mode, route it, then fill
# Each session reads the parasitics extracted after the one before.
define route_eco
	@cp $(@D)/5_2_routed.odb $(@D)/5_3_eco.odb
	@for session in $(call eco_sessions,$(1)); do \
	  log=$(@D)/5_3_eco_$${session//[\/+]/_}.log; \
	  echo "flow: $(1) repair on the routed database in $$session"; \
	  { LEVEL=$(1) $(OPENROAD) -no_init -exit flow/route_extract.tcl && \
	    LEVEL=$(1) ECO_SESSION=$$session $(OPENROAD) -no_init -exit flow/route_eco.tcl; } > $$log 2>&1 || \
	    { tail -25 $$log; echo "flow: $(1) failed, see $$log"; exit 1; }; \
	  grep -E '^[a-z_]+: ' $$log | grep -v '^flow:' || true; \
	done
	$(call flow_step,$(1),$(OPENROAD) -no_init -exit flow/route_eco_detail.tcl,$(@D)/5_3_eco_route.log)
	$(call flow_step,$(1),$(OPENROAD) -no_init -exit flow/fill.tcl,$(@D)/5_4_fill.log)
endef

# Route fixes in the cluster's final stage, ahead of the Vt swap
# They straighten the links between the tile rows and move the M7 crossings
# of the tiles off the ends of the supply straps.
final_steps_rdc_cluster := scripts/straighten_links.py scripts/clear_strap_ends.py
final_scripts_rdc_cluster := $(final_steps_rdc_cluster) scripts/wire_shapes.py scripts/flow_db.py

# Back end of a level: scan chains, clock tree, routing, Vt swap, final views and GDS
# $(1) level, $(2) its build folder, $(3) the tile's scan map for the
# cluster's chains, $(4) macro LEFs and $(5) macro GDS for the stream
define back_end
$(2)/3_scan/stamp: $(2)/3_place/3_place.odb $$(call settings,$(1),floorplan checks) scripts/stitch_scan.py \
  scripts/scan_map.py scripts/flow_db.py $(3) $$(FLOW_COMMON) flow-force
	$$(write_stamp)

$(2)/3_scan/3_scan.odb: $(2)/3_scan/stamp
	$$(call flow_step,$(1),$$(OPENROAD) -python -exit scripts/stitch_scan.py $(2)/3_place/3_place.odb $$@ $(3),$$(@D)/3_1_stitch.log)
	$$(call flow_step,$(1),$$(OPENROAD) -python -exit scripts/scan_map.py $$@ $$(@D)/scan_map.csv $(3),$$(@D)/3_2_map.log)

$(2)/4_cts/stamp: $(2)/$$(shell sed -n 's/^set cts_source //p' flow/$(1)/cts.cfg.tcl) constraints/$(1).sdc \
  $$(call settings,$(1),cts) flow/cts.tcl $$(cts_scripts_$(1)) $$(call cts_regions,$(1)) $$(timing_views_$(1)) $$(FLOW_COMMON) flow-force
	$$(write_stamp)

$(2)/4_cts/4_cts.odb: $(2)/4_cts/stamp
	$$(call flow_step,$(1),$$(OPENROAD) -no_init -exit flow/cts.tcl,$$(@D)/4_1_cts.log)
	@for session in $$(call hold_sessions,$(1)); do \
	  log=$$(@D)/4_2_hold_$$$${session/\//_}.log; \
	  echo "flow: $(1) hold repair in $$$$session"; \
	  LEVEL=$(1) HOLD_SESSION=$$$$session $$(OPENROAD) -no_init -exit flow/hold.tcl > $$$$log 2>&1 || \
	    { tail -25 $$$$log; echo "flow: $(1) failed, see $$$$log"; exit 1; }; \
	  grep -E '^[a-z_]+: ' $$$$log | grep -v '^flow:' || true; \
	done

$(2)/5_route/stamp: $(2)/4_cts/4_cts.odb constraints/$(1).sdc $$(call settings,$(1),route) flow/global_route.tcl \
  $$(timing_views_$(1)) $$(FLOW_COMMON) flow-force
	$$(write_stamp)

$(2)/5_route/5_1_global.odb: $(2)/5_route/stamp
	$$(call flow_step,$(1),$$(OPENROAD) -no_init -exit flow/global_route.tcl,$$(@D)/5_1_global.log)

$(2)/5_route/detail.stamp: $(2)/5_route/5_1_global.odb $$(call settings,$(1),route) $$(detail_scripts_$(1)) \
  $$(FLOW_COMMON) flow-force
	$$(write_stamp)

# A level with repair sessions on the routed database (the cluster) gets
# the routed database from this step and repairs it in a stage of its own
# below, so that a change to the repair does not route again.
$(2)/5_route/$(if $(call eco_sessions,$(1)),5_2_routed.odb,5_route.odb): $(2)/5_route/detail.stamp
	$$(call flow_step,$(1),$$(OPENROAD) -no_init -exit $$(firstword $$(detail_scripts_$(1))),$$(@D)/5_2_detail.log)

$(2)/final/stamp: $(2)/5_route/5_route.odb constraints/$(1).sdc $$(call settings,$(1),route eco) flow/final.tcl \
  flow/eco.tcl $$(final_scripts_$(1)) $$(timing_views_$(1)) $$(FLOW_COMMON) flow-force
	$$(write_stamp)

$(2)/final/$(1).odb: $(2)/final/stamp
	$$(call flow_step,$(1),$$(OPENROAD) -no_init -exit flow/final.tcl,$$(@D)/6_1_final.log)
	@for script in $(final_steps_$(1)); do \
	  log=$$(@D)/6_1_$$$$(basename $$$$script .py).log; \
	  echo "flow: $(1) $$$$script"; \
	  LEVEL=$(1) $$(OPENROAD) -python -exit $$$$script $$@ $$(@D) > $$$$log 2>&1 || \
	    { tail -25 $$$$log; echo "flow: $(1) failed, see $$$$log"; exit 1; }; \
	  grep -E '^[a-z_]+: ' $$$$log | grep -v '^flow:' || true; \
	done
	$$(call flow_step,$(1),$$(OPENROAD) -no_init -exit flow/eco.tcl,$$(@D)/6_2_eco.log)
	$$(call flow_step,$(1),$$(OPENROAD) -python -exit scripts/scan_map.py $$@ $$(@D)/$(1).scan_map.csv $(3),$$(@D)/6_3_map.log)

$(2)/final/$(1).gds: $(2)/final/$(1).odb $(5)
	$$(call stream_gds,$(1),$(4),$(5))
endef

$(eval $(call back_end,rdc_tile,$(TILE),,$(ASAP7_LEF)/fakeram7_256x32.lef,))

# Cluster repair on the routed database, one session a mode, and fill
$(CLUSTER)/5_route/eco.stamp: $(CLUSTER)/5_route/5_2_routed.odb constraints/rdc_cluster.sdc \
  $(call settings,rdc_cluster,route eco) $(eco_scripts_rdc_cluster) $(timing_views_rdc_cluster) $(FLOW_COMMON) flow-force
	$(write_stamp)

$(CLUSTER)/5_route/5_route.odb: $(CLUSTER)/5_route/eco.stamp
	$(call route_eco,rdc_cluster)
$(eval $(call back_end,rdc_cluster,$(CLUSTER),$(TILE)/3_scan/scan_map.csv,$(ASAP7_LEF)/fakeram7_256x32.lef $(TILE)/views/rdc_tile.lef,$(TILE)/final/rdc_tile.gds))

# Tile views for the cluster, one corner a session
# They come from the database that the view settings name.
TILE_VIEW_SOURCE := $(shell sed -n 's/^set view_source //p' flow/rdc_tile/views.cfg.tcl)
$(TILE)/views/stamp: $(TILE)/$(TILE_VIEW_SOURCE) constraints/rdc_tile.sdc $(call settings,rdc_tile,views) flow/views.tcl \
  $(FLOW_COMMON) flow-force
	$(write_stamp)

$(TILE)/views/rdc_tile.lef: $(TILE)/views/stamp
	$(call flow_step,rdc_tile,env CORNER=SS $(OPENROAD) -no_init -exit flow/views.tcl,$(@D)/views_SS.log)
	$(call flow_step,rdc_tile,env CORNER=TT $(OPENROAD) -no_init -exit flow/views.tcl,$(@D)/views_TT.log)
	$(call flow_step,rdc_tile,env CORNER=FF $(OPENROAD) -no_init -exit flow/views.tcl,$(@D)/views_FF.log)

# Files that a step writes beside its target
$(timing_views_rdc_cluster): $(TILE)/views/rdc_tile.lef ;
$(TILE)/3_scan/scan_map.csv: $(TILE)/3_scan/3_scan.odb ;

# Proof of the chain-end exception in the cluster constraints
# The tree stage waits for it, so that a stitch which lets a row end reach
# anything but its output register and port stops the flow.
$(CLUSTER)/3_scan/chain_ends.txt: $(CLUSTER)/3_scan/3_scan.odb scripts/check_chain_ends.py
	@LEVEL=rdc_cluster $(OPENROAD) -python -exit scripts/check_chain_ends.py $< > $@.log 2>&1 || \
	  { grep '^check_chain_ends:' $@.log; rm -f $@; exit 1; }
	@grep '^check_chain_ends:' $@.log | tee $@

# The check must report a row end and an output register that feed a gate
check-chain-ends-bad: $(CLUSTER)/3_scan/3_scan.odb
	@mkdir -p $(CLUSTER)/check_bad
	@LEVEL=rdc_cluster $(OPENROAD) -python -exit tests/cases/chain_ends_bad.py $< $(CLUSTER)/check_bad/bad.odb \
	  > $(CLUSTER)/check_bad/edit.log 2>&1 || { cat $(CLUSTER)/check_bad/edit.log; exit 1; }
	@grep '^chain_ends_bad:' $(CLUSTER)/check_bad/edit.log
	@if LEVEL=rdc_cluster $(OPENROAD) -python -exit scripts/check_chain_ends.py $(CLUSTER)/check_bad/bad.odb \
	  > $(CLUSTER)/check_bad/check.log 2>&1; then echo "check-chain-ends-bad: the check passed a bad stitch"; exit 1; fi
	@grep '^check_chain_ends:' $(CLUSTER)/check_bad/check.log
	@test $$(grep -c '^check_chain_ends: MISS' $(CLUSTER)/check_bad/check.log) -eq 2 || \
	  { echo "check-chain-ends-bad: not both misses reported"; exit 1; }
	@echo "check-chain-ends-bad: PASS, the check failed on the bad stitch as expected"

# Cluster synthesis, with the tile as a black box
$(CLUSTER)/1_synth/stamp: $(call design_files,rdc_cluster) flow/synth.tcl $(call settings,rdc_cluster,synth) $(FLOW_COMMON) flow-force
	$(write_stamp)

$(CLUSTER)/1_synth/rdc_cluster.v: $(CLUSTER)/1_synth/stamp
	$(call flow_step,rdc_cluster,$(YOSYS) -c flow/synth.tcl,$(@D)/synth.log)

# Cluster floorplan, tiles, pins and grid
$(CLUSTER)/2_floorplan/stamp: $(CLUSTER)/1_synth/rdc_cluster.v $(TILE)/views/rdc_tile.lef constraints/rdc_cluster.sdc \
  $(call settings,rdc_cluster,floorplan) $(FLOORPLAN_SCRIPTS) scripts/place_regions.py $(FLOW_COMMON) flow-force
	$(write_stamp)

$(CLUSTER)/2_floorplan/2_floorplan.odb: $(CLUSTER)/2_floorplan/stamp
	$(call flow_step,rdc_cluster,$(OPENROAD) -no_init -exit flow/floorplan.tcl,$(@D)/2_1_floorplan.log)
	$(call flow_step,rdc_cluster,$(OPENROAD) -python -exit scripts/insert_scan.py $(@D)/2_1_floorplan.odb $(@D)/2_2_scan.odb,$(@D)/2_2_scan.log)
	$(call flow_step,rdc_cluster,$(OPENROAD) -python -exit scripts/place_macros.py $(@D)/2_2_scan.odb $(@D)/2_3_macros.odb,$(@D)/2_3_macros.log)
	$(call flow_step,rdc_cluster,$(OPENROAD) -python -exit scripts/place_pins.py $(@D)/2_3_macros.odb $(@D)/2_4_pins.odb,$(@D)/2_4_pins.log)
	$(call flow_step,rdc_cluster,$(OPENROAD) -no_init -exit flow/pdn.tcl,$(@D)/2_5_pdn.log)
	$(call flow_step,rdc_cluster,$(OPENROAD) -python -exit scripts/place_regions.py $@ $@,$(@D)/2_6_regions.log)

# Grid-only drop at the estimated current, ahead of the cluster placement
ir-grid-cluster: $(CLUSTER)/2_floorplan/2_floorplan.odb flow/ir_grid.tcl
	$(call flow_step,rdc_cluster,$(OPENROAD) -no_init -exit flow/ir_grid.tcl,$(CLUSTER)/ir_grid.log)
	@grep -E '^(Net|Worstcase IR drop|Percentage drop)' $(CLUSTER)/ir_grid.log | sed 's/^/ir_grid: /'

# Cluster placement
$(CLUSTER)/3_place/stamp: $(CLUSTER)/2_floorplan/2_floorplan.odb constraints/rdc_cluster.sdc $(call settings,rdc_cluster,place) \
  $(timing_views_rdc_cluster) flow/place.tcl $(FLOW_COMMON) flow-force
	$(write_stamp)

$(CLUSTER)/3_place/3_place.odb: $(CLUSTER)/3_place/stamp
	$(call flow_step,rdc_cluster,$(OPENROAD) -no_init -exit flow/place.tcl,$(@D)/3_1_place.log)

# Cluster placement report and picture
$(CLUSTER)/3_place/report.stamp: $(CLUSTER)/3_place/3_place.odb constraints/rdc_cluster.sdc $(call settings,rdc_cluster,place) \
  $(timing_views_rdc_cluster) $(REPORT_SCRIPTS) $(FLOW_COMMON) flow-force
	$(write_stamp)

$(CLUSTER)/3_place/figures.txt: $(CLUSTER)/3_place/report.stamp
	$(call flow_step,rdc_cluster,$(OPENROAD) -no_init -exit flow/report.tcl,$(@D)/3_2_report.log)
	@grep -E '^Total ' $(@D)/3_2_report.log | sed 's/^Total */report: routing demand and overflow  /'
	$(call flow_step,rdc_cluster,$(KLAYOUT_PYTHON) scripts/layout_image.py $(@D)/3_place.def $(@D)/rdc_cluster.png $(IMAGE_LEFS) $(TILE)/views/rdc_tile.lef,$(@D)/3_3_image.log)

# Routed cluster picture with the strip's regions and the clock trunk
# The global placement lifts the regions, so their boxes come from the floorplan.
$(CLUSTER)/final/rdc_cluster.png: $(CLUSTER)/final/rdc_cluster.odb $(CLUSTER)/2_floorplan/2_floorplan.odb \
  scripts/region_boxes.py scripts/layout_image.py
	$(call flow_step,rdc_cluster,$(OPENROAD) -python -exit scripts/region_boxes.py $(CLUSTER)/2_floorplan/2_floorplan.odb $(@D)/regions.txt,$(@D)/6_4_regions.log)
	$(call flow_step,rdc_cluster,$(KLAYOUT_PYTHON) scripts/layout_image.py $(@D)/rdc_cluster.def $@ $(IMAGE_LEFS) $(TILE)/views/rdc_tile.lef --regions $(@D)/regions.txt --clock,$(@D)/6_5_image.log)

picture-cluster: $(CLUSTER)/final/rdc_cluster.png

# Continuous integration: the tile through global placement
# It fails on an unconstrained endpoint or an unconnected supply (in the
# report step), on a constraint that matches nothing, and on an illegal macro.
ci-flow: $(TILE)/3_place/figures.txt check-floorplan check-floorplan-bad
	@echo "ci-flow: constraints that match nothing"
	@if grep -h -E 'STA-0(349|351|354|361|363|366)' $(TILE)/2_floorplan/*.log $(TILE)/3_place/*.log; then \
	  echo "ci-flow: FAIL, a constraint matches nothing"; exit 1; fi
	@grep -h '^report: ' $(TILE)/3_place/3_2_report.log
	@echo "ci-flow: PASS"
