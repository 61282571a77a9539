# LAYOUT STAGES
# Each stage is one script run as $(PNR) flow/NAME.tcl, reading the previous
# stage's database and saving its own. A stage reruns when the content of
# its script, settings, inputs or tools changes.
PNR_DIR := $(BUILD)/pnr
PNR_NETLIST ?= $(BUILD)/synth/$(TOP).v
PNR_SDC ?= constraints/func.sdc
PNR_SETTINGS := flow/block.tcl flow/common.tcl $(PNR_TOOL_FILES)
PNR_ENV = TECH_DIR=$(BUILD)/tech SDC_FILE=$(PNR_SDC) REPORT_DIR=$(PNR_DIR)/reports PLACEMENT_SEED= GROUTE_SEED=

PLACED_NETLIST := $(PNR_DIR)/5_place.v
PLACED_DEF := $(PNR_DIR)/5_place.def
FLOORPLAN_CHECK := python3 scripts/check_floorplan.py

.PHONY: floorplan power_grid global_place scan_stitch place layout_picture final_picture floorplan_check_bad

floorplan: $(PNR_DIR)/1_floorplan.odb
power_grid: $(PNR_DIR)/2_power_grid.odb
global_place: $(PNR_DIR)/3_global_place.odb
scan_stitch: $(PNR_DIR)/4_scan_stitch.odb
place: $(PNR_DIR)/5_place.odb

$(STAMPS)/pnr_1_floorplan.sum: $(PNR_NETLIST) $(BUILD)/tech/cells.tcl FORCE
	@$(STAMP) $@ flow/floorplan.tcl $(PNR_SETTINGS) $(PNR_NETLIST) $(PNR_SDC) $(TECH_FILES) "text=$(PNR_VERSION)"

$(PNR_DIR)/1_floorplan.odb: $(STAMPS)/pnr_1_floorplan.sum
	$(call run,floorplan    $@,$(PNR_DIR)/1_floorplan.log,env $(PNR_ENV) NETLIST=$(PNR_NETLIST) DB_OUT=$@ $(PNR) flow/floorplan.tcl)

# $(call pnr_stage,NUMBER_NAME,SCRIPT,INPUT_DATABASE)
define pnr_stage
$(STAMPS)/pnr_$(1).sum: $(3) FORCE
	@$$(STAMP) $$@ flow/$(2).tcl $$(PNR_SETTINGS) $(3) $$(PNR_SDC) $$(TECH_FILES) "text=$$(PNR_VERSION)"

$(PNR_DIR)/$(1).odb: $(STAMPS)/pnr_$(1).sum
	$$(call run,$(2) $$@,$(PNR_DIR)/$(1).log,env $$(PNR_ENV) DB_IN=$(3) DB_OUT=$$@ $$(PNR) flow/$(2).tcl)
endef

$(eval $(call pnr_stage,2_power_grid,power_grid,$(PNR_DIR)/1_floorplan.odb))
$(eval $(call pnr_stage,3_global_place,global_place,$(PNR_DIR)/2_power_grid.odb))
$(eval $(call pnr_stage,4_scan_stitch,scan_stitch,$(PNR_DIR)/3_global_place.odb))
$(eval $(call pnr_stage,5_place,place,$(PNR_DIR)/4_scan_stitch.odb))

$(PLACED_DEF) $(PLACED_NETLIST): $(PNR_DIR)/5_place.odb
	@test -f $@

# PICTURE
layout_picture: $(PNR_DIR)/place.png
final_picture: $(PNR_DIR)/final.png

# doc/images/layout.png is a copy of final.png from the run that the README names.
$(PNR_DIR)/final.png: $(PNR_DIR)/final.def
	$(call run,picture  $@,$(PNR_DIR)/final_picture.log,env QT_QPA_PLATFORM=offscreen TECH_DIR=$(BUILD)/tech DEF=$< IMAGE=$@ openroad -no_init -exit scripts/layout_picture.tcl)

$(PNR_DIR)/place.png: $(PLACED_DEF)
	$(call run,picture  $@,$(PNR_DIR)/picture.log,env QT_QPA_PLATFORM=offscreen TECH_DIR=$(BUILD)/tech DEF=$< IMAGE=$@ openroad -no_init -exit scripts/layout_picture.tcl)

# FLOORPLAN CHECK ON A BAD CASE
# The check must refuse this placed design: it passes only if every expected
# complaint is printed and the check fails.
FLOORPLAN_BAD := tests/cases/floorplan_bad

floorplan_check_bad:
	@mkdir -p $(LOGS)
	@if $(FLOORPLAN_CHECK) $(FLOORPLAN_BAD)/placed.def > $(LOGS)/floorplan_check_bad.log 2>&1; then \
	  echo "FAILED: floorplan check passed a bad floorplan"; exit 1; fi
	@while read -r line; do \
	  grep -qF -- "$$line" $(LOGS)/floorplan_check_bad.log || { echo "FAILED: no complaint: $$line"; exit 1; }; \
	done < $(FLOORPLAN_BAD)/expected.txt
	@echo "floorplan check refused $(FLOORPLAN_BAD): $$(grep -c '^FAIL' $(LOGS)/floorplan_check_bad.log) complaints"

# SEED TRIALS
# The placement stages again at other seeds, each in a folder of its own,
# with the total overflow of the placement stage's trial global route from
# its final congestion report. The main
# stages clear PLACEMENT_SEED, so only these trials take another seed.
SEED_TRIALS ?= 1 3
SEED_TRIAL_DIR := $(BUILD)/seed_trials

.PHONY: seed_trials

seed_trials: $(PNR_DIR)/2_power_grid.odb
	@for seed in $(SEED_TRIALS); do \
	  dir=$(SEED_TRIAL_DIR)/seed$$seed; mkdir -p $$dir; \
	  echo "seed trial $$seed  $$dir"; \
	  input=$(PNR_DIR)/2_power_grid.odb; \
	  for stage in 3_global_place:global_place 4_scan_stitch:scan_stitch 5_place:place; do \
	    name=$${stage%%:*}; script=$${stage##*:}; \
	    env TECH_DIR=$(BUILD)/tech SDC_FILE=$(PNR_SDC) REPORT_DIR=$$dir/reports PLACEMENT_SEED=$$seed \
	      DB_IN=$$input DB_OUT=$$dir/$$name.odb $(PNR) flow/$$script.tcl > $$dir/$$name.log 2>&1 \
	      || { tail -n 20 $$dir/$$name.log; echo "FAILED: seed trial $$seed $$name"; exit 1; }; \
	    input=$$dir/$$name.odb; \
	  done; \
	  total=$$(sed -n '/Final congestion report/,/^Total/p' $$dir/5_place.log | awk '/^Total/ { print $$NF }' | tail -n 1); \
	  test -n "$$total" || { echo "FAILED: seed trial $$seed: no final congestion report in $$dir/5_place.log"; exit 1; }; \
	  echo "         seed $$seed: trial route overflow $$total after its last iteration"; \
	done
