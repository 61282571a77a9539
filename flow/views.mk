# HAND-OFF VIEWS
# Written from the routed database by flow/views.tcl, one session for each
# corner and one for the shift mode's SDC. The slow session also writes the
# abstract, both netlists, the func SDC and the pin order file.
VIEW_DIR := $(BUILD)/views
VIEW_WORK := $(VIEW_DIR)/work
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_SLOW := ss_100C_1v60
VIEW_DB := $(PNR_DIR)/final.odb
VIEW_INPUTS := flow/views.tcl flow/block.tcl constraints/func.sdc constraints/shift.sdc $(PNR_TOOL_FILES)
VIEW_ENV = TECH_DIR=$(BUILD)/tech VIEW_DIR=$(VIEW_DIR) DB_IN=$(VIEW_DB)

VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib)
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).spef)
VIEW_SLOW_FILES := $(addprefix $(VIEW_DIR)/$(TOP),.lef .v _pg.v _func.sdc .pin_order)
VIEW_FILES := $(VIEW_DIR)/$(TOP).gds $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_SLOW_FILES) \
  $(VIEW_DIR)/$(TOP)_shift.sdc

.PHONY: views

views: $(VIEW_DIR)/$(TOP).manifest

$(STAMPS)/views.sum: $(VIEW_DB) FORCE
	@$(STAMP) $@ $(VIEW_INPUTS) $(VIEW_DB) $(TECH_FILES) "text=$(PNR_VERSION)"

$(VIEW_DIR)/$(TOP)_%.lib: $(STAMPS)/views.sum
	$(call run,views    $@,$(VIEW_WORK)/views_$*.log,env $(VIEW_ENV) VIEW_CORNER=$* VIEW_MODE=func $(PNR) flow/views.tcl)

$(VIEW_DIR)/$(TOP)_%.spef: $(VIEW_DIR)/$(TOP)_%.lib
	@test -f $@

$(VIEW_SLOW_FILES): $(VIEW_DIR)/$(TOP)_$(VIEW_SLOW).lib
	@test -f $@

$(VIEW_DIR)/$(TOP)_shift.sdc: $(VIEW_DIR)/$(TOP)_$(VIEW_SLOW).lib
	$(call run,views    $@,$(VIEW_WORK)/views_shift.log,env $(VIEW_ENV) VIEW_CORNER=$(VIEW_SLOW) VIEW_MODE=shift $(PNR) flow/views.tcl)

$(VIEW_DIR)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(dir $@)
	@cp $< $@

# The manifest names the commit that the views were built from, and the
# checksum of each view.
$(VIEW_DIR)/$(TOP).manifest: $(VIEW_FILES)
	@{ echo "commit $$(git describe --always --dirty 2>/dev/null || echo unknown)"; \
	  cd $(VIEW_DIR) && sha256sum $(notdir $(VIEW_FILES)); } > $@
	@echo "views    $(VIEW_DIR): $$(head -n 1 $@)"
