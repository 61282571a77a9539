# FUNCTIONAL ECO
# The release database is built from the frozen sources as before. The ECO
# applies the patches of ECO_PATCH_DIR to a copy of the sources, synthesizes
# the copy, and edits the release database to match it in two stages, each
# saving its own database.
ECO_PATCH_DIR ?= eco
ECO_RTL_PATCH := $(ECO_PATCH_DIR)/rtl.patch
ECO_TB_PATCH := $(ECO_PATCH_DIR)/tb.patch
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_PNR_DIR := $(ECO_BUILD)/pnr
ECO_THREADS := 4
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
BENCH_DATA := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench']['data']))" 2>/dev/null)

.PHONY: eco eco_sources eco_synth eco_place eco_equivalence eco_route eco_gds eco_report eco_report_bad

eco: $(ECO_PNR_DIR)/final.gds eco_report
eco_sources: $(ECO_SRC)/patched.txt
eco_synth: $(ECO_SYNTH_NETLIST)
eco_place: $(ECO_PNR_DIR)/1_eco_place.odb
eco_equivalence: $(ECO_BUILD)/equivalence/1_eco_place/pass
eco_route: $(ECO_PNR_DIR)/final.odb
eco_gds: $(ECO_PNR_DIR)/final.gds

# PATCHED SOURCES
# A missing patch fails here: the ECO is never built from the frozen sources.
$(STAMPS)/eco_src.sum: FORCE
	@for patch in $(ECO_RTL_PATCH) $(ECO_TB_PATCH); do \
	  test -f $$patch || { echo "FAILED: eco sources: $$patch is missing"; exit 1; }; \
	done
	@$(STAMP) $@ rtl tb $(BENCH_DATA) $(ECO_RTL_PATCH) $(ECO_TB_PATCH)

$(ECO_SRC)/patched.txt: $(STAMPS)/eco_src.sum
	@echo "eco sources  $(ECO_SRC)"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for file in $(BENCH_DATA); do mkdir -p $(ECO_SRC)/$$(dirname $$file); cp $$file $(ECO_SRC)/$$file; done
	@for patch in $(ECO_RTL_PATCH) $(ECO_TB_PATCH); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i $$(realpath $$patch) \
	    > $(ECO_BUILD)/patch.log 2>&1 || { cat $(ECO_BUILD)/patch.log; echo "FAILED: $$patch does not apply"; exit 1; }; \
	  sed 's/^/         /' $(ECO_BUILD)/patch.log; \
	done
	@sha256sum $(ECO_RTL_PATCH) $(ECO_TB_PATCH) > $@

# SYNTHESIS
# Same script and constraints as the release, into a folder of its own.
$(STAMPS)/eco_synth.sum: $(ECO_SRC)/patched.txt $(BUILD)/tech/cells.tcl FORCE
	@$(STAMP) $@ $(SYNTH_FILES) constraints/func.sdc $(DESIGN_JSON) $(ECO_SRC)/rtl $(TECH_FILES) "text=$(SYNTH_VERSION)"

$(ECO_SYNTH_NETLIST): $(STAMPS)/eco_synth.sum
	$(call run,eco synth    $@,$(ECO_SYNTH_DIR)/synth.log,$(SYNTH) $(BUILD)/tech constraints/func.sdc $(ECO_SYNTH_DIR) $(SYNTH_THREADS) $(ECO_RTL_FILES))
	$(call run,check    $@,$(ECO_SYNTH_DIR)/check.log,tclsh scripts/check_netlist.tcl $(BUILD)/tech $@ $(ECO_SYNTH_DIR)/summary.txt)
	@sed 's/^/         /' $(ECO_SYNTH_DIR)/summary.txt

# CONES
# The registers whose fan-in changed, found by comparing the two synthesized
# netlists, and the gates to copy into the layout.
ECO_CONES := $(ECO_BUILD)/cones.tcl
ECO_LEFS = $(shell sed -n 's/^set cell_lef //p' $(BUILD)/tech/kit.tcl) $(foreach sram,$(SRAM_MASTERS),$(BUILD)/tech/$(sram).lef)
ECO_LIBERTY = $(shell sed -n 's/^set slow_lib //p' $(BUILD)/tech/kit.tcl)

$(STAMPS)/eco_cones.sum: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(FINAL_NETLIST) FORCE
	@$(STAMP) $@ scripts/eco_cones.py $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(FINAL_NETLIST) $(TECH_FILES)

