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
	$(call hash,$< flow/repair.tcl flow/timing.tcl $(STAGE_SCRIPTS) constraints/func.sdc)

$(BUILD)/repair/repair.odb: $(BUILD)/repair/inputs.sha256
	$(stage)

# ----------------------------------------------------------------------------
# Timing ECO
# ----------------------------------------------------------------------------

# Attempts of eco/route.tcl, each in a session of its own. An attempt
# whose router leaves markers writes attempt_N.odb, with the held nets
# that they name released. One that routes every net writes routed_N.odb,
# and eco/check_routes.tcl runs the router's checker round the routed
# nets: it writes attempt_N.odb when a marker names a held net beside a
# routed one, and route.odb otherwise or after the last attempt. $(1) is
# the environment and openroad command, $(2) the route folder. The scrub
# revision's patch on r21 still left 9 and 19 checker markers naming a
# routed net after four attempts (35, 22, 9 and 35, 19, 19), so it has six.
ECO_ROUTE_ATTEMPTS := 1 2 3 4 5 6

define eco_route
	for attempt in $(ECO_ROUTE_ATTEMPTS); do \
	  ECO_ROUTE_ATTEMPT=$$attempt ECO_ROUTE_LAST=$(lastword $(ECO_ROUTE_ATTEMPTS)) \
	    $(1) eco/route.tcl 2>&1 | tee $(2)/route_$$attempt.log; \
	  if [ -f $(2)/routed_$$attempt.odb ]; then \
	    ECO_ROUTE_ATTEMPT=$$attempt ECO_ROUTE_LAST=$(lastword $(ECO_ROUTE_ATTEMPTS)) \
	      $(1) eco/check_routes.tcl 2>&1 | tee $(2)/check_$$attempt.log; \
	  fi; \
	  test -f $(2)/attempt_$$attempt.odb || break; \
	done
endef

ECO_ROUTE_SCRIPTS := eco/route.tcl eco/route_nets.tcl eco/extent.tcl eco/wire_type.tcl eco/check_routes.tcl

# Hold and slew misses left after the repair get cells of their own. The
# patched nets are routed with every other net held (eco_route above),
# and a last session keeps the result when no figure got worse.
# $(1) runs flow/timing_eco.tcl, $(2) is the thread count.
define timing_eco
	rm -rf $@ $(@D)/patch $(@D)/route $(@D)/drc.rpt
	$(1) 2>&1 | tee $(@D)/patch.log
	if [ ! -f $@ ]; then \
	  mkdir -p $(@D)/route; \
	  $(call eco_route,ECO_BUILD=$(@D) ECO_THREADS=$(2) openroad -no_init -exit -threads $(2),$(@D)/route); \
	  TIMING_ECO_CHECK=1 $(1) 2>&1 | tee $(@D)/check.log; \
	fi
	test -f $@
endef

TIMING_ECO_SCRIPTS := flow/timing_eco.tcl flow/timing.tcl flow/fill.tcl $(ECO_ROUTE_SCRIPTS)

$(BUILD)/timing_eco/inputs.sha256: $(BUILD)/repair/repair.odb FORCE
	$(call hash,$< $(TIMING_ECO_SCRIPTS) $(STAGE_SCRIPTS) constraints/func.sdc)

$(BUILD)/timing_eco/timing_eco.odb: $(BUILD)/timing_eco/inputs.sha256
	$(call timing_eco,$(OPENROAD) flow/timing_eco.tcl,$(THREADS))

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# final.tcl also writes the DEF, the netlist, the GDS and the picture
$(BUILD)/final/inputs.sha256: $(BUILD)/timing_eco/timing_eco.odb FORCE
	$(call hash,$< flow/final.tcl flow/lead.tcl flow/timing.tcl $(STAGE_SCRIPTS) constraints/func.sdc)

$(BUILD)/final/final.odb: $(BUILD)/final/inputs.sha256
	rm -f $(@D)/final.gds
	$(stage)

.PHONY: cts grt route repair timing_eco final
cts:    $(BUILD)/cts/cts.odb
grt:    $(BUILD)/grt/grt.odb
route:  $(BUILD)/route/route.odb
repair: $(BUILD)/repair/repair.odb
timing_eco: $(BUILD)/timing_eco/timing_eco.odb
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

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------

# The kit's extraction rules hold one RC corner, so one SPEF serves the
# three timing corners
HANDOFF_FILES = $(1)/final/final.gds:emmett_dir.gds $(1)/final/final.v:emmett_dir.v \
                $(1)/final/final.spef:emmett_dir.spef $(1)/final/final.def:emmett_dir.def \
                $(1)/views/emmett_dir.lef:emmett_dir.lef \
                $(foreach corner,$(VIEW_CORNERS),$(1)/views/emmett_dir_$(corner).lib:emmett_dir_$(corner).lib) \
                constraints/func.sdc:emmett_dir_func.sdc constraints/shift.sdc:emmett_dir_shift.sdc

define handoff
	rm -rf $(1)/handoff
	mkdir -p $(1)/handoff
	for pair in $(call HANDOFF_FILES,$(1)); do \
	  file=$${pair%%:*}; \
	  test -s $$file || { echo "$$file is missing"; exit 1; }; \
	  cp $$file $(1)/handoff/$${pair##*:}; \
	done
	cd $(1)/handoff && sha256sum * > SHA256SUMS
endef

.PHONY: handoff
handoff: $(BUILD)/views/emmett_dir.lef
	$(call handoff,$(BUILD))
