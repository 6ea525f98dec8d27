# Brenta-SMI physical flow

include config.mk

SHELL := /bin/bash
FLOW := $(ROOT)/flow
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/objects/stamps
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
ODB_PYTHON := openroad -python -no_splash -exit

.PHONY: all platform synth floorplan ci place cts grt route eco finish trunk_eco crossing_eco handoff clean FORCE
.DELETE_ON_ERROR:

all: place

# Record a stage's inputs by content; the stamp changes only when the hash does
define stamp
	@mkdir -p $(STAMPS)
	@{ echo "$(2)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one step with its log and runtime
define run
	@mkdir -p $(LOGS) $(BUILD)/reports $(BUILD)/objects
	@echo "flow: $(1) started"
	@start=$$(date +%s); ( $(2) ) > $(LOGS)/$(1).log 2>&1; status=$$?; \
	  echo "$(1) $$(( $$(date +%s) - start )) s exit $$status" | tee -a $(LOGS)/runtimes.txt; \
	  if [ $$status -ne 0 ]; then tail -n 30 $(LOGS)/$(1).log; exit $$status; fi
endef

# Platform
PLATFORM_SETTINGS := --kit $(KIT) --vt $(VT_LIST) --min-signal-pins $(PADDING_SIGNALS) --reserve-every $(RESERVE_EVERY)

$(STAMPS)/platform: FORCE
	$(call stamp,$(FLOW)/make_platform.py,$(PLATFORM_SETTINGS) $(KIT))

$(PLATFORM_OUT)/platform.tcl: $(STAMPS)/platform
	$(call run,0_platform,$(PYTHON) $(FLOW)/make_platform.py $(PLATFORM_SETTINGS) --out $(PLATFORM_OUT))

platform: $(PLATFORM_OUT)/platform.tcl

# Synthesis
$(STAMPS)/synth: FORCE
	$(call stamp,$(FLOW)/synth.tcl $(VERILOG_FILES),$(CLOCK_PERIOD_PS) $(ABC_SCRIPT))

$(BUILD)/1_synth.v: $(STAMPS)/synth $(PLATFORM_OUT)/platform.tcl
	$(call run,1_synth,yosys -c $(FLOW)/synth.tcl)
	$(call run,1_synth_count,$(ODB_PYTHON) $(FLOW)/area.py size --netlist $@ \
	  --report $(BUILD)/reports/synth_cells.txt --tcl $(BUILD)/objects/die.tcl)
	@grep " = " $(BUILD)/reports/synth_cells.txt

synth: $(BUILD)/1_synth.v

# Floorplan
$(STAMPS)/floorplan: FORCE
	$(call stamp,$(FLOW)/setup.tcl $(FLOW)/floorplan.tcl $(FLOW)/macros.py $(FLOW)/pins.py $(FLOW)/pdn.tcl $(FLOW)/area.py $(FLOW)/scan.py $(SDC_FILES),\
	  $(UTILIZATION) $(ASPECT) $(KEEPOUT_FRACTION) $(CORE_MARGIN) $(CHANNEL_WIDTH) $(ROW_GAP) $(TAP_DISTANCE))

$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.v $(STAMPS)/floorplan
	$(call run,2_1_floorplan,$(ODB_PYTHON) $(FLOW)/area.py size --netlist $< \
	  --report $(BUILD)/reports/synth_cells.txt --tcl $(BUILD)/objects/die.tcl && $(OPENROAD) $(FLOW)/floorplan.tcl)

$(BUILD)/2_2_macros.odb: $(BUILD)/2_1_floorplan.odb
	$(call run,2_2_macros,$(ODB_PYTHON) $(FLOW)/macros.py $< $@)

$(BUILD)/2_3_pins.odb: $(BUILD)/2_2_macros.odb
	$(call run,2_3_pins,$(ODB_PYTHON) $(FLOW)/pins.py $< $@)

$(BUILD)/2_4_pdn.odb: $(BUILD)/2_3_pins.odb
	$(call run,2_4_pdn,$(OPENROAD) $(FLOW)/pdn.tcl)

$(BUILD)/2_5_scan.odb: $(BUILD)/2_4_pdn.odb
	$(call run,2_5_scan,$(ODB_PYTHON) $(FLOW)/scan.py swap $< $@)

floorplan: $(BUILD)/2_5_scan.odb

# Placement
$(STAMPS)/gpl: FORCE
	$(call stamp,$(FLOW)/global_place.tcl,$(PLACE_DENSITY))

$(STAMPS)/stitch: FORCE
	$(call stamp,$(FLOW)/scan.py,)

$(STAMPS)/regions: FORCE
	$(call stamp,$(FLOW)/regions.py,)

$(STAMPS)/place: FORCE
	$(call stamp,$(FLOW)/place.tcl,$(SETUP_MARGIN))

$(BUILD)/3_0_regions.odb: $(BUILD)/2_5_scan.odb $(STAMPS)/regions
	$(call run,3_0_regions,$(ODB_PYTHON) $(FLOW)/regions.py $< $@)

$(BUILD)/3_1_gpl.odb: $(BUILD)/3_0_regions.odb $(STAMPS)/gpl
	$(call run,3_1_gpl,$(OPENROAD) $(FLOW)/global_place.tcl)

$(BUILD)/3_2_stitch.odb: $(BUILD)/3_1_gpl.odb $(STAMPS)/stitch
	$(call run,3_2_stitch,$(ODB_PYTHON) $(FLOW)/scan.py stitch $< $@ --chains $(BUILD)/scan_chains.txt)

$(BUILD)/3_place.odb: $(BUILD)/3_2_stitch.odb $(STAMPS)/place
	$(call run,3_3_place,$(OPENROAD) $(FLOW)/place.tcl)

$(BUILD)/reports/3_place.png: $(BUILD)/3_place.odb $(FLOW)/image.py
	$(call run,3_4_image,$(PYTHON) $(FLOW)/image.py $(PLATFORM_OUT)/platform.tcl $(BUILD)/3_place.def $@)

# Checks run apart from the stages so that a failed check keeps the database for study
ci: $(BUILD)/3_place.odb
	$(call run,3_5_checks,STAGE_DB=$(BUILD)/3_place.odb CHECK_LEGAL=1 $(OPENROAD) $(FLOW)/checks.tcl)

place: $(BUILD)/3_place.odb $(BUILD)/reports/3_place.png
	$(call run,3_5_area,$(ODB_PYTHON) $(FLOW)/area.py measure --db $< --report $(BUILD)/reports/3_place_area.txt)
	$(call run,3_5_checks,STAGE_DB=$< CHECK_LEGAL=1 $(OPENROAD) $(FLOW)/checks.tcl)

# Clock tree and routing
$(STAMPS)/cts: FORCE
	$(call stamp,$(FLOW)/cts.tcl,$(CTS_CORNERS))

$(STAMPS)/repair: FORCE
	$(call stamp,$(FLOW)/repair.tcl $(FLOW)/balance.tcl $(FLOW)/latency.tcl $(FLOW)/scan.py $(FLOW)/modes.tcl,$(CTS_CORNERS))

$(BUILD)/4_1_cts.odb: $(BUILD)/3_place.odb $(STAMPS)/cts
	$(call run,4_1_cts,CORNERS="$(CTS_CORNERS)" $(OPENROAD) $(FLOW)/cts.tcl)

$(BUILD)/4_2_reorder.odb: $(BUILD)/4_1_cts.odb $(STAMPS)/repair
	$(call run,4_2_reorder,$(ODB_PYTHON) $(FLOW)/scan.py reorder $< $@ --chains $(BUILD)/scan_chains.txt)

$(BUILD)/4_cts.odb: $(BUILD)/4_2_reorder.odb
	$(call run,4_3_repair,CORNERS="$(CTS_CORNERS)" $(OPENROAD) $(FLOW)/repair.tcl)
	$(call modes,4_3_cts,$@,)

cts: $(BUILD)/4_cts.odb

$(STAMPS)/grt: FORCE
	$(call stamp,$(FLOW)/global_route.tcl $(FLOW)/trunks.tcl $(FLOW)/modes.tcl,$(CTS_CORNERS))

$(STAMPS)/route: FORCE
	$(call stamp,$(FLOW)/route.tcl,$(DROUTE_END_ITER))

$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb $(STAMPS)/grt
	$(call run,5_1_grt,CORNERS="$(CTS_CORNERS)" $(OPENROAD) $(FLOW)/global_route.tcl)
	$(call modes,5_1_grt,$@,)

grt: $(BUILD)/5_1_grt.odb
	$(call run,5_1_maps,$(ODB_PYTHON) $(FLOW)/maps.py $< --congestion $(BUILD)/reports/5_1_congestion.png \
	  --table $(BUILD)/reports/5_1_layers.txt --density $(BUILD)/reports/5_1_density.png)

$(BUILD)/5_route.odb: $(BUILD)/5_1_grt.odb $(STAMPS)/route
	$(call run,5_2_route,$(OPENROAD) $(FLOW)/route.tcl)

route: $(BUILD)/5_route.odb
	$(call run,5_3_tracks,$(ODB_PYTHON) $(FLOW)/tracks.py $(PLATFORM_OUT)/platform.tcl $<)
	$(call run,5_3_markers,$(ODB_PYTHON) $(FLOW)/maps.py $< --markers $(BUILD)/reports/5_2_markers.png \
	  --report $(BUILD)/reports/5_2_route_drc.rpt)

# Time one database in both modes at both corners, one session each, as sign-off does
define modes
	@rm -f $(BUILD)/reports/$(1)_modes.txt
	$(call run,$(1)_func_SS,STAGE=$(1) STAGE_DB=$(2) $(3) MODE=func CORNERS=SS SDC_FILES=$(ROOT)/constraints/func.sdc $(OPENROAD) $(FLOW)/report_mode.tcl)
	$(call run,$(1)_func_FF,STAGE=$(1) STAGE_DB=$(2) $(3) MODE=func CORNERS=FF SDC_FILES=$(ROOT)/constraints/func.sdc $(OPENROAD) $(FLOW)/report_mode.tcl)
	$(call run,$(1)_shift_SS,STAGE=$(1) STAGE_DB=$(2) $(3) MODE=shift CORNERS=SS SDC_FILES=$(ROOT)/constraints/shift.sdc $(OPENROAD) $(FLOW)/report_mode.tcl)
	$(call run,$(1)_shift_FF,STAGE=$(1) STAGE_DB=$(2) $(3) MODE=shift CORNERS=FF SDC_FILES=$(ROOT)/constraints/shift.sdc $(OPENROAD) $(FLOW)/report_mode.tcl)
	@cat $(BUILD)/reports/$(1)_modes.txt
endef

# ECO on the routed database
$(STAMPS)/extract: FORCE
	$(call stamp,$(FLOW)/extract.tcl $(FLOW)/report_mode.tcl $(FLOW)/modes.tcl $(ROOT)/constraints/func.sdc $(ROOT)/constraints/shift.sdc,)

$(STAMPS)/eco: FORCE
	$(call stamp,$(FLOW)/eco.tcl $(FLOW)/modes.tcl,$(CTS_CORNERS) $(DROUTE_END_ITER))

$(BUILD)/5_route.spef: $(BUILD)/5_route.odb $(STAMPS)/extract
	$(call run,5_4_extract,STAGE_DB=$< SPEF=$@ $(OPENROAD) $(FLOW)/extract.tcl)
	$(call modes,5_4_route,$<,SPEF=$@)

$(BUILD)/5_eco.odb: $(BUILD)/5_route.spef $(STAMPS)/eco
	$(call run,5_5_eco,CORNERS="$(CTS_CORNERS)" SPEF=$< $(OPENROAD) $(FLOW)/eco.tcl)

$(BUILD)/5_eco.spef: $(BUILD)/5_eco.odb
	$(call run,5_6_extract,STAGE_DB=$< SPEF=$@ $(OPENROAD) $(FLOW)/extract.tcl)
	$(call modes,5_6_eco,$<,SPEF=$@)
	$(call run,5_7_tracks,$(ODB_PYTHON) $(FLOW)/tracks.py $(PLATFORM_OUT)/platform.tcl $<)

# Swap threshold voltage on the last failing paths of the routed block
$(STAMPS)/vt: FORCE
	$(call stamp,$(FLOW)/vt_swap.tcl $(FLOW)/footprint.tcl $(FLOW)/apply_swaps.py $(FLOW)/modes.tcl,$(CTS_CORNERS))

$(BUILD)/5_vt.odb: $(BUILD)/5_eco.spef $(STAMPS)/vt
	$(call run,5_8_vt,CORNERS="$(CTS_CORNERS)" SPEF=$< $(OPENROAD) $(FLOW)/vt_swap.tcl)
	$(call run,5_8_vt_apply,$(ODB_PYTHON) $(FLOW)/apply_swaps.py)
	$(call modes,5_8_vt,$@,SPEF=$<)

eco: $(BUILD)/5_vt.odb

$(STAMPS)/finish: FORCE
	$(call stamp,$(FLOW)/finish.tcl $(FLOW)/gds.py,)

$(BUILD)/6_final.odb: $(BUILD)/5_vt.odb $(STAMPS)/finish
	$(call run,6_finish,CORNERS="$(CTS_CORNERS)" $(OPENROAD) $(FLOW)/finish.tcl)

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	$(call run,6_gds,$(PYTHON) $(FLOW)/gds.py $(PLATFORM_OUT)/platform.tcl $(BUILD)/6_final.def $@)

finish: $(BUILD)/6_final.gds

# Metal-only ECO on the final database: every clock-trunk wire on M6 and M7 (release 1.3)
# TRUNK_ECO_REROUTE: which signal nets its signal step routes again, all (the default) or near.
# TRUNK_ECO_MARGIN: with all, the signal nets with a pin over this fraction of its slew or capacitance
# limit on release 1.2 keep their routes where they keep clear of the new trunk shapes
# (flow/trunk_margins.tcl); in r6b, which held none, pins from 60 to 85% of the limit rose by up to
# 24% at FF, and 0.75 leaves room for that.
# TRUNK_ECO_REPAIR: the signal nets with a pin over this fraction of a limit after the signal step
# are routed again by the repair step, with their global routes moved from M2 and M3 to M4 and M5.
# The clean step (flow/trunk_retry.sh clean) then routes the whole database once more with every net
# regular, so that the router applies its corner spacing rule against the wires that the signal and
# repair steps held as special wires, and writes 8_cleaned. The corners steps find the corner-spacing
# markers with a trunk net by the router's check of the whole die (corners_find), route the signal
# nets in them again off the markers (flow/trunk_retry.sh corners), check the whole die again and
# write 8_final (corners_check).
TRUNK_ECO_REROUTE ?= all
TRUNK_ECO_MARGIN ?= 0.75
TRUNK_ECO_REPAIR ?= 0.95
export TRUNK_ECO_REROUTE TRUNK_ECO_REPAIR
TRUNK_ECO_INPUTS := $(FLOW)/trunk_eco.py $(FLOW)/trunk_joints.py $(FLOW)/trunk_retry.sh $(FLOW)/trunk_margins.tcl $(FLOW)/trunks.tcl $(FLOW)/setup.tcl $(FLOW)/modes.tcl \
	  $(FLOW)/extract.tcl $(ROOT)/scripts/check_rules.py $(ROOT)/constraints/func.sdc $(ROOT)/constraints/shift.sdc
$(STAMPS)/trunk_eco: FORCE
	$(call stamp,$(TRUNK_ECO_INPUTS),$(DROUTE_END_ITER) $(TRUNK_ECO_REROUTE) $(TRUNK_ECO_MARGIN))

$(STAMPS)/trunk_repair: FORCE
	$(call stamp,$(TRUNK_ECO_INPUTS),$(DROUTE_END_ITER) $(TRUNK_ECO_REPAIR))

# The four sessions of flow/trunk_margins.tcl (both modes at SS and FF) side by side, each with a log
# of its own: step name, database, SPEF, fraction, listing prefix
MARGIN_RUNS := func_SS func_FF shift_SS shift_FF
define margins
	$(call run,$(1),for run in $(MARGIN_RUNS); do \
	  mode=$${run%_*}; corner=$${run#*_}; \
	  MODE=$$mode CORNERS=$$corner SDC_FILES=$(ROOT)/constraints/$$mode.sdc STAGE_DB=$(2) SPEF=$(3) \
	  MARGIN_FRACTION=$(4) OUT=$(BUILD)/objects/$(5)_$$run.txt \
	  $(OPENROAD) $(FLOW)/trunk_margins.tcl > $(LOGS)/$(1)_$$run.log 2>&1 & done; \
	  status=0; for run in $(MARGIN_RUNS); do wait -n || status=1; done; \
	  grep -h "^trunk margins" $(addprefix $(LOGS)/$(1)_,$(addsuffix .log,$(MARGIN_RUNS))); exit $$status)
endef

$(BUILD)/8_signals.odb: $(BUILD)/6_final.odb $(BUILD)/5_eco.spef $(STAMPS)/trunk_eco
	$(call margins,8_0_margins,$(BUILD)/6_final.odb,$(BUILD)/5_eco.spef,$(TRUNK_ECO_MARGIN),8_margins)
	$(call run,8_1_stacks,$(ODB_PYTHON) $(FLOW)/trunk_eco.py stacks)
	$(call run,8_1_tops,$(ODB_PYTHON) $(FLOW)/trunk_eco.py tops)
	$(call run,8_1_signals,$(ODB_PYTHON) $(FLOW)/trunk_eco.py signals)

$(BUILD)/8_final.odb: $(BUILD)/8_signals.odb $(STAMPS)/trunk_repair
	$(call run,8_1_extract,STAGE_DB=$< SPEF=$(BUILD)/8_signals.spef $(OPENROAD) $(FLOW)/extract.tcl)
	$(call margins,8_1_repair_margins,$<,$(BUILD)/8_signals.spef,$(TRUNK_ECO_REPAIR),8_repair)
	$(call run,8_1_repair,$(ODB_PYTHON) $(FLOW)/trunk_eco.py repair)
	$(call run,8_1_clean,$(FLOW)/trunk_retry.sh clean)
	$(call run,8_1_corners_find,$(ODB_PYTHON) $(FLOW)/trunk_eco.py corners_find)
	$(call run,8_1_corners,$(FLOW)/trunk_retry.sh corners)
	$(call run,8_1_corners_check,$(ODB_PYTHON) $(FLOW)/trunk_eco.py corners_check)

$(BUILD)/8_final.spef: $(BUILD)/8_final.odb $(STAMPS)/extract
	$(call run,8_2_extract,STAGE_DB=$< SPEF=$@ $(OPENROAD) $(FLOW)/extract.tcl)
	$(call modes,8_2_trunks,$<,SPEF=$@)

$(BUILD)/8_final.gds: $(BUILD)/8_final.odb
	$(call run,8_3_gds,$(PYTHON) $(FLOW)/gds.py $(PLATFORM_OUT)/platform.tcl $(BUILD)/8_final.def $@)

trunk_eco: $(BUILD)/8_final.gds $(BUILD)/8_final.spef

# Crossing ECO on release 1.3's final database (release 1.4): the gates of the RTL patch
# eco/crossing.patch, in filler sites, with their nets routed again (flow/crossing_eco.py). The
# patched sources are the copy under build/eco/src that the top Makefile's eco-src target writes;
# their synthesis is the netlist that sign-off's equivalence check compares the ECO with. The whole-die
# check of the trunk ECO's corners_find step runs on the patched database in a folder of its own.
ECO_BUILD := $(ROOT)/build/eco
ECO_VERILOG = $(shell $(PYTHON) -c "import json; d = json.load(open('$(ROOT)/eco/design.json')); print(' '.join('$(ROOT)/' + f for f in d['files']))")
CORNERS_BUILD := $(BUILD)/9_corners

$(STAMPS)/eco_synth: FORCE
	$(call stamp,$(FLOW)/synth.tcl $(ECO_VERILOG),$(CLOCK_PERIOD_PS) $(ABC_SCRIPT))

$(ECO_BUILD)/1_synth.v: $(STAMPS)/eco_synth $(PLATFORM_OUT)/platform.tcl
	@mkdir -p $(ECO_BUILD)/objects $(ECO_BUILD)/reports
	$(call run,9_0_synth,BUILD=$(ECO_BUILD) VERILOG_FILES="$(ECO_VERILOG)" yosys -c $(FLOW)/synth.tcl)

$(STAMPS)/crossing_eco: FORCE
	$(call stamp,$(FLOW)/crossing_eco.py $(FLOW)/crossing_retry.sh $(FLOW)/trunks.tcl,$(DROUTE_END_ITER))

$(BUILD)/9_patched.odb: $(BUILD)/8_final.odb $(STAMPS)/crossing_eco
	$(call run,9_1_patch,$(FLOW)/crossing_retry.sh)

$(BUILD)/9_final.odb: $(BUILD)/9_patched.odb $(STAMPS)/trunk_eco
	@rm -rf $(CORNERS_BUILD) && mkdir -p $(CORNERS_BUILD)/objects $(CORNERS_BUILD)/reports
	@ln -s ../9_patched.odb $(CORNERS_BUILD)/8_cleaned.odb
	$(call run,9_2_corners_find,BUILD=$(CORNERS_BUILD) $(ODB_PYTHON) $(FLOW)/trunk_eco.py corners_find)
	$(call run,9_3_final,$(ODB_PYTHON) $(FLOW)/crossing_eco.py final)

$(BUILD)/9_final.spef: $(BUILD)/9_final.odb $(STAMPS)/extract
	$(call run,9_4_extract,STAGE_DB=$< SPEF=$@ $(OPENROAD) $(FLOW)/extract.tcl)
	$(call modes,9_4_crossing,$<,SPEF=$@)

$(BUILD)/9_final.gds: $(BUILD)/9_final.odb
	$(call run,9_5_gds,$(PYTHON) $(FLOW)/gds.py $(PLATFORM_OUT)/platform.tcl $(BUILD)/9_final.def $@)

# The layout picture of release 1.4: cells coloured by unit, the crossing ECO's gates framed
$(BUILD)/reports/9_final.png: $(BUILD)/9_final.odb $(FLOW)/image.py
	$(call run,9_6_image,$(PYTHON) $(FLOW)/image.py $(PLATFORM_OUT)/platform.tcl $(BUILD)/9_final.def $@)

crossing_eco: $(BUILD)/9_final.gds $(BUILD)/9_final.spef $(ECO_BUILD)/1_synth.v $(BUILD)/reports/9_final.png

# Hand-off views
# Every view is written again from the final database on each call. The database is no prerequisite,
# because make would otherwise rebuild the whole flow behind it. The final database is the crossing
# ECO's (9_final, release 1.4); FINAL=8_final writes the views of release 1.3 and FINAL=6_final those
# of release 1.2.
FINAL ?= 9_final
FINAL_DB := $(BUILD)/$(FINAL).odb
HANDOFF ?= $(ROOT)/build/handoff
HANDOFF_WORK := $(HANDOFF)/work
MODEL_CHECK_DIR := $(HANDOFF_WORK)/model_check
export HANDOFF MODEL_CHECK_DIR KEEPOUT_FRACTION FINAL_DB

handoff:
	@for file in $(FINAL_DB) $(BUILD)/$(FINAL).gds $(BUILD)/scan_chains.txt $(PLATFORM_OUT)/platform.tcl; do \
	  test -f $$file || { echo "handoff: no $$file, run make crossing_eco (make trunk_eco for FINAL=8_final, make finish for FINAL=6_final) first"; exit 1; }; done
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF_WORK) $(MODEL_CHECK_DIR)
	@# The model sessions read the functional constraints without set_driving_cell, which write_timing_model would add to every arc.
	@grep -v '^set_driving_cell' $(ROOT)/constraints/func.sdc > $(HANDOFF_WORK)/func_model.sdc
	$(call run,7_1_model_SS,CORNER=SS CORNERS=SS SDC_FILES=$(HANDOFF_WORK)/func_model.sdc $(OPENROAD) $(FLOW)/timing_model.tcl)
	$(call run,7_1_model_FF,CORNER=FF CORNERS=FF SDC_FILES=$(HANDOFF_WORK)/func_model.sdc $(OPENROAD) $(FLOW)/timing_model.tcl)
	$(call run,7_2_abstract,$(OPENROAD) $(FLOW)/abstract.tcl && $(ODB_PYTHON) $(FLOW)/abstract.py \
	  $(HANDOFF_WORK)/$(DESIGN)_shapes.lef $(FINAL_DB) $(PLATFORM_OUT)/platform.tcl $(HANDOFF)/$(DESIGN).lef)
	$(call run,7_3_netlist,$(OPENROAD) $(FLOW)/netlist.tcl)
	$(call run,7_4_sdc_func,MODE=func CORNERS=SS SDC_FILES=$(ROOT)/constraints/func.sdc $(OPENROAD) $(FLOW)/constraints.tcl)
	$(call run,7_4_sdc_shift,MODE=shift CORNERS=SS SDC_FILES=$(ROOT)/constraints/shift.sdc $(OPENROAD) $(FLOW)/constraints.tcl)
	@cp $(BUILD)/$(FINAL).gds $(HANDOFF)/$(DESIGN).gds
	@cp $(BUILD)/scan_chains.txt $(HANDOFF)/$(DESIGN)_scan_chains.txt
	@cp $(ROOT)/scripts/check_rules.py $(HANDOFF)/check_rules.py
	@# The rule report records the block's state and does not stop the hand-off, but a run that leaves no report does.
	$(call run,7_5_rules,cd $(ROOT) && { $(ODB_PYTHON) scripts/check_rules.py $(FINAL_DB) $(HANDOFF)/rules.txt || true; } && \
	  grep -q "^reserved_tracks	" $(HANDOFF)/rules.txt)
	@grep -h "^RULES" $(LOGS)/7_5_rules.log
	$(call run,7_6_lef_check,cd $(ROOT) && $(ODB_PYTHON) scripts/check_lef.py $(HANDOFF)/$(DESIGN).lef $(FINAL_DB) $(PLATFORM_OUT)/platform.tcl)
	@grep "^lef: \|^FAIL \|^LEF CHECK" $(LOGS)/7_6_lef_check.log > $(HANDOFF)/lef_check.txt; tail -n 1 $(HANDOFF)/lef_check.txt
	$(call run,7_7_lef_check_fails,cd $(ROOT) && tests/check_lef_fails.sh $(HANDOFF)/$(DESIGN).lef $(FINAL_DB))
	$(call run,7_8_tile,$(PYTHON) $(ROOT)/scripts/compare_models.py tile $(HANDOFF)/$(DESIGN).v $(MODEL_CHECK_DIR)/tile.v)
	$(call run,7_8_flat_SS,CORNER=SS CORNERS=SS SDC_FILES=$(ROOT)/constraints/func.sdc $(OPENROAD) $(ROOT)/scripts/model_flat.tcl)
	$(call run,7_8_flat_FF,CORNER=FF CORNERS=FF SDC_FILES=$(ROOT)/constraints/func.sdc $(OPENROAD) $(ROOT)/scripts/model_flat.tcl)
	$(call run,7_8_tile_SS,CORNER=SS sta -no_splash -exit $(ROOT)/scripts/model_tile.tcl)
	$(call run,7_8_tile_FF,CORNER=FF sta -no_splash -exit $(ROOT)/scripts/model_tile.tcl)
	$(call run,7_9_model_check,$(PYTHON) $(ROOT)/scripts/compare_models.py compare $(MODEL_CHECK_DIR) $(HANDOFF)/model_check.txt)
	@grep "^MODEL CHECK" $(LOGS)/7_9_model_check.log
	$(call run,7_9_model_check_fails,cd $(ROOT) && tests/check_models_fails.sh $(MODEL_CHECK_DIR))
	@ls $(HANDOFF)

clean:
	rm -rf $(BUILD) $(PLATFORM_OUT)
