BUILD := build
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
STAMP := scripts/stamp.sh
SYNTH_THREADS := 4
EQUIV_THREADS := 4
SIGNOFF_JOBS ?= 4

export PDK_ROOT ?= /opt/pdk

# BLOCK VALUES
# The design name, masters and corners that make needs are read from
# flow/block.tcl.
block_value = $(shell echo 'source flow/block.tcl; puts $$$(1)' | tclsh)
TOP := $(call block_value,design_name)
SRAM_MASTERS := $(call block_value,sram_masters)
SLOW_CORNER := $(call block_value,slow_corner)
TYPICAL_CORNER := $(call block_value,typical_corner)
FAST_CORNER := $(call block_value,fast_corner)
ifeq ($(and $(TOP),$(SRAM_MASTERS),$(SLOW_CORNER),$(TYPICAL_CORNER),$(FAST_CORNER)),)
$(error flow/block.tcl gave no design name, SRAM masters or slow, typical or fast corner)
endif
SIGNOFF_CONFIG := signoff/$(TOP).toml

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-print-directory
FORCE:

include tools/tools.mk

DESIGN_JSON ?= design.json
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))" 2>/dev/null)
CLOCK_PORTS := $(shell python3 -c "import json; print(' '.join(clock['port'] for clock in json.load(open('$(DESIGN_JSON)'))['clocks']))" 2>/dev/null)
comma := ,

# Run a step quietly: one line on the terminal, the rest in its log.
# $(call run,LABEL,LOG,COMMAND)
define run
@echo "$(1)"
@mkdir -p $(dir $(2))
@$(3) > $(2) 2>&1 || { tail -n 30 $(2); echo "FAILED: $(1) (log $(2))"; exit 1; }
endef

.PHONY: all tech synth equivalence model bench early signoff ci floorplan_check

# TECHNOLOGY SET-UP
KIT := $(PDK_ROOT)/sky130A/libs.ref
KIT_FILES := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
  $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
  $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(SLOW_CORNER).lib \
  $(foreach sram,$(SRAM_MASTERS),$(KIT)/sky130_sram_macros/lef/$(sram).lef $(KIT)/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib)
TECH_FILES := $(addprefix $(BUILD)/tech/,kit.tcl cells.tcl tracks.tcl) \
  $(foreach sram,$(SRAM_MASTERS),$(BUILD)/tech/$(sram).lef $(BUILD)/tech/$(sram)_TT_1p8V_25C.lib)

tech: $(BUILD)/tech/cells.tcl

$(STAMPS)/tech.sum: FORCE
	@$(STAMP) $@ flow/tech.tcl flow/block.tcl $(KIT_FILES)

$(BUILD)/tech/cells.tcl: $(STAMPS)/tech.sum
	$(call run,tech     $(BUILD)/tech,$(LOGS)/tech.log,tclsh flow/tech.tcl $(BUILD)/tech)
	@touch $@

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

synth: $(SYNTH_NETLIST)

$(STAMPS)/synth.sum: $(BUILD)/tech/cells.tcl FORCE
	@test -n "$(RTL_FILES)" || { echo "$(DESIGN_JSON) lists no RTL files"; exit 1; }
	@$(STAMP) $@ $(SYNTH_FILES) constraints/func.sdc $(DESIGN_JSON) $(RTL_FILES) $(TECH_FILES) \
	  "text=$(SYNTH_VERSION)"

$(SYNTH_NETLIST): $(STAMPS)/synth.sum
	$(call run,synth    $@,$(SYNTH_DIR)/synth.log,$(SYNTH) $(BUILD)/tech constraints/func.sdc $(SYNTH_DIR) $(SYNTH_THREADS) $(RTL_FILES))
	$(call run,check    $@,$(SYNTH_DIR)/check.log,tclsh scripts/check_netlist.tcl $(BUILD)/tech $@ $(SYNTH_DIR)/summary.txt)
	@sed 's/^/         /' $(SYNTH_DIR)/summary.txt

# LAYOUT
# flow/flow.mk gives the rules of the layout stages and names their outputs.
include flow/flow.mk
include flow/route.mk
include flow/views.mk
include scripts/flowjob.mk

PLACED_NETLIST ?= $(BUILD)/pnr/3_global_place.v
PLACED_DEF ?= $(BUILD)/pnr/3_global_place.def
FINAL_DEF ?= $(BUILD)/pnr/final.def
FINAL_GDS ?= $(BUILD)/pnr/final.gds
FLOORPLAN_CHECK ?= scripts/check_floorplan.sh

