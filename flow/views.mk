# HAND-OFF VIEWS
# Written from the routed database by flow/views.tcl, one
# session for each corner and mode. The slow func session also writes the abstract, both
# netlists, the func SDC and the pin order file, and the slow shift session
# the shift SDC.
VIEW_DIR := $(BUILD)/views
VIEW_WORK := $(VIEW_DIR)/work
VIEW_CORNERS := $(SLOW_CORNER) $(TYPICAL_CORNER) $(FAST_CORNER)
VIEW_SLOW := $(SLOW_CORNER)
VIEW_SHIFT_CORNERS := $(SLOW_CORNER) $(TYPICAL_CORNER) $(FAST_CORNER)
VIEW_DB := $(PNR_DIR)/final.odb
VIEW_GDS := $(FINAL_GDS)
VIEW_INPUTS := flow/views.tcl flow/block.tcl constraints/func.sdc constraints/shift.sdc $(PNR_TOOL_FILES)
VIEW_ENV = TECH_DIR=$(BUILD)/tech VIEW_DIR=$(VIEW_DIR) DB_IN=$(VIEW_DB)
TECH_LEF := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib) \
  $(foreach corner,$(VIEW_SHIFT_CORNERS),$(VIEW_DIR)/$(TOP)_shift_$(corner).lib)
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).spef)
VIEW_SLOW_FILES := $(addprefix $(VIEW_DIR)/$(TOP),.v _pg.v _func.sdc .pin_order) $(VIEW_WORK)/$(TOP)_abstract.lef
VIEW_FILES := $(VIEW_DIR)/$(TOP).gds $(VIEW_DIR)/$(TOP).lef $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_SLOW_FILES) \
  $(VIEW_DIR)/$(TOP)_shift.sdc

.PHONY: views lef_check lef_check_bad liberty_compare liberty_compare_bad

views: $(VIEW_DIR)/$(TOP).manifest

$(STAMPS)/views.sum: $(VIEW_DB) FORCE
	@$(STAMP) $@ $(VIEW_INPUTS) $(VIEW_DB) $(TECH_FILES) "text=$(PNR_VERSION)"

$(VIEW_DIR)/$(TOP)_%.lib: $(STAMPS)/views.sum
	$(call run,views    $@,$(VIEW_WORK)/views_$*.log,env $(VIEW_ENV) VIEW_CORNER=$* VIEW_MODE=func $(PNR) flow/views.tcl)

$(VIEW_DIR)/$(TOP)_%.spef: $(VIEW_DIR)/$(TOP)_%.lib
	@test -f $@

$(VIEW_SLOW_FILES): $(VIEW_DIR)/$(TOP)_$(VIEW_SLOW).lib
	@test -f $@

# A shift session reads the SPEF that the func session of its corner wrote.
$(VIEW_DIR)/$(TOP)_shift_%.lib: $(VIEW_DIR)/$(TOP)_%.lib
	$(call run,views    $@,$(VIEW_WORK)/views_shift_$*.log,env $(VIEW_ENV) VIEW_CORNER=$* VIEW_MODE=shift $(PNR) flow/views.tcl)

$(VIEW_DIR)/$(TOP)_shift.sdc: $(VIEW_DIR)/$(TOP)_shift_$(VIEW_SLOW).lib
	@test -f $@

# write_abstract_lef blocks met5 over the supply pins at the strap ends,
# so the pins are given ports of their own and the obstruction is cut back.
$(VIEW_DIR)/$(TOP).lef: $(VIEW_WORK)/$(TOP)_abstract.lef scripts/lef_supply_pins.py
	$(call run,lef      $@,$(VIEW_WORK)/lef_supply_pins.log,python3 scripts/lef_supply_pins.py $< $@ --tech-lef $(TECH_LEF))

$(VIEW_DIR)/$(TOP).gds: $(VIEW_GDS)
	@mkdir -p $(dir $@)
	@cp $< $@

