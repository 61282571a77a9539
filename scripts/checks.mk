# SCAN SHIFT
# make scan_shift SCAN_NETLIST=build/pnr/NAME.v checks another stitched netlist.
SCAN_NETLIST ?= $(BUILD)/pnr/5_place.v
SCAN_REPORT ?= $(BUILD)/pnr/reports/scan_chains.txt
SCAN_WORK = $(BUILD)/scan_shift/$(basename $(notdir $(SCAN_NETLIST)))

.PHONY: scan_shift scan_shift_bad four_state four_state_netlist four_state_bad

scan_shift: $(SCAN_NETLIST) $(SCAN_REPORT)
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN (the simulator command) is not set"; exit 1; }
	$(call run,scan shift   $(SCAN_NETLIST),$(LOGS)/scan_shift.log,env SIM="$(SIM_RUN)" scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_REPORT) $(SCAN_WORK)/shift.log)

# Both runs must fail in the check itself: chains 0 and 1 crossed at their
# first flops, and chain 0 expected one flop longer than the report says.
scan_shift_bad: $(SCAN_NETLIST) $(SCAN_REPORT)
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN (the simulator command) is not set"; exit 1; }
	@mkdir -p $(SCAN_WORK)
	$(call run,scan shift   chains 0 and 1 crossed (must fail),$(LOGS)/scan_shift_crossed.log,{ python3 scripts/swap_scan_links.py $(SCAN_NETLIST) $(SCAN_REPORT) $(SCAN_WORK)/crossed.v && ! env SIM="$(SIM_RUN)" scripts/scan_shift.sh $(SCAN_WORK)/crossed.v $(SCAN_REPORT) $(SCAN_WORK)/crossed.log && grep -q "SCAN SHIFT FAIL" $(SCAN_WORK)/crossed.log; })
	$(call run,scan shift   wrong chain length (must fail),$(LOGS)/scan_shift_length.log,{ ! env SIM="$(SIM_RUN)" scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_REPORT) $(SCAN_WORK)/length.log 1 && grep -q "SCAN SHIFT FAIL" $(SCAN_WORK)/length.log; })
	@rm -f $(SCAN_WORK)/crossed.v

# FOUR-STATE SIMULATION
# make four_state FOUR_STATE_RTL=DIR runs a copy of rtl/.
FOUR_STATE_WORK := $(BUILD)/four_state
FOUR_STATE_BAD_RTL := $(FOUR_STATE_WORK)/bad_rtl
FOUR_STATE_RTL ?= rtl
FOUR_STATE_NETLIST ?= $(SYNTH_NETLIST)

four_state:
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN (the simulator command) is not set"; exit 1; }
	$(call run,four-state   $(FOUR_STATE_RTL) from unknown state,$(LOGS)/four_state.log,env SIM="$(SIM_RUN)" scripts/four_state.sh $(FOUR_STATE_WORK)/rtl.log $(FOUR_STATE_RTL))

four_state_netlist: $(FOUR_STATE_NETLIST)
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN (the simulator command) is not set"; exit 1; }
	$(call run,four-state   $(FOUR_STATE_NETLIST) from unknown state,$(LOGS)/four_state_netlist.log,env SIM="$(SIM_RUN)" scripts/four_state.sh $(FOUR_STATE_WORK)/netlist.log $(FOUR_STATE_NETLIST))

