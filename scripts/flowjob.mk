# RC TABLE AND STAGE MARGINS
# make rc_fit FLOW_RUN=DIR fits flow/rc_table.tcl to the routed database of
# the run in DIR. rc_check and margin_check measure a run against the table
# and against the margins of flow/block.tcl. Their _bad twins must fail.
FLOW_RUN ?= $(PNR_DIR)
FLOW_CHECK_DIR ?= $(BUILD)/flow_checks
# The jobs read the kit's files from the build's own tech folder, also for
# the database of another run.
FLOW_JOB_TECH := $(BUILD)/tech/cells.tcl
RC_TABLE_FILE := flow/rc_table.tcl
RC_DUMP := scripts/rc_dump.tcl
RC_SCALED_TABLE := $(FLOW_CHECK_DIR)/rc_table_scaled.tcl

# Every layout stage sources the table, so a new fit reruns them all.
PNR_SETTINGS += $(RC_TABLE_FILE)
ROUTE_SETTINGS += $(RC_TABLE_FILE)

.PHONY: rc_fit rc_check rc_check_bad margin_check margin_check_bad

# $(call rc_dump,NAME,DATABASE,PARASITICS,CLOCKS,TABLE)
# The nets file is the target, and the endpoint file comes with it.
define rc_dump
$(FLOW_CHECK_DIR)/$(1)_nets.tsv: $(2) $(RC_DUMP) $(5) $(PNR_SETTINGS) flow/corners.tcl $(PNR_SDC) | $(FLOW_JOB_TECH)
	$$(call run,rc dump  $(1) ($(3)),$(LOGS)/rc_dump_$(1).log,env $$(PNR_ENV) REPORT_DIR=$(FLOW_CHECK_DIR) \
	  RC_TABLE=$(if $(5),$(5),$(FLOW_CHECK_DIR)/no_table.tcl) DB_IN=$(2) PARASITICS=$(3) CLOCKS=$(4) \
	  NETS_OUT=$$@ ENDPOINTS_OUT=$(FLOW_CHECK_DIR)/$(1)_endpoints.tsv $$(PNR) $(RC_DUMP))

$(FLOW_CHECK_DIR)/$(1)_endpoints.tsv: $(FLOW_CHECK_DIR)/$(1)_nets.tsv
	@test -f $$@
endef

# Without a table the estimate's per-layer lengths are still exact, and
# the fit needs nothing else from the global-route dump.
$(eval $(call rc_dump,fit_groute,$(FLOW_RUN)/7_grt.odb,global_route,propagated,))
$(eval $(call rc_dump,route,$(FLOW_RUN)/8_route.odb,extracted,propagated,))
$(eval $(call rc_dump,signoff,$(FLOW_RUN)/final.odb,openrcx,propagated,))
$(eval $(call rc_dump,eco,$(FLOW_RUN)/9_clock.odb,openrcx,propagated,))
$(eval $(call rc_dump,place,$(FLOW_RUN)/5_place.odb,placement,ideal,$(RC_TABLE_FILE)))
$(eval $(call rc_dump,cts,$(FLOW_RUN)/6_cts.odb,placement,propagated,$(RC_TABLE_FILE)))
$(eval $(call rc_dump,groute,$(FLOW_RUN)/7_grt.odb,global_route,propagated,$(RC_TABLE_FILE)))
$(eval $(call rc_dump,groute_scaled,$(FLOW_RUN)/7_grt.odb,global_route,propagated,$(RC_SCALED_TABLE)))