$(ECO_CONES): $(STAMPS)/eco_cones.sum
	$(call run,eco cones    $@,$(ECO_BUILD)/cones.log,python3 scripts/eco_cones.py --release $(SYNTH_NETLIST) \
	  --patched $(ECO_SYNTH_NETLIST) --layout $(FINAL_NETLIST) --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --output $@)
	@head -n 1 $(ECO_BUILD)/cones.log | sed 's/^/         /'

# LAYOUT EDIT
# The release database is edited, placed and repaired, and its netlist is
# proved equal to the patched RTL before anything is routed in detail.
ECO_PNR_ENV = TECH_DIR=$(BUILD)/tech SDC_FILE=$(PNR_SDC) REPORT_DIR=$(ECO_PNR_DIR)/reports PLACEMENT_SEED= ECO_THREADS=$(ECO_THREADS)

$(STAMPS)/eco_place.sum: $(PNR_DIR)/final.odb $(ECO_CONES) FORCE
	@$(STAMP) $@ flow/eco_functional.tcl flow/eco_common.tcl $(ROUTE_SETTINGS) $(PNR_DIR)/final.odb $(ECO_CONES) $(PNR_SDC) $(TECH_FILES) \
	  "text=$(PNR_VERSION) $(ECO_THREADS)"

$(ECO_PNR_DIR)/1_eco_place.odb: $(STAMPS)/eco_place.sum
	$(call run,eco place    $@,$(ECO_PNR_DIR)/1_eco_place.log,env $(ECO_PNR_ENV) DB_IN=$(PNR_DIR)/final.odb DB_OUT=$@ \
	  ECO_CONES=$(ECO_CONES) NETLIST_OUT=$(ECO_PNR_DIR)/1_eco_place.v $(PNR) flow/eco_functional.tcl)
	@grep '^ECO:' $(ECO_PNR_DIR)/1_eco_place.log | sed 's/^/         /'

$(ECO_PNR_DIR)/1_eco_place.v $(ECO_PNR_DIR)/eco_changes.txt: $(ECO_PNR_DIR)/1_eco_place.odb
	@test -f $@

# EQUIVALENCE
ECO_EQUIV_DIR := $(ECO_BUILD)/equivalence/1_eco_place

$(STAMPS)/eco_equivalence.sum: $(ECO_PNR_DIR)/1_eco_place.v $(ECO_SYNTH_NETLIST) FORCE
	@$(STAMP) $@ $(EQUIV_FILES) $(ECO_PNR_DIR)/1_eco_place.v $(ECO_SYNTH_DIR)/stages $(DESIGN_JSON) $(ECO_SRC)/rtl $(TECH_FILES) \
	  "text=$(EQUIV_VERSION)"

$(ECO_EQUIV_DIR)/pass: $(STAMPS)/eco_equivalence.sum
	@rm -f $@
	$(call run,eco equivalence  $(ECO_PNR_DIR)/1_eco_place.v,$(ECO_EQUIV_DIR)/equivalence.log,$(EQUIV) $(ECO_PNR_DIR)/1_eco_place.v \
	  $(ECO_SYNTH_DIR)/stages $(ECO_EQUIV_DIR) $(BUILD)/tech $(EQUIV_THREADS) $(ECO_RTL_FILES))
	@tail -n 1 $(ECO_EQUIV_DIR)/equivalence.log | sed 's/^.*\] //' > $@
	@sed 's/^/         /' $@

# ROUTE
# Only a netlist proved equal to the patched RTL is routed.
$(STAMPS)/eco_route.sum: $(ECO_PNR_DIR)/1_eco_place.odb $(ECO_EQUIV_DIR)/pass FORCE
	@$(STAMP) $@ flow/eco_route.tcl flow/eco_common.tcl $(ROUTE_SETTINGS) $(ECO_PNR_DIR)/1_eco_place.odb $(ECO_EQUIV_DIR)/pass \
	  $(PNR_SDC) $(TECH_FILES) "text=$(PNR_VERSION) $(ECO_THREADS)"

$(ECO_PNR_DIR)/final.odb: $(STAMPS)/eco_route.sum
	$(call run,eco route    $@,$(ECO_PNR_DIR)/final.log,env $(ECO_PNR_ENV) DB_IN=$(ECO_PNR_DIR)/1_eco_place.odb DB_OUT=$@ \
	  $(PNR) flow/eco_route.tcl)
	@grep -E '^(router violations|ECO:)' $(ECO_PNR_DIR)/final.log | sed 's/^/         /'