# The manifest names the commit that the views were built from in full, with
# "dirty" when tracked files differ from it, the date written into the GDS and
# the checksum of each view. It is written again on every run, so that it
# names the commit of the last build.
$(VIEW_DIR)/$(TOP).manifest: $(VIEW_FILES) FORCE
	@commit=$$(git rev-parse --verify -q HEAD) || { echo "FAILED: views: no commit to name in the manifest"; exit 1; }; \
	  test -z "$$(git status --porcelain --untracked-files=no)" || commit="$$commit dirty"; \
	  { echo "commit $$commit"; echo "gds_date $$(date -u -d @$(GDS_DATE) +%Y-%m-%dT%H:%M:%SZ)"; \
	  cd $(VIEW_DIR) && sha256sum $(notdir $(filter-out $(VIEW_WORK)/%,$(VIEW_FILES))); } > $@
	@echo "views    $(VIEW_DIR): $$(head -n 1 $@)"

# ABSTRACT CHECK
# make lef_check LEF_CHECK_FILE=FILE checks another abstract. The abstract
# as written is held to its refusal by make lef_check_written.
LEF_CHECK_FILE ?= $(VIEW_DIR)/$(TOP).lef
LEF_CHECK = python3 scripts/lef_check.py --tech-lef $(TECH_LEF) --settings flow/block.tcl
LEF_BAD := tests/cases/lef_bad

lef_check: $(LEF_CHECK_FILE)
	@mkdir -p $(LOGS)
	@$(LEF_CHECK) $(LEF_CHECK_FILE) > $(LOGS)/lef_check.log 2>&1; status=$$?; \
	  sed 's/^/         /' $(LOGS)/lef_check.log; exit $$status

# Each bad abstract must fail with every complaint listed beside it.
lef_check_bad:
	@mkdir -p $(LOGS)
	@for case in blocked open; do \
	  if $(LEF_CHECK) $(LEF_BAD)/$$case.lef > $(LOGS)/lef_check_$$case.log 2>&1; then \
	    echo "FAILED: lef check passed $(LEF_BAD)/$$case.lef"; exit 1; fi; \
	  while read -r line; do \
	    grep -qF -- "$$line" $(LOGS)/lef_check_$$case.log || { echo "FAILED: no complaint: $$line"; exit 1; }; \
	  done < $(LEF_BAD)/$$case.expected; \
	  echo "lef check refused $(LEF_BAD)/$$case.lef: $$(grep -c '^FAIL' $(LOGS)/lef_check_$$case.log) complaints"; \
	done

# LIBERTY AGAINST THE BLOCK
# Each model is held to the block's own timing of the routed database at
# its corner and in its mode, for a few ports of every interface. The bad
# run holds each slow model to the fast corner's timing of its mode.
COMPARE_DIR := $(VIEW_DIR)/compare
COMPARE_CORNERS := $(SLOW_CORNER) $(TYPICAL_CORNER) $(FAST_CORNER)
COMPARE_PORTS := $(strip $(call block_value,compare_ports))
COMPARE_SHIFT_PORTS := $(COMPARE_PORTS) $(call block_value,compare_shift_ports)
COMPARE_RESET_PORTS := $(strip $(call block_value,compare_reset_ports))
COMPARE_TABLES := $(foreach corner,$(COMPARE_CORNERS),$(COMPARE_DIR)/$(corner)_block.tsv) \
  $(foreach corner,$(VIEW_SHIFT_CORNERS),$(COMPARE_DIR)/shift_$(corner)_block.tsv)
LIBERTY_COMPARE = python3 scripts/liberty_compare.py $(foreach corner,$(COMPARE_CORNERS),\
  --corner $(corner) $(VIEW_DIR)/$(TOP)_$(corner).lib $(COMPARE_DIR)/$(corner)_block.tsv) \
  $(foreach corner,$(VIEW_SHIFT_CORNERS),\
  --corner shift_$(corner) $(VIEW_DIR)/$(TOP)_shift_$(corner).lib $(COMPARE_DIR)/shift_$(corner)_block.tsv)

