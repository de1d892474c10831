# ----------------------------------------------------------------------------
# backend.mk    Clock tree, routing, repair and final views of EMMETT-DIR
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

$(BUILD)/cts/inputs.sha256: $(BUILD)/place/place.odb FORCE
	$(call hash,$< flow/cts.tcl $(STAGE_SCRIPTS) constraints/func.sdc)

$(BUILD)/cts/cts.odb: $(BUILD)/cts/inputs.sha256
	$(stage)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

$(BUILD)/grt/inputs.sha256: $(BUILD)/cts/cts.odb FORCE
	$(call hash,$< flow/grt.tcl $(STAGE_SCRIPTS) constraints/func.sdc)

$(BUILD)/grt/grt.odb: $(BUILD)/grt/inputs.sha256
	$(stage)

$(BUILD)/route/inputs.sha256: $(BUILD)/grt/grt.odb FORCE
	$(call hash,$< flow/route.tcl $(STAGE_SCRIPTS) constraints/func.sdc)

$(BUILD)/route/route.odb: $(BUILD)/route/inputs.sha256
	$(stage)

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

$(BUILD)/repair/inputs.sha256: $(BUILD)/route/route.odb FORCE
	$(call hash,$< flow/repair.tcl $(STAGE_SCRIPTS) constraints/func.sdc)

$(BUILD)/repair/repair.odb: $(BUILD)/repair/inputs.sha256
	$(stage)

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# final.tcl also writes the DEF, the netlist, the GDS and the picture
$(BUILD)/final/inputs.sha256: $(BUILD)/repair/repair.odb FORCE
	$(call hash,$< flow/final.tcl $(STAGE_SCRIPTS) constraints/func.sdc)

$(BUILD)/final/final.odb: $(BUILD)/final/inputs.sha256
	rm -f $(@D)/final.gds
	$(stage)

.PHONY: cts grt route repair final
cts:    $(BUILD)/cts/cts.odb
grt:    $(BUILD)/grt/grt.odb
route:  $(BUILD)/route/route.odb
repair: $(BUILD)/repair/repair.odb
final:  $(BUILD)/final/final.odb

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# A Liberty view for each corner, each in a session of its own, and the
# abstract LEF with the typical one
VIEW_CORNERS := slow typical fast

$(BUILD)/views/inputs.sha256: $(BUILD)/final/final.odb FORCE
	$(call hash,$< flow/views.tcl $(STAGE_SCRIPTS) constraints/func.sdc)

$(BUILD)/views/emmett_dir.lef: $(BUILD)/views/inputs.sha256
	rm -f $@ $(foreach corner,$(VIEW_CORNERS),$(@D)/emmett_dir_$(corner).lib)
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl 2>&1 | tee $(@D)/views_$$corner.log; \
	done
	test -s $@

.PHONY: views
views: $(BUILD)/views/emmett_dir.lef