# A copy of the RTL whose hsp_valid flop has lost its reset, so the run must fail.
four_state_bad:
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN (the simulator command) is not set"; exit 1; }
	@rm -rf $(FOUR_STATE_BAD_RTL)
	@mkdir -p $(FOUR_STATE_BAD_RTL)
	@cp rtl/*.sv $(FOUR_STATE_BAD_RTL)/
	@sed -i "s/hsp_valid <= 1'b0;/hsp_valid <= hsp_valid;/" $(FOUR_STATE_BAD_RTL)/hsp_output.sv
	@! cmp -s rtl/hsp_output.sv $(FOUR_STATE_BAD_RTL)/hsp_output.sv || { echo "four_state_bad: reset of hsp_valid not found"; exit 1; }
	$(call run,four-state   reset of hsp_valid removed (must fail),$(LOGS)/four_state_bad.log,{ ! env SIM="$(SIM_RUN)" scripts/four_state.sh $(FOUR_STATE_WORK)/bad.log $(FOUR_STATE_BAD_RTL) && grep -q "FOUR STATE FAIL" $(FOUR_STATE_WORK)/bad.log; })

# POWER GROUPS
# make power_groups POWER_TABLE=FILE POWER_DEF=FILE groups another sign-off run.
POWER_TABLE ?= $(BUILD)/signoff/$(TOP)/power/instances.tsv
POWER_DEF ?= $(FINAL_DEF)
POWER_VIEWS := --liberty $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(TYPICAL_CORNER).lib \
  $(foreach sram,$(SRAM_MASTERS),--liberty $(KIT)/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib) \
  --lef $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
POWER_GROUPS_BAD := tests/cases/power_groups_bad

.PHONY: power_groups power_groups_bad

power_groups:
	@python3 scripts/power_groups.py $(POWER_TABLE) $(POWER_DEF) $(POWER_VIEWS) $(foreach port,$(CLOCK_PORTS),--clock $(port))

# The good table must pass, and each bad one must fail with its own message.
power_groups_bad:
	@mkdir -p $(LOGS)
	@python3 scripts/power_groups.py $(POWER_GROUPS_BAD)/good.tsv $(POWER_GROUPS_BAD)/layout.def $(POWER_VIEWS) --clock clk \
	  > $(LOGS)/power_groups_good.log 2>&1 || { cat $(LOGS)/power_groups_good.log; echo "FAILED: power groups refused the good table"; exit 1; }
	@while IFS='	' read -r table message; do \
	  if python3 scripts/power_groups.py $(POWER_GROUPS_BAD)/$$table $(POWER_GROUPS_BAD)/layout.def $(POWER_VIEWS) --clock clk \
	    > $(LOGS)/power_groups_bad.log 2>&1; then echo "FAILED: power groups passed $$table"; exit 1; fi; \
	  grep -qF -- "$$message" $(LOGS)/power_groups_bad.log || { cat $(LOGS)/power_groups_bad.log; echo "FAILED: $$table: no complaint: $$message"; exit 1; }; \
	  echo "power groups refused $$table: $$(tail -n 1 $(LOGS)/power_groups_bad.log)"; \
	done < $(POWER_GROUPS_BAD)/expected.txt

# REGISTER GROUPS
# make register_groups POWER_TABLE=FILE POWER_DEF=FILE groups the registers
# of another sign-off power run. The activity is read from the same run.
POWER_ACTIVITY ?= $(dir $(POWER_TABLE))../activity/activity.tcl
REGISTER_ENABLES := scripts/register_enables.txt
REGISTER_GROUPS_BAD := tests/cases/register_groups_bad

.PHONY: register_groups register_groups_bad

register_groups:
	@python3 scripts/register_groups.py $(POWER_TABLE) $(POWER_ACTIVITY) $(POWER_DEF) $(POWER_VIEWS) --enables $(REGISTER_ENABLES)

# The good activity must pass, and each bad case must fail with its own message.
register_groups_bad:
	@mkdir -p $(LOGS)
	@python3 scripts/register_groups.py $(POWER_GROUPS_BAD)/good.tsv $(REGISTER_GROUPS_BAD)/good.tcl $(POWER_GROUPS_BAD)/layout.def \
	  $(POWER_VIEWS) --enables $(REGISTER_GROUPS_BAD)/enables.txt > $(LOGS)/register_groups_good.log 2>&1 \
	  || { cat $(LOGS)/register_groups_good.log; echo "FAILED: register groups refused the good activity"; exit 1; }
	@while IFS='	' read -r activity enables message; do \
	  if python3 scripts/register_groups.py $(POWER_GROUPS_BAD)/good.tsv $(REGISTER_GROUPS_BAD)/$$activity $(POWER_GROUPS_BAD)/layout.def \
	    $(POWER_VIEWS) --enables $(REGISTER_GROUPS_BAD)/$$enables > $(LOGS)/register_groups_bad.log 2>&1; then \
	    echo "FAILED: register groups passed $$activity with $$enables"; exit 1; fi; \
	  grep -qF -- "$$message" $(LOGS)/register_groups_bad.log || { cat $(LOGS)/register_groups_bad.log; echo "FAILED: $$activity: no complaint: $$message"; exit 1; }; \
	  echo "register groups refused $$activity with $$enables: $$(tail -n 1 $(LOGS)/register_groups_bad.log)"; \
	done < $(REGISTER_GROUPS_BAD)/expected.txt

# CLOCK POWER BY LEVEL
# The clock network of each clock by level of the tree, from a sign-off
# folder that holds a power run: its power table, activity, typical
# parasitics and report. make clock_power_levels POWER_RUN=DIR splits
# another run, on the routed database of FLOW_RUN.
POWER_RUN ?= $(BUILD)/signoff/$(TOP)
CLOCK_POWER_REPORT = $(FLOW_CHECK_DIR)/clock_power_levels.txt
clock_power_env = env TECH_DIR=$(BUILD)/tech SDC_FILE=$(PNR_SDC) CORNER=$(TYPICAL_CORNER) DB_IN=$(FLOW_RUN)/final.odb \
  SPEF_IN=$(POWER_RUN)/parasitics/$(TYPICAL_CORNER).spef ACTIVITY=$(POWER_RUN)/activity/activity.tcl
CLOCK_POWER_BAD := tests/cases/clock_power_levels_bad
CLOCK_POWER_BAD_DIR = $(FLOW_CHECK_DIR)/clock_power_bad

.PHONY: clock_power_levels clock_power_levels_bad

clock_power_levels: $(FLOW_RUN)/final.odb
	@mkdir -p $(FLOW_CHECK_DIR)
	@rm -f $(CLOCK_POWER_REPORT) $(basename $(CLOCK_POWER_REPORT)).figures
	$(call run,clock power  $(POWER_RUN),$(LOGS)/clock_power_levels.log,$(clock_power_env) \
	  POWER_TABLE=$(POWER_RUN)/power/instances.tsv POWER_REPORT=$(POWER_RUN)/report.json \
	  REPORT_OUT=$(CLOCK_POWER_REPORT) FIGURES_OUT=$(basename $(CLOCK_POWER_REPORT)).figures $(PNR) scripts/clock_power.tcl)
	@cat $(CLOCK_POWER_REPORT)

# The run's own inputs must pass. Then each case replaces the power table
# or the report and must fail with its message, leaving no figures: a
# missing column, a table cut off after a few instances, a line cut short
# and a report without the clock figure.
clock_power_levels_bad: $(FLOW_RUN)/final.odb
	@mkdir -p $(CLOCK_POWER_BAD_DIR) $(LOGS)
	@rm -f $(CLOCK_POWER_BAD_DIR)/*
	@$(clock_power_env) POWER_TABLE=$(POWER_RUN)/power/instances.tsv POWER_REPORT=$(POWER_RUN)/report.json \
	  REPORT_OUT=$(CLOCK_POWER_BAD_DIR)/good.txt FIGURES_OUT=$(CLOCK_POWER_BAD_DIR)/good.figures $(PNR) scripts/clock_power.tcl \
	  > $(LOGS)/clock_power_good.log 2>&1 || { tail -n 3 $(LOGS)/clock_power_good.log; echo "FAILED: clock power refused the run's own inputs"; exit 1; }
	@while IFS='	' read -r table report message; do \
	  test "$$table" = - && table=$(POWER_RUN)/power/instances.tsv || table=$(CLOCK_POWER_BAD)/$$table; \
	  test "$$report" = - && report=$(POWER_RUN)/report.json || report=$(CLOCK_POWER_BAD)/$$report; \
	  log=$(LOGS)/clock_power_bad_$$(basename $$table .tsv)_$$(basename $$report .json).log; \
	  if $(clock_power_env) POWER_TABLE=$$table POWER_REPORT=$$report REPORT_OUT=$(CLOCK_POWER_BAD_DIR)/report.txt \
	    FIGURES_OUT=$(CLOCK_POWER_BAD_DIR)/report.figures $(PNR) scripts/clock_power.tcl > $$log 2>&1; then \
	    echo "FAILED: clock power passed $$table with $$report"; exit 1; fi; \
	  grep '^ERROR: ' $$log | grep -qF -- "$$message" || { tail -n 3 $$log; echo "FAILED: $$table: no complaint: $$message"; exit 1; }; \
	  test ! -f $(CLOCK_POWER_BAD_DIR)/report.figures || { echo "FAILED: clock power left figures for $$table"; exit 1; }; \
	  echo "clock power refused $$(basename $$table) with $$(basename $$report): $$(grep '^ERROR: ' $$log)"; \
	done < $(CLOCK_POWER_BAD)/expected.txt

# HAND-OFF FIGURES
# make handoff_tables VIEWS=DIR REPORT=FILE FLOW_RUN=DIR prints the figure
# tables of the integration notes for another run. The clock reports are
# made from FLOW_RUN's routed database when they are missing.
VIEWS ?= $(VIEW_DIR)
REPORT ?= $(BUILD)/signoff/$(TOP)/report.json
HANDOFF_CORNERS := $(SLOW_CORNER) $(TYPICAL_CORNER) $(FAST_CORNER)
HANDOFF_CLOCK_FIGURES := $(foreach corner,$(SLOW_CORNER) $(FAST_CORNER),$(FLOW_CHECK_DIR)/clock_final_$(corner).figures)
HANDOFF_RESETS := rst_n s_axi_aresetn
# The two low address bits of each AXI4-Lite channel are never read, and the
# scan enables are held by case analysis in both modes, so no arc reaches them.
HANDOFF_UNREAD := s_axi_araddr[0] s_axi_araddr[1] s_axi_awaddr[0] s_axi_awaddr[1]
HANDOFF_UNTIMED := scan_en scan_mode $(HANDOFF_UNREAD)
HANDOFF_PORTS := hit_valid hit_ready subj_data[63] subj_ready hsp_ready hsp_data[0] s_axi_wdata[0] s_axi_rdata[0] \
  scan_in[0] scan_out[0]
HANDOFF_SHIFT_PORTS := $(foreach port,$(call block_value,compare_shift_ports),$(firstword $(subst :, ,$(port))))
quote_all = $(foreach word,$(1),'$(word)')

# $(call handoff_figures,VIEWS,REPORT,SLOW_FIGURES)
handoff_figures = python3 scripts/handoff_figures.py --views $(1) --report $(2) \
  --clock-figures $(SLOW_CORNER) $(3) --clock-figures $(FAST_CORNER) $(lastword $(HANDOFF_CLOCK_FIGURES)) \
  --top $(TOP) --corners $(HANDOFF_CORNERS) --clocks $(CLOCK_PORTS) --resets $(HANDOFF_RESETS) \
  --untimed $(call quote_all,$(HANDOFF_UNTIMED)) --unread $(call quote_all,$(HANDOFF_UNREAD)) \
  --compare-ports $(call quote_all,$(HANDOFF_PORTS)) \
  --compare-shift-ports $(call quote_all,$(HANDOFF_SHIFT_PORTS)) --chains $(call block_value,scan_chain_count)

.PHONY: handoff_tables handoff_tables_bad

# The build's own views are made first; those of another run are only read.
HANDOFF_VIEW_FILES := $(if $(filter $(VIEW_DIR),$(VIEWS)),$(VIEW_FILES))

handoff_tables: $(HANDOFF_CLOCK_FIGURES) $(HANDOFF_VIEW_FILES)
	@$(call handoff_figures,$(VIEWS),$(REPORT),$(firstword $(HANDOFF_CLOCK_FIGURES)))

# The run's own inputs must pass. Then each case of the bad folder replaces
# one of them and must fail with its message: a views folder without the
# fast func model, a comparison table with a broken line, a report without
# the clock network power, slow clock figures with a broken line, a slow
# func model without one unread address bit and a comparison table without
# the endpoints of the shift-mode reset paths. The last two are made from
# the run's own files.
HANDOFF_BAD := tests/cases/handoff_tables_bad
HANDOFF_BAD_WORK := $(BUILD)/handoff_tables_bad
HANDOFF_DROPPED_INPUT := $(lastword $(HANDOFF_UNREAD))
HANDOFF_SLOW_LIB := $(TOP)_$(SLOW_CORNER).lib

handoff_tables_bad: $(HANDOFF_CLOCK_FIGURES) $(HANDOFF_VIEW_FILES)
	@mkdir -p $(LOGS)
	@$(call handoff_figures,$(VIEWS),$(REPORT),$(firstword $(HANDOFF_CLOCK_FIGURES))) > $(LOGS)/handoff_tables_good.log 2>&1 \
	  || { tail -n 1 $(LOGS)/handoff_tables_good.log; echo "FAILED: handoff tables refused the run's own inputs"; exit 1; }
	@rm -rf $(HANDOFF_BAD_WORK)
	@mkdir -p $(HANDOFF_BAD_WORK)/no_fast_model $(HANDOFF_BAD_WORK)/broken_compare/compare \
	  $(HANDOFF_BAD_WORK)/no_unread_input $(HANDOFF_BAD_WORK)/no_reset_end/compare
	@for file in $(abspath $(VIEWS))/*; do \
	  name=$$(basename $$file); \
	  ln -s $$file $(HANDOFF_BAD_WORK)/no_fast_model/; \
	  test $$name = compare || ln -s $$file $(HANDOFF_BAD_WORK)/broken_compare/; \
	  test $$name = compare || ln -s $$file $(HANDOFF_BAD_WORK)/no_reset_end/; \
	  test $$name = $(HANDOFF_SLOW_LIB) || ln -s $$file $(HANDOFF_BAD_WORK)/no_unread_input/; \
	done
	@rm $(HANDOFF_BAD_WORK)/no_fast_model/$(TOP)_$(FAST_CORNER).lib
	@cp $(HANDOFF_BAD)/compare.tsv $(HANDOFF_BAD_WORK)/broken_compare/compare/
	@sed '/pin("$(subst [,\[,$(subst ],\],$(HANDOFF_DROPPED_INPUT)))")/,/^    }/d' $(VIEWS)/$(HANDOFF_SLOW_LIB) \
	  > $(HANDOFF_BAD_WORK)/no_unread_input/$(HANDOFF_SLOW_LIB)
	@awk -F'\t' -v OFS='\t' -v resets="$(HANDOFF_RESETS)" 'BEGIN { split(resets, names, " "); for (i in names) reset[names[i]] = 1 } \
	  $$1 ~ /^shift_/ && $$2 in reset { $$11 = "" } 1' $(VIEWS)/compare/compare.tsv > $(HANDOFF_BAD_WORK)/no_reset_end/compare/compare.tsv
	@! cmp -s $(VIEWS)/$(HANDOFF_SLOW_LIB) $(HANDOFF_BAD_WORK)/no_unread_input/$(HANDOFF_SLOW_LIB) \
	  || { echo "FAILED: handoff_tables_bad: $(HANDOFF_DROPPED_INPUT) not found in $(HANDOFF_SLOW_LIB)"; exit 1; }
	@! cmp -s $(VIEWS)/compare/compare.tsv $(HANDOFF_BAD_WORK)/no_reset_end/compare/compare.tsv \
	  || { echo "FAILED: handoff_tables_bad: no shift-mode reset rows in compare.tsv"; exit 1; }
	@while IFS='	' read -r case message; do \
	  views=$(VIEWS); report=$(REPORT); figures=$(firstword $(HANDOFF_CLOCK_FIGURES)); \
	  case $$case in \
	    no_fast_model|broken_compare|no_unread_input|no_reset_end) views=$(HANDOFF_BAD_WORK)/$$case ;; \
	    no_clock_power) report=$(HANDOFF_BAD)/report.json ;; \
	    broken_figures) figures=$(HANDOFF_BAD)/clock.figures ;; \
	    *) echo "FAILED: unknown case $$case"; exit 1 ;; \
	  esac; \
	  if $(call handoff_figures,$$views,$$report,$$figures) > $(LOGS)/handoff_tables_bad.log 2>&1; then \
	    echo "FAILED: handoff tables passed $$case"; exit 1; fi; \
	  grep -qF -- "$$message" $(LOGS)/handoff_tables_bad.log || { tail -n 1 $(LOGS)/handoff_tables_bad.log; \
	    echo "FAILED: $$case: no complaint: $$message"; exit 1; }; \
	  echo "handoff tables refused $$case: $$(tail -n 1 $(LOGS)/handoff_tables_bad.log)"; \
	done < $(HANDOFF_BAD)/expected.txt

# CLOCK REPORT REPEAT
# The routed clock reports at the slow and fast corners are written a
# second time from FLOW_RUN's database, into a folder of their own, and
# must equal the first ones byte for byte, with the parasitics that they
# extract. make clock_report_repeat CLOCK_REPEAT_FIRST=DIR holds them to
# the reports that another run wrote.
CLOCK_REPEAT_FIRST ?= $(FLOW_CHECK_DIR)
CLOCK_REPEAT_DIR := $(FLOW_CHECK_DIR)/clock_repeat
CLOCK_REPEAT_REPORTS := $(foreach corner,$(CLOCK_REPORT_CORNERS),clock_final_$(corner).txt)
CLOCK_REPEAT_FILES := $(foreach report,$(CLOCK_REPEAT_REPORTS),$(report) $(basename $(report)).figures $(basename $(report)).spef)

# $(call clock_repeat_compare,FIRST,SECOND)
clock_repeat_compare = for file in $(CLOCK_REPEAT_FILES); do \
  for folder in $(1) $(2); do \
    test -f $$folder/$$file || { echo "CLOCK REPEAT FAIL: $$folder/$$file is missing"; exit 1; }; \
  done; \
  cmp -s $(1)/$$file $(2)/$$file || { echo "CLOCK REPEAT FAIL: $(2)/$$file differs from $(1)/$$file"; exit 1; }; \
  done; \
  echo "CLOCK REPEAT PASS: $(2) equals $(1) in $(words $(CLOCK_REPEAT_FILES)) files"

.PHONY: clock_report_repeat clock_report_repeat_bad

clock_report_repeat: $(addprefix $(CLOCK_REPEAT_FIRST)/,$(CLOCK_REPEAT_REPORTS))
	@rm -rf $(CLOCK_REPEAT_DIR)
	@$(MAKE) FLOW_CHECK_DIR=$(CLOCK_REPEAT_DIR) LOGS=$(CLOCK_REPEAT_DIR)/logs $(addprefix $(CLOCK_REPEAT_DIR)/,$(CLOCK_REPEAT_REPORTS))
	@$(call clock_repeat_compare,$(CLOCK_REPEAT_FIRST),$(CLOCK_REPEAT_DIR))

# The first reports must equal a linked copy of themselves. Then a copy with
# one insertion figure changed and one without the fast corner's parasitics
# must each fail with their message.
CLOCK_REPEAT_BAD_WORK := $(BUILD)/clock_report_repeat_bad
CLOCK_REPEAT_CHANGED := $(basename $(firstword $(CLOCK_REPEAT_REPORTS))).figures
CLOCK_REPEAT_DROPPED := $(basename $(lastword $(CLOCK_REPEAT_REPORTS))).spef

clock_report_repeat_bad: $(addprefix $(CLOCK_REPEAT_FIRST)/,$(CLOCK_REPEAT_REPORTS))
	@rm -rf $(CLOCK_REPEAT_BAD_WORK)
	@mkdir -p $(LOGS) $(addprefix $(CLOCK_REPEAT_BAD_WORK)/,same changed missing)
	@for file in $(CLOCK_REPEAT_FILES); do \
	  for case in same changed missing; do ln -s $(abspath $(CLOCK_REPEAT_FIRST))/$$file $(CLOCK_REPEAT_BAD_WORK)/$$case/; done; \
	done
	@rm $(CLOCK_REPEAT_BAD_WORK)/changed/$(CLOCK_REPEAT_CHANGED) $(CLOCK_REPEAT_BAD_WORK)/missing/$(CLOCK_REPEAT_DROPPED)
	@sed 's/^\(clk_insertion_mean_ns [0-9.]*\)$$/\11/' $(CLOCK_REPEAT_FIRST)/$(CLOCK_REPEAT_CHANGED) \
	  > $(CLOCK_REPEAT_BAD_WORK)/changed/$(CLOCK_REPEAT_CHANGED)
	@! cmp -s $(CLOCK_REPEAT_FIRST)/$(CLOCK_REPEAT_CHANGED) $(CLOCK_REPEAT_BAD_WORK)/changed/$(CLOCK_REPEAT_CHANGED) \
	  || { echo "FAILED: clock_report_repeat_bad: no clk_insertion_mean_ns in $(CLOCK_REPEAT_CHANGED)"; exit 1; }
	@( $(call clock_repeat_compare,$(CLOCK_REPEAT_FIRST),$(CLOCK_REPEAT_BAD_WORK)/same) ) > $(LOGS)/clock_report_repeat_same.log 2>&1 \
	  || { cat $(LOGS)/clock_report_repeat_same.log; echo "FAILED: clock report repeat refused the reports themselves"; exit 1; }
	@for case in "changed differs from" "missing $(CLOCK_REPEAT_DROPPED) is missing"; do \
	  set -- $$case; name=$$1; shift; expected="$$*"; log=$(LOGS)/clock_report_repeat_$$name.log; \
	  if ( $(call clock_repeat_compare,$(CLOCK_REPEAT_FIRST),$(CLOCK_REPEAT_BAD_WORK)/$$name) ) > $$log 2>&1; then \
	    echo "FAILED: clock report repeat passed $$name"; exit 1; fi; \
	  grep -q "^CLOCK REPEAT FAIL: .*$$expected" $$log || { cat $$log; echo "FAILED: $$name: no complaint: $$expected"; exit 1; }; \
	  echo "clock report repeat refused $$name: $$(cat $$log)"; \
	done

# ABSTRACT AS WRITTEN
# The router's own abstract blocks met5 over the supply ports, which is why
# scripts/lef_supply_pins.py rewrites it. The abstract check must refuse it
# for that alone: every complaint is an obstruction over or too close to
# supply port shapes, and both supply nets have one.
LEF_WRITTEN ?= $(VIEWS)/work/$(TOP)_abstract.lef
SUPPLY_NETS := $(call block_value,power_net) $(call block_value,ground_net)

# $(call lef_written,ABSTRACT,LOG)
lef_written = $(LEF_CHECK) $(1) > $(2) 2>&1; status=$$?; \
  test $$status -ne 0 && grep -q '^LEF CHECK FAIL: ' $(2) || { echo "LEF WRITTEN FAIL: the check did not refuse $(1)"; exit 1; }; \
  others=$$(grep '^FAIL: ' $(2) | grep -Evc '^FAIL: met5 obstruction (covers|is within spacing of) [0-9]+ of [0-9]+ \S+ port shapes'); \
  test $$others -eq 0 || { echo "LEF WRITTEN FAIL: the check refused $(1) for $$others other fault(s)"; exit 1; }; \
  for net in $(SUPPLY_NETS); do \
    grep -q "^FAIL: met5 obstruction covers [0-9]* of [0-9]* $$net port shapes" $(2) \
      || { echo "LEF WRITTEN FAIL: the check found no $$net port shape covered in $(1)"; exit 1; }; \
  done; \
  grep '^FAIL: ' $(2) | sed 's/^FAIL: //'; \
  echo "LEF WRITTEN PASS: $(1) is refused for its blocked supply ports alone"

.PHONY: lef_check_written lef_check_written_bad

lef_check_written: $(LEF_WRITTEN)
	@mkdir -p $(LOGS)
	@( $(call lef_written,$(LEF_WRITTEN),$(LOGS)/lef_check_written.log) ) > $(LOGS)/lef_check_written.txt; status=$$?; \
	  sed 's/^/         /' $(LOGS)/lef_check_written.txt; exit $$status

# The cut-back abstract of the same views, which the check passes, and an
# abstract that it refuses for a missing strap end and open met5 must each
# fail with their message.
lef_check_written_bad: $(VIEWS)/$(TOP).lef
	@mkdir -p $(LOGS)
	@for case in "$(VIEWS)/$(TOP).lef did not refuse" "$(LEF_BAD)/open.lef 2 other fault(s)"; do \
	  set -- $$case; abstract=$$1; shift; expected="$$*"; log=$(LOGS)/lef_check_written_$$(basename $$abstract .lef).log; \
	  if ( $(call lef_written,$$abstract,$$log.check) ) > $$log 2>&1; then \
	    echo "FAILED: lef check written passed $$abstract"; exit 1; fi; \
	  grep -qF -- "$$expected" $$log || { cat $$log; echo "FAILED: $$abstract: no complaint: $$expected"; exit 1; }; \
	  echo "lef check written refused $$abstract: $$(cat $$log)"; \
	done

# GATE PROOFS
# The gated units and the extender that holds them against their release
# 1.4 RTL. The equivalence checker proves the units whose registers load
# as before, and k-induction proves all four with each clock gate read as
# an enable.
GATE_PROOF_WORK := $(BUILD)/gate_proofs
GATE_PROOF_CASES := tests/cases/gate_proofs
GATE_PROOF_UNITS := extend_control hsp_output xdrop_unit extender
GATE_EQUIV_UNITS := extend_control hsp_output
GATE_PROOF_LIB = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(SLOW_CORNER).lib
GATE_PROOF_MACROS = $(foreach sram,$(SRAM_MASTERS),$(KIT)/sky130_sram_macros/verilog/$(sram).v)

# $(call gate_equiv,UNIT,RTL_DIR,WORK_DIR)
gate_equiv = $(GATE_EQUIV) $(1) $(3) $(BUILD)/tech $(EQUIV_THREADS) $(GATE_PROOF_CASES)/unit.sdc \
  $(GATE_PROOF_CASES)/release_1.4 $(2)/hsp_pkg.sv $(2)/clock_gate.sv $(2)/$(1).sv

.PHONY: gate_proofs gate_proofs_bad

gate_proofs: $(BUILD)/tech/cells.tcl
	@test -n "$(GATE_EQUIV)" || { echo "GATE_EQUIV (the equivalence checker's unit job) is not set"; exit 1; }
	@mkdir -p $(GATE_PROOF_WORK) $(LOGS)
	@failed=""; \
	for unit in $(GATE_EQUIV_UNITS); do \
	  start=$$(date +%s); \
	  if $(call gate_equiv,$$unit,rtl,$(GATE_PROOF_WORK)/equivalence/$$unit) > $(LOGS)/gate_equiv_$$unit.log 2>&1; then \
	    echo "gate equivalence  $$unit  PROVEN  $$(( $$(date +%s) - start )) s, register by register"; \
	  else \
	    tail -n 3 $(LOGS)/gate_equiv_$$unit.log; echo "gate equivalence  $$unit  FAILED"; failed="$$failed $$unit"; \
	  fi; \
	done; \
	scripts/gate_proofs.sh rtl $(GATE_PROOF_WORK)/induction $(GATE_PROOF_LIB) "$(GATE_PROOF_MACROS)" $(GATE_PROOF_UNITS) \
	  || failed="$$failed induction"; \
	test -z "$$failed" || { echo "FAILED: gate proofs:$$failed"; exit 1; }

# Each mutant drops one term of one gate's enable in a copy of the RTL. Its
# k-induction proofs (those of the fourth column) must end with a failed
# assertion, and where the equivalence checker proves the unit it must find
# a difference.
gate_proofs_bad: $(BUILD)/tech/cells.tcl
	@test -n "$(GATE_EQUIV)" || { echo "GATE_EQUIV (the equivalence checker's unit job) is not set"; exit 1; }
	@rm -rf $(GATE_PROOF_WORK)/mutants
	@mkdir -p $(GATE_PROOF_WORK)/mutants $(LOGS)
	@number=0; \
	while IFS='	' read -r unit gate enable proofs; do \
	  number=$$((number + 1)); \
	  work=$(GATE_PROOF_WORK)/mutants/$$number; \
	  log=$(LOGS)/gate_proofs_bad_$$number.log; \
	  change=$$(python3 scripts/gate_mutant.py rtl $$work/rtl $$unit $$gate "$$enable") || exit 1; \
	  echo "mutant $$number  $$change"; \
	  for proof in $$proofs; do \
	    if scripts/gate_proofs.sh $$work/rtl $$work/induction $(GATE_PROOF_LIB) "$(GATE_PROOF_MACROS)" $$proof > $$log 2>&1; then \
	      echo "FAILED: the $$proof proof passed mutant $$number"; exit 1; fi; \
	    grep -q "^gate proof  $$proof  FAILED" $$log || { tail -n 3 $$log; echo "FAILED: mutant $$number gave no failed assertion in the $$proof proof"; exit 1; }; \
	    echo "          $$proof induction:$$(sed -n 's/^gate proof  [a-z_]*  FAILED.*s: //p' $$log)"; \
	  done; \
	  case " $(GATE_EQUIV_UNITS) " in *" $$unit "*) \
	    status=0; \
	    $(call gate_equiv,$$unit,$$work/rtl,$$work/equivalence) > $$log.equiv 2>&1 || status=$$?; \
	    test $$status -eq 1 || { tail -n 3 $$log.equiv; echo "FAILED: mutant $$number: equivalence exit $$status, not a difference"; exit 1; }; \
	    echo "          $$unit equivalence: a difference";; \
	  esac; \
	done < $(GATE_PROOF_CASES)/mutants.txt; \
	test $$number -gt 0 || { echo "FAILED: no mutants in $(GATE_PROOF_CASES)/mutants.txt"; exit 1; }; \
	echo "gate proofs: all $$number mutants fail"

# LANE TOGGLES
# Toggle counts of the X-drop lanes and matrix read ports in the power
# window of a sign-off run. make lane_toggles POWER_RUN=DIR reads another.
LANE_TOGGLES_CASES := tests/cases/lane_toggles
LANE_TOGGLES_BAD_DIR = $(BUILD)/lane_toggles_bad
LANE_TOGGLES_BAD_LAYOUT := $(addprefix $(PNR_DIR)/final.,def gds v odb sdc)

.PHONY: lane_toggles lane_toggles_cases lane_toggles_bad

lane_toggles:
	@python3 scripts/lane_toggles.py $(POWER_RUN)/activity/activity.tcl $(POWER_RUN)/activity/run.log

# An excerpt of a passing run must pass. The excerpt of release 1.6's run
# and each damaged copy of the good one must fail with its own message.
LANE_TOGGLES_WORK = $(BUILD)/lane_toggles_cases

lane_toggles_cases:
	@rm -rf $(LANE_TOGGLES_WORK)
	@mkdir -p $(LANE_TOGGLES_WORK) $(LOGS)
	@cp $(LANE_TOGGLES_CASES)/*.tcl $(LANE_TOGGLES_CASES)/*.log $(LANE_TOGGLES_WORK)/
	@head -n 200 $(LANE_TOGGLES_CASES)/good.tcl > $(LANE_TOGGLES_WORK)/truncated.tcl
	@sed '5s/{\([0-9.e+]*\) /{\1, /' $(LANE_TOGGLES_CASES)/good.tcl > $(LANE_TOGGLES_WORK)/unparsed.tcl
	@grep -v 'left_unit.prefix1_q\\\[2' $(LANE_TOGGLES_CASES)/good.tcl > $(LANE_TOGGLES_WORK)/missing.tcl
	@grep -v window_end_ns $(LANE_TOGGLES_CASES)/good.log > $(LANE_TOGGLES_WORK)/nowindow.log
	@sed 's/window_start_ns .*/window_start_ns 200000.000/' $(LANE_TOGGLES_CASES)/good.log > $(LANE_TOGGLES_WORK)/reversed.log
	@python3 scripts/lane_toggles.py $(LANE_TOGGLES_WORK)/good.tcl $(LANE_TOGGLES_WORK)/good.log \
	  > $(LOGS)/lane_toggles_good.log 2>&1 || { cat $(LOGS)/lane_toggles_good.log; echo "FAILED: lane toggles refused the good excerpt"; exit 1; }
	@while IFS='	' read -r activity log message; do \
	  if python3 scripts/lane_toggles.py $(LANE_TOGGLES_WORK)/$$activity $(LANE_TOGGLES_WORK)/$$log \
	    > $(LOGS)/lane_toggles_case.log 2>&1; then echo "FAILED: lane toggles passed $$activity with $$log"; exit 1; fi; \
	  grep -qF -- "$$message" $(LOGS)/lane_toggles_case.log || { cat $(LOGS)/lane_toggles_case.log; echo "FAILED: $$activity: no complaint: $$message"; exit 1; }; \
	  echo "lane toggles refused $$activity with $$log: $$(tail -n 1 $(LOGS)/lane_toggles_case.log)"; \
	done < $(LANE_TOGGLES_CASES)/expected.txt