# $(call compare_block,MODE,CORNER,PORTS)
compare_block = env TECH_DIR=$(BUILD)/tech DB_IN=$(VIEW_DB) VIEW_CORNER=$(2) SPEF=$(VIEW_DIR)/$(TOP)_$(2).spef \
  SDC=$(VIEW_DIR)/$(TOP)_$(1).sdc PORTS="$(3)" RESET_PORTS="$(COMPARE_RESET_PORTS)" OUT=$@ $(PNR) scripts/liberty_compare.tcl

$(COMPARE_DIR)/%_block.tsv: $(VIEW_DIR)/$(TOP)_%.lib $(VIEW_DIR)/$(TOP)_func.sdc scripts/liberty_compare.tcl flow/block.tcl
	$(call run,compare  $@,$(COMPARE_DIR)/block_$*.log,$(call compare_block,func,$*,$(COMPARE_PORTS)))

$(COMPARE_DIR)/shift_%_block.tsv: $(VIEW_DIR)/$(TOP)_shift_%.lib $(VIEW_DIR)/$(TOP)_shift.sdc scripts/liberty_compare.tcl flow/block.tcl
	$(call run,compare  $@,$(COMPARE_DIR)/block_shift_$*.log,$(call compare_block,shift,$*,$(COMPARE_SHIFT_PORTS)))

liberty_compare: $(COMPARE_TABLES)
	@mkdir -p $(LOGS)
	@$(LIBERTY_COMPARE) --out $(COMPARE_DIR)/compare.tsv > $(LOGS)/liberty_compare.log 2>&1; status=$$?; \
	  sed 's/^/         /' $(LOGS)/liberty_compare.log; exit $$status

# A third run gives the block no hold check at one data input, as at a
# reset, while the model has one there.
COMPARE_NO_HOLD := $(COMPARE_DIR)/bad_no_hold.tsv
COMPARE_NO_HOLD_PORT := $(firstword $(subst :, ,$(firstword $(COMPARE_PORTS))))

liberty_compare_bad: $(COMPARE_TABLES)
	@awk -F'\t' -v OFS='\t' '$$3 == "$(COMPARE_NO_HOLD_PORT)" && $$6 == "hold" { $$7 = "none" } 1' \
	  $(COMPARE_DIR)/$(VIEW_SLOW)_block.tsv > $(COMPARE_NO_HOLD)
	$(call run,liberty compare  slow models against fast timing and a hold the block lacks (must fail),$(LOGS)/liberty_compare_bad.log,\
	  { ! python3 scripts/liberty_compare.py --corner $(VIEW_SLOW) $(VIEW_DIR)/$(TOP)_$(VIEW_SLOW).lib \
	  $(COMPARE_DIR)/$(FAST_CORNER)_block.tsv && ! python3 scripts/liberty_compare.py --corner shift_$(VIEW_SLOW) \
	  $(VIEW_DIR)/$(TOP)_shift_$(VIEW_SLOW).lib $(COMPARE_DIR)/shift_$(FAST_CORNER)_block.tsv \
	  && ! python3 scripts/liberty_compare.py --corner $(VIEW_SLOW) $(VIEW_DIR)/$(TOP)_$(VIEW_SLOW).lib $(COMPARE_NO_HOLD) \
	  && test $$(grep -c "LIBERTY COMPARE FAIL" $(LOGS)/liberty_compare_bad.log) -eq 3 \
	  && grep -q "has a hold arc to clk$(comma) which the block does not time" $(LOGS)/liberty_compare_bad.log; })
	@grep "LIBERTY COMPARE" $(LOGS)/liberty_compare_bad.log | sed 's/^/         /'

# LVS OF THE POWERED NETLIST
# Magic extracts the GDS and Netgen compares it with the netlist with supply
# pins, each with the kit's set-up. The SRAMs are read from their LEF, so
# both sides hold them as black boxes with pins. The escaped names of the
# netlist are renamed to plain ones first, so the result does not rest on
# how Netgen reads their dots and brackets. The bad case swaps two pins of
# one scan flop in the netlist, and the comparison must fail.
LVS_DIR := $(VIEW_DIR)/lvs
LVS_MACRO_LEFS := $(foreach sram,$(SRAM_MASTERS),$(KIT)/sky130_sram_macros/lef/$(sram).lef)
LVS_EXTRACT = env GDS=$< TOP=$(TOP) MACRO_LEFS="$(LVS_MACRO_LEFS)" OUT=$@ \
  magic -dnull -noconsole -rcfile $(PDK_ROOT)/sky130A/libs.tech/magic/sky130A.magicrc scripts/lvs_extract.tcl