$(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.v $(ECO_PNR_DIR)/final.sdc $(ECO_PNR_DIR)/eco_slacks.txt: $(ECO_PNR_DIR)/final.odb
	@test -f $@

# GDS
$(STAMPS)/eco_gds.sum: $(ECO_PNR_DIR)/final.def FORCE
	@test -n "$(GDS_DATE)" || { echo "FAILED: eco gds: no commit date (no git checkout and no SOURCE_DATE_EPOCH)"; exit 1; }
	@$(STAMP) $@ $(ECO_PNR_DIR)/final.def scripts/gds_merge.py $(GDS_LEFS) $(GDS_LAYOUTS) $(GDS_MAP) "text=date $(GDS_DATE)"

$(ECO_PNR_DIR)/final.gds: $(STAMPS)/eco_gds.sum
	$(call run,eco gds      $@,$(ECO_PNR_DIR)/gds.log,klayout -zz -r scripts/gds_merge.py -rd def=$(ECO_PNR_DIR)/final.def -rd gds=$@ \
	  -rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)" -rd map=$(GDS_MAP) -rd date=$(GDS_DATE))

# ECO REPORT
# The ECO is held to its own ceilings against the release layout: cells
# added, removed, replaced or resized, nets that the router moved without a
# change of their pins, and the worst setup and hold slack of each corner.
ECO_MAX_CELLS ?= 350
ECO_MAX_MOVED_NETS ?= 250
ECO_MAX_SETUP_LOSS ?= 0.10
ECO_MAX_HOLD_LOSS ?= 0.02
ECO_REPORT := python3 scripts/eco_report.py
ECO_REPORT_LIMITS = --max-cells $(ECO_MAX_CELLS) --max-moved-nets $(ECO_MAX_MOVED_NETS) \
  --max-setup-loss $(ECO_MAX_SETUP_LOSS) --max-hold-loss $(ECO_MAX_HOLD_LOSS)

eco_report: $(FINAL_DEF) $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/eco_slacks.txt
	$(call run,eco report   $(ECO_BUILD)/eco_report.txt,$(ECO_BUILD)/eco_report.log,$(ECO_REPORT) --release-def $(FINAL_DEF) \
	  --eco-def $(ECO_PNR_DIR)/final.def --release-slacks $(ECO_PNR_DIR)/release_slacks.txt \
	  --eco-slacks $(ECO_PNR_DIR)/eco_slacks.txt $(ECO_REPORT_LIMITS) --output $(ECO_BUILD)/eco_report.txt)
	@sed -n '/^cells/,/^FAIL\|^ECO report/p' $(ECO_BUILD)/eco_report.log | sed 's/^/         /'

# The report must refuse this ECO: more changed cells and moved nets than
# its ceilings allow, and setup slack lost. It passes only if every expected
# complaint is printed and the report fails.
ECO_REPORT_BAD := tests/cases/eco_report_bad

eco_report_bad:
	@mkdir -p $(LOGS)
	@if $(ECO_REPORT) --release-def $(ECO_REPORT_BAD)/release.def --eco-def $(ECO_REPORT_BAD)/eco.def \
	  --release-slacks $(ECO_REPORT_BAD)/release_slacks.txt --eco-slacks $(ECO_REPORT_BAD)/eco_slacks.txt \
	  --max-cells 2 --max-moved-nets 0 --max-setup-loss 0.10 --max-hold-loss 0.02 \
	  --output $(LOGS)/eco_report_bad.txt > $(LOGS)/eco_report_bad.log 2>&1; then \
	  echo "FAILED: eco report passed a bad ECO"; exit 1; fi
	@while read -r line; do \
	  grep -qF -- "$$line" $(LOGS)/eco_report_bad.log || { echo "FAILED: no complaint: $$line"; exit 1; }; \
	done < $(ECO_REPORT_BAD)/expected.txt
	@echo "eco report refused $(ECO_REPORT_BAD): $$(grep -c '^FAIL' $(LOGS)/eco_report_bad.log) complaints"


# PICTURE
# doc/images/layout.png is a copy of this picture from the run that the README names.
.PHONY: eco_picture
eco_picture: $(ECO_PNR_DIR)/final.png

$(ECO_PNR_DIR)/final.png: $(ECO_PNR_DIR)/final.def
	$(call run,picture  $@,$(ECO_PNR_DIR)/final_picture.log,env QT_QPA_PLATFORM=offscreen TECH_DIR=$(BUILD)/tech DEF=$< IMAGE=$@ openroad -no_init -exit scripts/layout_picture.tcl)