# Release 1.6's workload (the identity matrix and subjects without
# substitutions) on this layout, in a copy of the project, must fail. The
# layout is taken as built and never remade here.
lane_toggles_bad:
	@for file in $(SYNTH_NETLIST) $(LANE_TOGGLES_BAD_LAYOUT) $(TECH_FILES); do \
	  test -f $$file || { echo "FAILED: lane_toggles_bad: no $$file (make all first)"; exit 1; }; done
	@rm -rf $(LANE_TOGGLES_BAD_DIR)
	@mkdir -p $(LANE_TOGGLES_BAD_DIR)/project/build/pnr $(LOGS)
	@git ls-files -z | xargs -0 cp --parents -t $(LANE_TOGGLES_BAD_DIR)/project
	@patch -s -d $(LANE_TOGGLES_BAD_DIR)/project -p1 < $(LANE_TOGGLES_CASES)/workload_v16.patch
	@for file in $(LANE_TOGGLES_BAD_LAYOUT); do ln -s $(abspath $$file) $(LANE_TOGGLES_BAD_DIR)/project/build/pnr/; done
	@ln -s $(abspath $(dir $(SYNTH_NETLIST))) $(LANE_TOGGLES_BAD_DIR)/project/build/synth
	@ln -s $(abspath $(BUILD)/tech) $(LANE_TOGGLES_BAD_DIR)/project/build/tech
	$(call run,lane toggles  release 1.6 workload,$(LOGS)/lane_toggles_bad_power.log,( cd $(LANE_TOGGLES_BAD_DIR)/project && \
	  signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_CONFIG) --only power --out $(abspath $(LANE_TOGGLES_BAD_DIR))/signoff ))
	$(call run,lane toggles  release 1.6 workload (must fail),$(LOGS)/lane_toggles_bad.log,{ ! python3 scripts/lane_toggles.py \
	  $(LANE_TOGGLES_BAD_DIR)/signoff/activity/activity.tcl $(LANE_TOGGLES_BAD_DIR)/signoff/activity/run.log && \
	  grep -q "^FAIL: " $(LOGS)/lane_toggles_bad.log; })
	@tail -n 1 $(LOGS)/lane_toggles_bad.log