# FIT
# RC_FIT_WITH names the check folders of more routes of the flow, such as
# those of make groute_draws, whose long nets the fit takes as well. With
# RC_FIT_KEEP_VALUES=1 the table's per-layer and via values stay, and only
# the shares for isolated and dense wires are fitted.
RC_FIT_WITH ?=
RC_FIT_KEEP_VALUES ?=
rc_fit: $(FLOW_CHECK_DIR)/route_nets.tsv $(FLOW_CHECK_DIR)/fit_groute_nets.tsv
	@for dir in $(RC_FIT_WITH); do test -f $$dir/route_nets.tsv && test -f $$dir/fit_groute_nets.tsv \
	  || { echo "FAILED: rc fit: $$dir lacks route_nets.tsv or fit_groute_nets.tsv"; exit 1; }; done
	$(call run,rc fit   $(RC_TABLE_FILE),$(LOGS)/rc_fit.log,python3 scripts/rc_fit.py $< $(addsuffix /route_nets.tsv,$(RC_FIT_WITH)) $(RC_TABLE_FILE) \
	  --estimate $(FLOW_CHECK_DIR)/fit_groute_nets.tsv $(addsuffix /fit_groute_nets.tsv,$(RC_FIT_WITH)) \
	  $(if $(filter 1,$(RC_FIT_KEEP_VALUES)),--keep-values $(RC_TABLE_FILE)) \
	  --source "$(FLOW_RUN)/8_route.odb (md5 $$(md5sum < $(FLOW_RUN)/8_route.odb | cut -c1-12)) and 7_grt.odb$(if $(RC_FIT_WITH), with the routes of $(RC_FIT_WITH))")
	@sed -n '/^met\|^mcon\|^via\|within\|percentile\|density\|kept/s/^/         /p' $(LOGS)/rc_fit.log

# ESTIMATE AGAINST EXTRACTION
RC_CHECK = python3 scripts/rc_check.py $(FLOW_CHECK_DIR)/$(1)_nets.tsv $(FLOW_CHECK_DIR)/$(1)_endpoints.tsv \
  $(FLOW_CHECK_DIR)/route_nets.tsv $(FLOW_CHECK_DIR)/route_endpoints.tsv --list $(FLOW_CHECK_DIR)/$(1)_compare.tsv

rc_check: $(FLOW_CHECK_DIR)/groute_endpoints.tsv $(FLOW_CHECK_DIR)/route_endpoints.tsv
	@mkdir -p $(LOGS)
	@$(call RC_CHECK,groute) > $(LOGS)/rc_check.log 2>&1; status=$$?; \
	  sed 's/^/         /' $(LOGS)/rc_check.log; exit $$status

# The fitted capacitance scaled by 0.7 must fail the check.
$(RC_SCALED_TABLE): $(RC_TABLE_FILE)
	@mkdir -p $(dir $@)
	@awk '{ for (i = 1; i < NF; i++) if ($$i == "-capacitance") $$(i + 1) = sprintf("%.4e", $$(i + 1) * 0.7); print }' $< > $@

rc_check_bad: $(FLOW_CHECK_DIR)/groute_scaled_endpoints.tsv $(FLOW_CHECK_DIR)/route_endpoints.tsv
	$(call run,rc check  capacitance scaled by 0.7 (must fail),$(LOGS)/rc_check_bad.log,{ { ! $(call RC_CHECK,groute_scaled); } && grep -q "RC CHECK FAIL" $(LOGS)/rc_check_bad.log; })
	@grep "within\|RC CHECK" $(LOGS)/rc_check_bad.log | sed 's/^/         /'

# FIT NET BY NET
# rc_listing writes the check's per-net listing and the net boxes of a run
# and fails only where it cannot (the check's figure itself is rc_check's).
# make rc_compare RC_COMPARE_WITH=DIR compares, net by net, the fit of the
# run in DIR (a folder with 7_grt.odb and 8_route.odb, such as another
# build's pnr folder or a global-route draw) with this run's
# (scripts/rc_compare.py), both on this checkout's table; DIR's dumps are
# written under this build.
NET_BOXES := scripts/net_boxes.tcl
RC_COMPARE_WITH ?=
RC_COMPARE_NAMES ?= base this
# Each other run has its own dump folder, so that no dump of one is taken
# for another's.
RC_COMPARE_DIR = $(FLOW_CHECK_DIR)/compare_with/$(subst /,_,$(abspath $(RC_COMPARE_WITH)))

.PHONY: rc_listing rc_compare groute_draws

