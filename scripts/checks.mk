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