# $(call lvs_compare,SCHEMATIC,REPORT)
lvs_compare = env MAGIC_EXT_USE_GDS=1 LAYOUT=$(LVS_DIR)/$(TOP).spice SCHEMATIC=$(1) TOP=$(TOP) \
  CELL_SPICE=$(KIT)/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice \
  SETUP=$(PDK_ROOT)/sky130A/libs.tech/netgen/sky130A_setup.tcl REPORT=$(2) netgen -batch source scripts/lvs_compare.tcl
LVS_MATCH := Final result: Circuits match uniquely.

.PHONY: views_lvs views_lvs_bad

$(LVS_DIR)/$(TOP).spice: $(VIEW_DIR)/$(TOP).gds scripts/lvs_extract.tcl
	$(call run,extract  $@,$(LVS_DIR)/extract.log,$(LVS_EXTRACT))
	@grep -q "^LVS EXTRACT DONE" $(LVS_DIR)/extract.log || { echo "FAILED: extraction did not finish (log $(LVS_DIR)/extract.log)"; exit 1; }

$(LVS_DIR)/$(TOP)_pg.v: $(VIEW_DIR)/$(TOP)_pg.v scripts/lvs_names.py
	$(call run,names    $@,$(LVS_DIR)/names.log,python3 scripts/lvs_names.py $< $@ --map $(LVS_DIR)/names.tsv)

$(LVS_DIR)/$(TOP)_pg_bad.v: $(VIEW_DIR)/$(TOP)_pg.v scripts/lvs_names.py
	$(call run,names    $@,$(LVS_DIR)/names_bad.log,python3 scripts/lvs_names.py $< $@ \
	  --miswire sky130_fd_sc_hd__sdfxtp_1 D SCD)

views_lvs: $(LVS_DIR)/$(TOP).spice $(LVS_DIR)/$(TOP)_pg.v
	@rm -f $(LVS_DIR)/lvs.report
	$(call run,lvs      $(VIEW_DIR)/$(TOP)_pg.v against $(VIEW_DIR)/$(TOP).gds,$(LVS_DIR)/lvs.log,\
	  $(call lvs_compare,$(LVS_DIR)/$(TOP)_pg.v,$(LVS_DIR)/lvs.report))
	@grep -qF "$(LVS_MATCH)" $(LVS_DIR)/lvs.report || { grep -i "final result\|mismatch" $(LVS_DIR)/lvs.report | head; \
	  echo "FAILED: lvs (report $(LVS_DIR)/lvs.report)"; exit 1; }
	@echo "         $(LVS_MATCH)"

views_lvs_bad: $(LVS_DIR)/$(TOP).spice $(LVS_DIR)/$(TOP)_pg_bad.v
	@rm -f $(LVS_DIR)/lvs_bad.report
	$(call run,lvs      swapped pins against $(VIEW_DIR)/$(TOP).gds (must fail),$(LVS_DIR)/lvs_bad.log,\
	  $(call lvs_compare,$(LVS_DIR)/$(TOP)_pg_bad.v,$(LVS_DIR)/lvs_bad.report))
	@grep -q "^Final result:" $(LVS_DIR)/lvs_bad.report || { echo "FAILED: no result in $(LVS_DIR)/lvs_bad.report"; exit 1; }
	@! grep -qF "$(LVS_MATCH)" $(LVS_DIR)/lvs_bad.report || { echo "FAILED: lvs passed the swapped pins"; exit 1; }
	@grep "^Final result:" $(LVS_DIR)/lvs_bad.report | sed 's/^/         /'