$(FLOW_CHECK_DIR)/net_boxes.tsv: $(FLOW_RUN)/8_route.odb $(NET_BOXES)
	$(call run,net boxes  $<,$(LOGS)/net_boxes.log,env DB_IN=$< BOXES_OUT=$@ $(PNR) $(NET_BOXES))

rc_listing: $(FLOW_CHECK_DIR)/groute_endpoints.tsv $(FLOW_CHECK_DIR)/route_endpoints.tsv $(FLOW_CHECK_DIR)/net_boxes.tsv \
  $(FLOW_CHECK_DIR)/fit_groute_nets.tsv
	@mkdir -p $(LOGS)
	@rm -f $(FLOW_CHECK_DIR)/groute_compare.tsv
	@$(call RC_CHECK,groute) > $(LOGS)/rc_listing.log 2>&1; \
	  { grep -q "^estimate within" $(LOGS)/rc_listing.log && test -s $(FLOW_CHECK_DIR)/groute_compare.tsv; } \
	  || { cat $(LOGS)/rc_listing.log; echo "FAILED: rc listing of $(FLOW_RUN)"; exit 1; }
	@echo "         $(FLOW_RUN): $$(grep '^estimate within' $(LOGS)/rc_listing.log)"

rc_compare: rc_listing
	@test -n "$(RC_COMPARE_WITH)" || { echo "FAILED: rc_compare needs RC_COMPARE_WITH, the folder of another run's databases"; exit 1; }
	@test -f $(RC_COMPARE_WITH)/7_grt.odb && test -f $(RC_COMPARE_WITH)/8_route.odb \
	  || { echo "FAILED: $(RC_COMPARE_WITH) lacks 7_grt.odb or 8_route.odb"; exit 1; }
	@$(MAKE) --no-print-directory rc_listing FLOW_RUN=$(RC_COMPARE_WITH) FLOW_CHECK_DIR=$(RC_COMPARE_DIR) LOGS=$(RC_COMPARE_DIR)/logs
	$(call run,rc compare  $(RC_COMPARE_WITH) with $(FLOW_RUN),$(LOGS)/rc_compare.log,python3 scripts/rc_compare.py \
	  --run $(word 1,$(RC_COMPARE_NAMES)) $(RC_COMPARE_DIR)/groute_compare.tsv $(RC_COMPARE_DIR)/net_boxes.tsv \
	  --run $(word 2,$(RC_COMPARE_NAMES)) $(FLOW_CHECK_DIR)/groute_compare.tsv $(FLOW_CHECK_DIR)/net_boxes.tsv)
	@cat $(LOGS)/rc_compare.log

# GLOBAL-ROUTE DRAWS
# The global and detailed route again from this run's clock tree at other
# draws of the global router's net order (GROUTE_SEED), each in a folder of
# its own, with the RC table's fit on each. They measure how far the fit
# moves between routes of one placement and tree; the layout stages never
# take a draw.
GROUTE_DRAWS ?= 11 12
GROUTE_DRAW_DIR := $(BUILD)/groute_draws

