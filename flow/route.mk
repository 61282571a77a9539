# ROUTING STAGES
# Clock tree to final database, each a script run as $(PNR) flow/NAME.tcl
# like the placement stages, reading the previous database and saving its
# own. The GDS is streamed by KLayout, and the hand-off views are written
# one corner to a session.
ROUTE_SETTINGS := $(PNR_SETTINGS) flow/corners.tcl flow/clock_common.tcl flow/extract_openrcx.tcl $(PNR_TOOL_FILES)
# The clock ECO extracts in OpenROAD, as sign-off does.
OPENROAD_VERSION := $(shell openroad -version 2>&1)
FINAL_DEF := $(PNR_DIR)/final.def
FINAL_GDS := $(PNR_DIR)/final.gds
FINAL_NETLIST := $(PNR_DIR)/final.v

.PHONY: clock_tree global_route detailed_route clock_eco eco fill finish gds views

clock_tree: $(PNR_DIR)/6_cts.odb
global_route: $(PNR_DIR)/7_grt.odb
detailed_route: $(PNR_DIR)/8_route.odb
clock_eco: $(PNR_DIR)/9_clock.odb
eco: $(PNR_DIR)/9_eco.odb
fill: $(PNR_DIR)/10_fill.odb
finish: $(PNR_DIR)/final.odb
gds: $(FINAL_GDS)

# $(call route_stage,NUMBER_NAME,SCRIPT,INPUT_DATABASE)
define route_stage
$(STAMPS)/pnr_$(1).sum: $(3) FORCE
	@$$(STAMP) $$@ flow/$(2).tcl $$(ROUTE_SETTINGS) $(3) $$(PNR_SDC) $$(TECH_FILES) "text=$$(PNR_VERSION) $$(OPENROAD_VERSION)"

$(PNR_DIR)/$(1).odb: $(STAMPS)/pnr_$(1).sum
	$$(call run,$(2) $$@,$(PNR_DIR)/$(1).log,env $$(PNR_ENV) DB_IN=$(3) DB_OUT=$$@ $$(PNR) flow/$(2).tcl)
endef

$(eval $(call route_stage,6_cts,clock_tree,$(PNR_DIR)/5_place.odb))
$(eval $(call route_stage,7_grt,global_route,$(PNR_DIR)/6_cts.odb))
$(eval $(call route_stage,8_route,detailed_route,$(PNR_DIR)/7_grt.odb))
$(eval $(call route_stage,9_clock,clock_eco,$(PNR_DIR)/8_route.odb))
$(eval $(call route_stage,9_eco,eco,$(PNR_DIR)/9_clock.odb))
$(eval $(call route_stage,10_fill,fill,$(PNR_DIR)/9_eco.odb))
$(eval $(call route_stage,final,finish,$(PNR_DIR)/10_fill.odb))

$(FINAL_DEF) $(FINAL_NETLIST): $(PNR_DIR)/final.odb
	@test -f $@

# GDS
GDS_LEFS := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
  $(foreach sram,$(SRAM_MASTERS),$(BUILD)/tech/$(sram).lef)
GDS_LAYOUTS := $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
  $(foreach sram,$(SRAM_MASTERS),$(KIT)/sky130_sram_macros/gds/$(sram).gds)
GDS_MAP := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map

# The GDS is dated with the commit time of HEAD, or SOURCE_DATE_EPOCH outside
# a git checkout, so two builds of one commit give the same file. It is
# merged again when the date changes.
GDS_DATE = $(or $(shell git log -1 --format=%ct HEAD 2>/dev/null),$(SOURCE_DATE_EPOCH))

$(STAMPS)/gds.sum: $(FINAL_DEF) FORCE
	@test -n "$(GDS_DATE)" || { echo "FAILED: gds: no commit date (no git checkout and no SOURCE_DATE_EPOCH)"; exit 1; }
	@$(STAMP) $@ $(FINAL_DEF) scripts/gds_merge.py $(GDS_LEFS) $(GDS_LAYOUTS) $(GDS_MAP) "text=date $(GDS_DATE)"

$(FINAL_GDS): $(STAMPS)/gds.sum
	$(call run,gds      $@,$(PNR_DIR)/gds.log,klayout -zz -r scripts/gds_merge.py -rd def=$(FINAL_DEF) -rd gds=$@ \
	  -rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)" -rd map=$(GDS_MAP) -rd date=$(GDS_DATE))