# EQUIVALENCE
# make equivalence EQUIV_NETLIST=build/pnr/3_global_place.v checks another netlist.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_NAME = $(basename $(notdir $(EQUIV_NETLIST)))
EQUIV_DIR = $(BUILD)/equivalence/$(EQUIV_NAME)

equivalence: $(EQUIV_DIR)/pass

$(STAMPS)/equivalence_$(EQUIV_NAME).sum: $(EQUIV_NETLIST) $(SYNTH_NETLIST) FORCE
	@$(STAMP) $@ $(EQUIV_FILES) $(EQUIV_NETLIST) $(SYNTH_DIR)/stages $(DESIGN_JSON) $(RTL_FILES) $(TECH_FILES) \
	  "text=$(EQUIV_VERSION)"

$(EQUIV_DIR)/pass: $(STAMPS)/equivalence_$(EQUIV_NAME).sum
	@rm -f $@
	$(call run,equivalence  $(EQUIV_NETLIST),$(EQUIV_DIR)/equivalence.log,$(EQUIV) $(EQUIV_NETLIST) $(SYNTH_DIR)/stages $(EQUIV_DIR) $(BUILD)/tech $(EQUIV_THREADS) $(RTL_FILES))
	@tail -n 1 $(EQUIV_DIR)/equivalence.log | sed 's/^.*\] //' > $@
	@sed 's/^/         /' $@

# MODELS
model:
	@$(MAKE) -C model

# SIGN-OFF
BENCH_OUT ?= $(BUILD)/signoff_bench
EARLY_OUT ?= $(BUILD)/signoff_early

bench:
	$(call run,bench    $(BENCH_OUT),$(LOGS)/bench.log,signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_CONFIG) --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants --out $(BENCH_OUT))
	@tail -n 1 $(LOGS)/bench.log

EARLY_DEF ?= $(PLACED_DEF)

early: $(EARLY_DEF)
	$(call run,early    $(EARLY_DEF),$(LOGS)/early.log,signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_CONFIG) --early $(EARLY_DEF) --out $(EARLY_OUT))
	@tail -n 1 $(LOGS)/early.log

floorplan_check: $(PLACED_DEF)
	$(call run,floorplan check,$(LOGS)/floorplan_check.log,$(FLOORPLAN_CHECK) $(PLACED_DEF))

# The project's own checks (scan shift, four-state simulation and others)
# are make targets listed in SIGNOFF_CHECKS.
SIGNOFF_CHECKS ?= scan_shift scan_shift_bad four_state four_state_netlist four_state_bad \
  floorplan_check rc_check margin_check clock_check clock_check_bad power_groups power_groups_bad \
  register_groups register_groups_bad clock_power_levels clock_power_levels_bad \
  lef_check lef_check_bad lef_check_written lef_check_written_bad liberty_compare liberty_compare_bad \
  handoff_tables handoff_tables_bad clock_report_repeat clock_report_repeat_bad views_lvs views_lvs_bad \
  lane_toggles lane_toggles_cases lane_toggles_bad
include scripts/checks.mk

# Sign-off of the routed layout, then the project's checks. Every check runs
# even when an earlier one fails; the target fails if any did.
# SIGNOFF_FLAGS passes --record or --release to the sign-off run. The GDS of
# the views is extracted for their LVS on one core beside the sign-off run.
signoff: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	@echo "signoff  $(BUILD)/signoff/$(TOP)"
	@mkdir -p $(LOGS)
	@failed=""; \
	$(MAKE) $(LVS_DIR)/$(TOP).spice > $(LOGS)/views_lvs_extract.log 2>&1 & extract=$$!; \
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) > $(LOGS)/signoff.log 2>&1 || failed=" signoff"; \
	tail -n 1 $(LOGS)/signoff.log; \
	wait $$extract || { tail -n 5 $(LOGS)/views_lvs_extract.log; failed="$$failed views_lvs_extract"; }; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "FAILED:$$failed"; exit 1; }

# CONTINUOUS INTEGRATION
ci:
	@$(MAKE) bench
	@$(MAKE) $(PLACED_NETLIST) $(PLACED_DEF)
	@$(MAKE) equivalence EQUIV_NETLIST=$(PLACED_NETLIST)
	@$(MAKE) early
	@$(MAKE) floorplan_check
	@$(MAKE) floorplan_check_bad
	@$(MAKE) scan_shift scan_shift_bad
	@$(MAKE) four_state four_state_bad
	@$(MAKE) lef_check_bad
	@$(MAKE) clock_check_bad power_groups_bad register_groups_bad lane_toggles_cases
	@$(MAKE) gate_proofs gate_proofs_bad

# EVERYTHING
all: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