groute_draws: $(PNR_DIR)/6_cts.odb | $(FLOW_JOB_TECH)
	@for seed in $(GROUTE_DRAWS); do \
	  dir=$(GROUTE_DRAW_DIR)/seed$$seed; rm -rf $$dir; mkdir -p $$dir; \
	  echo "groute draw $$seed  $$dir"; \
	  input=$(PNR_DIR)/6_cts.odb; \
	  for stage in 7_grt:global_route 8_route:detailed_route; do \
	    name=$${stage%%:*}; script=$${stage##*:}; \
	    env TECH_DIR=$(BUILD)/tech SDC_FILE=$(PNR_SDC) REPORT_DIR=$$dir/reports PLACEMENT_SEED= GROUTE_SEED=$$seed \
	      DB_IN=$$input DB_OUT=$$dir/$$name.odb $(PNR) flow/$$script.tcl > $$dir/$$name.log 2>&1 \
	      || { tail -n 20 $$dir/$$name.log; echo "FAILED: groute draw $$seed $$name"; exit 1; }; \
	    input=$$dir/$$name.odb; \
	  done; \
	  grep -qx "global route draw $$seed" $$dir/7_grt.log || { echo "FAILED: groute draw $$seed: the global route took no draw"; exit 1; }; \
	  $(MAKE) --no-print-directory rc_listing FLOW_RUN=$$dir FLOW_CHECK_DIR=$$dir/flow_checks LOGS=$$dir/logs || exit 1; \
	done

# STAGE MARGINS
# The detailed-route margin is spent by the ECO's repair, which reads the
# layout after the clock ECO on OpenROAD's extraction, so that stage is
# timed there. Sign-off's side is the final layout on the same extraction.
MARGIN_CHECK := python3 scripts/margin_check.py --settings flow/block.tcl --signoff $(FLOW_CHECK_DIR)/signoff_endpoints.tsv \
  --place $(FLOW_CHECK_DIR)/place_endpoints.tsv --cts $(FLOW_CHECK_DIR)/cts_endpoints.tsv \
  --groute $(FLOW_CHECK_DIR)/groute_endpoints.tsv --droute $(FLOW_CHECK_DIR)/eco_endpoints.tsv \
  --hold-groute $(FLOW_CHECK_DIR)/groute_hold.tsv --hold-eco $(FLOW_CHECK_DIR)/eco_hold.tsv \
  --hold-signoff $(FLOW_CHECK_DIR)/signoff_hold.tsv
MARGIN_DUMPS := $(addprefix $(FLOW_CHECK_DIR)/,$(addsuffix _endpoints.tsv,signoff place cts groute eco) \
  groute_hold.tsv eco_hold.tsv signoff_hold.tsv)

margin_check: $(MARGIN_DUMPS)
	@mkdir -p $(LOGS)
	@$(MARGIN_CHECK) > $(LOGS)/margin_check.log 2>&1; status=$$?; \
	  sed 's/^/         /' $(LOGS)/margin_check.log; exit $$status

# Margins of zero before detailed route must fail.
margin_check_bad: $(MARGIN_DUMPS)
	$(call run,margin check  zero margins (must fail),$(LOGS)/margin_check_bad.log,{ { ! $(MARGIN_CHECK) --margin place=0 --margin cts=0 --margin groute=0; } && grep -q "MARGIN CHECK FAIL" $(LOGS)/margin_check_bad.log; })
	@grep "MARGIN CHECK" $(LOGS)/margin_check_bad.log | sed 's/^/         /'

# HOLD MARGIN
# Hold slack at the fast corner after global route, before the ECO and on
# the final layout, for the hold margins of the global-route and ECO repairs.
HOLD_DUMP := scripts/hold_dump.tcl

# $(call hold_dump,NAME,DATABASE,PARASITICS)
define hold_dump
$(FLOW_CHECK_DIR)/$(1)_hold.tsv: $(2) $(HOLD_DUMP) $(PNR_SETTINGS) flow/corners.tcl $(PNR_SDC) | $(FLOW_JOB_TECH)
	$$(call run,hold dump  $(1) ($(3)),$(LOGS)/hold_dump_$(1).log,env $$(PNR_ENV) REPORT_DIR=$(FLOW_CHECK_DIR) \
	  DB_IN=$(2) PARASITICS=$(3) ENDPOINTS_OUT=$$@ $$(PNR) $(HOLD_DUMP))
endef

$(eval $(call hold_dump,groute,$(FLOW_RUN)/7_grt.odb,global_route))
$(eval $(call hold_dump,eco,$(FLOW_RUN)/9_clock.odb,openrcx))
$(eval $(call hold_dump,signoff,$(FLOW_RUN)/final.odb,openrcx))

# CLOCK REPORT
# Clock arrival by group of sinks, and each clock's cells and wire, at the
# slow and fast corners, one session each. The clock tree and global-route
# databases are timed on the estimates of their stages, the routed one on
# the flow's own extraction. Each report has a figures file beside it.
CLOCK_REPORT_CORNERS := $(SLOW_CORNER) $(FAST_CORNER)
CLOCK_REPORT_SECTIONS := INSERTION "ARRIVAL BY GROUP" "CLOCK CELLS" "CLOCK WIRE"
clock_reports = $(foreach corner,$(CLOCK_REPORT_CORNERS),$(FLOW_CHECK_DIR)/clock_$(1)_$(corner).txt)

.PHONY: clock_report_cts clock_report_groute clock_report clock_check clock_check_bad

clock_report_cts: $(call clock_reports,cts)
	@cat $^

clock_report_groute: $(call clock_reports,groute)
	@cat $^

clock_report: $(call clock_reports,final)
	@cat $^

# $(call clock_report,STAGE,DATABASE)
# A report that lacks a section or a clock fails, and leaves no figures.
define clock_report
$(FLOW_CHECK_DIR)/clock_$(1)_%.txt: $(2) scripts/clock_report.tcl $(PNR_SETTINGS) $(PNR_SDC) | $(FLOW_JOB_TECH)
	@mkdir -p $$(dir $$@)
	@rm -f $$@ $$(basename $$@).figures
	$$(call run,clock report  $(1) $$*,$(LOGS)/clock_report_$(1)_$$*.log,env TECH_DIR=$(BUILD)/tech SDC_FILE=$(PNR_SDC) \
	  STAGE=$(1) CORNER=$$* DB_IN=$(2) REPORT_OUT=$$@ FIGURES_OUT=$$(basename $$@).figures SPEF_OUT=$$(basename $$@).spef \
	  $(PNR) scripts/clock_report.tcl)
	@for section in $(CLOCK_REPORT_SECTIONS); do \
	  grep -qx "$$$$section" $$@ || { echo "FAILED: clock report $(1) $$* has no $$$$section section"; rm -f $$@ $$(basename $$@).figures; exit 1; }; \
	done
	@for clock in $(CLOCK_PORTS); do \
	  grep -q "^$$$${clock}_insertion_mean_ns " $$(basename $$@).figures || { echo "FAILED: clock report $(1) $$* has no arrivals of $$$$clock"; rm -f $$@ $$(basename $$@).figures; exit 1; }; \
	done

$(FLOW_CHECK_DIR)/clock_$(1)_%.figures: $(FLOW_CHECK_DIR)/clock_$(1)_%.txt
	@test -f $$@
endef

$(eval $(call clock_report,cts,$(FLOW_RUN)/6_cts.odb))
$(eval $(call clock_report,groute,$(FLOW_RUN)/7_grt.odb))
$(eval $(call clock_report,final,$(FLOW_RUN)/final.odb))

# SKEW REPORT
# Clock skew of the timed register pairs at the slow corner with the SDC's
# derates, the arrivals by subtree and the port registers. The routed
# database is timed on sign-off's own parasitics, given by SKEW_SPEF.
SKEW_REPORT_SECTIONS := "WORST PAIRS" SUBTREES "PORT REGISTERS"
SKEW_FIGURES := worst_setup_skew_ns worst_hold_skew_ns worst_variation_ns
SKEW_SPEF ?= $(BUILD)/signoff/$(TOP)/parasitics/$(SLOW_CORNER).spef
skew_env = env TECH_DIR=$(BUILD)/tech SDC_FILE=$(PNR_SDC) CORNER=$(SLOW_CORNER)

.PHONY: skew_report_cts skew_report_groute skew_report skew_report_bad

skew_report_cts: $(FLOW_CHECK_DIR)/skew_cts_$(SLOW_CORNER).txt
	@cat $^

skew_report_groute: $(FLOW_CHECK_DIR)/skew_groute_$(SLOW_CORNER).txt
	@cat $^

skew_report: $(FLOW_CHECK_DIR)/skew_final_$(SLOW_CORNER).txt
	@cat $^

# $(call skew_report,STAGE,DATABASE,PARASITICS)
# A report that lacks a section, a figure or a clock's port skew fails, and
# leaves no figures.
define skew_report
$(FLOW_CHECK_DIR)/skew_$(1)_%.txt: $(2) $(3) scripts/skew_report.tcl $(PNR_SETTINGS) $(PNR_SDC) | $(FLOW_JOB_TECH)
	@mkdir -p $$(dir $$@)
	@rm -f $$@ $$(basename $$@).figures
	$$(call run,skew report  $(1) $$*,$(LOGS)/skew_report_$(1)_$$*.log,$(skew_env) STAGE=$(1) DB_IN=$(2) SPEF_IN=$(3) \
	  REPORT_OUT=$$@ FIGURES_OUT=$$(basename $$@).figures $(PNR) scripts/skew_report.tcl)
	@for section in $(SKEW_REPORT_SECTIONS); do \
	  grep -qx "$$$$section" $$@ || { echo "FAILED: skew report $(1) $$* has no $$$$section section"; rm -f $$@ $$(basename $$@).figures; exit 1; }; \
	done
	@for figure in $(SKEW_FIGURES) $(foreach clock,$(CLOCK_PORTS),$(clock)_port_skew_ns); do \
	  grep -q "^$$$$figure " $$(basename $$@).figures || { echo "FAILED: skew report $(1) $$* has no $$$$figure"; rm -f $$@ $$(basename $$@).figures; exit 1; }; \
	done
endef

$(eval $(call skew_report,cts,$(FLOW_RUN)/6_cts.odb,))
$(eval $(call skew_report,groute,$(FLOW_RUN)/7_grt.odb,))
$(eval $(call skew_report,final,$(FLOW_RUN)/final.odb,$(SKEW_SPEF)))

# The placed database has no clock tree, and a stage name that the script
# does not know must be refused too. Each must fail with its own message
# and leave no figures.
SKEW_BAD_DIR := $(FLOW_CHECK_DIR)/skew_bad

skew_report_bad: $(FLOW_RUN)/5_place.odb $(FLOW_RUN)/final.odb | $(FLOW_JOB_TECH)
	@mkdir -p $(SKEW_BAD_DIR) $(LOGS)
	@rm -f $(SKEW_BAD_DIR)/*
	@for case in "cts $(FLOW_RUN)/5_place.odb has no clock tree" "route $(FLOW_RUN)/final.odb must be cts, groute or final"; do \
	  set -- $$case; stage=$$1; database=$$2; shift 2; expected="$$*"; \
	  log=$(LOGS)/skew_report_bad_$$stage.log; \
	  if $(skew_env) STAGE=$$stage DB_IN=$$database SPEF_IN= REPORT_OUT=$(SKEW_BAD_DIR)/$$stage.txt \
	    FIGURES_OUT=$(SKEW_BAD_DIR)/$$stage.figures $(PNR) scripts/skew_report.tcl > $$log 2>&1; then \
	    echo "FAILED: skew report passed stage $$stage on $$database"; exit 1; fi; \
	  grep -q "^ERROR: .*$$expected" $$log || { echo "FAILED: skew report on $$database gave no complaint: $$expected"; exit 1; }; \
	  test ! -f $(SKEW_BAD_DIR)/$$stage.figures || { echo "FAILED: skew report left figures for $$database"; exit 1; }; \
	  echo "skew report refused stage $$stage on $$(basename $$database): $$(grep '^ERROR: ' $$log)"; \
	done

# CLOCK SINKS
# Every clock sink and tree cell with its nominal arrival at the slow corner
# and the tree cells above it. The global-route database is timed on its
# estimate, as its balance saw it, the routed one on sign-off's parasitics.
# make clock_compare COMPARE_RUN=DIR COMPARE_CHECKS=DIR sets this run's
# sinks beside those of another build, each against its own global-route
# balance, whose log carries the SDC's late derate of 1.05 on clock cells
# and nets.
COMPARE_STAGE ?= final
COMPARE_NAMES ?= this other
clock_sinks_files = $(FLOW_CHECK_DIR)/clock_sinks_$(1)_sinks.tsv $(FLOW_CHECK_DIR)/clock_sinks_$(1)_cells.tsv

.PHONY: clock_sinks clock_compare

clock_sinks: $(call clock_sinks_files,groute) $(call clock_sinks_files,final)

# $(call clock_sinks,STAGE,DATABASE,PARASITICS)
define clock_sinks
$(FLOW_CHECK_DIR)/clock_sinks_$(1)_sinks.tsv: $(2) $(3) scripts/clock_sinks.tcl $(PNR_SETTINGS) $(PNR_SDC)
	@mkdir -p $$(dir $$@)
	$$(call run,clock sinks  $(1),$(LOGS)/clock_sinks_$(1).log,$(skew_env) DB_IN=$(2) SPEF_IN=$(3) \
	  SINKS_OUT=$$@ CELLS_OUT=$(FLOW_CHECK_DIR)/clock_sinks_$(1)_cells.tsv $(PNR) scripts/clock_sinks.tcl)

$(FLOW_CHECK_DIR)/clock_sinks_$(1)_cells.tsv: $(FLOW_CHECK_DIR)/clock_sinks_$(1)_sinks.tsv
	@test -f $$@
endef

$(eval $(call clock_sinks,groute,$(FLOW_RUN)/7_grt.odb,))
$(eval $(call clock_sinks,final,$(FLOW_RUN)/final.odb,$(SKEW_SPEF)))

clock_compare: $(call clock_sinks_files,$(COMPARE_STAGE))
	@test -n "$(COMPARE_RUN)" -a -n "$(COMPARE_CHECKS)" || { echo "COMPARE_RUN and COMPARE_CHECKS name the other build"; exit 1; }
	@python3 scripts/clock_compare.py --window $(call block_value,clock_route_delay_window) --derate 1.05 \
	  --run $(firstword $(COMPARE_NAMES)) $(call clock_sinks_files,$(COMPARE_STAGE)) $(FLOW_RUN)/7_grt.log \
	  --run $(lastword $(COMPARE_NAMES)) $(COMPARE_CHECKS)/clock_sinks_$(COMPARE_STAGE)_sinks.tsv \
	  $(COMPARE_CHECKS)/clock_sinks_$(COMPARE_STAGE)_cells.tsv $(COMPARE_RUN)/7_grt.log

# CLOCK CHECK
# The core clock's figures at the slow corner against the clock tree limits
# of flow/block.tcl.
CLOCK_CHECK = python3 scripts/clock_check.py --corner $(SLOW_CORNER) --clock $(firstword $(call block_value,clock_ports)) \
  --max-skew "$(call block_value,clock_max_skew)" --max-insertion "$(call block_value,clock_max_insertion)" \
  --max-cells "$(call block_value,clock_max_cells)"

clock_check: $(foreach stage,cts groute final,$(FLOW_CHECK_DIR)/clock_$(stage)_$(SLOW_CORNER).figures)
	@mkdir -p $(LOGS)
	@$(CLOCK_CHECK) $(FLOW_CHECK_DIR) > $(LOGS)/clock_check.log 2>&1; status=$$?; \
	  sed 's/^/         /' $(LOGS)/clock_check.log; exit $$status

# Release 1.2's figures, typed in from its run records, must fail the check
# with every expected complaint.
CLOCK_CHECK_BAD := tests/cases/clock_check_bad

clock_check_bad:
	@mkdir -p $(LOGS)
	@if $(CLOCK_CHECK) $(CLOCK_CHECK_BAD) > $(LOGS)/clock_check_bad.log 2>&1; then \
	  echo "FAILED: clock check passed release 1.2's clock figures"; exit 1; fi
	@while read -r line; do \
	  grep -qxF -- "$$line" $(LOGS)/clock_check_bad.log || { echo "FAILED: no complaint: $$line"; exit 1; }; \
	done < $(CLOCK_CHECK_BAD)/expected.txt
	@echo "clock check refused $(CLOCK_CHECK_BAD): $$(grep -c '^CLOCK CHECK FAIL' $(LOGS)/clock_check_bad.log) complaints"
	@grep "^CLOCK CHECK" $(LOGS)/clock_check_bad.log | sed 's/^/         /'
