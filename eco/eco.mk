# ----------------------------------------------------------------------------
# eco.mk    Patched sources and synthesis of the scrub revision
# ----------------------------------------------------------------------------

ECO_BUILD   := build/emmett_dir_eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := $(wildcard rtl/* models/* tb/* doc/*) design.json eco/eco.mk

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

$(ECO_SRC)/inputs.sha256: FORCE
	$(call hash,$(ECO_PATCHES) $(ECO_COPIED),$(ECO_PATCHES))

# The copy's design.json names the patched files from the project's root,
# which is where signoff and the bench run.
$(ECO_SRC)/design.json: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/models $(ECO_SRC)/tb $(ECO_SRC)/doc $@
	cp -r rtl models tb doc design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; \
	done
	sed -E -i 's#"(rtl|models|tb|doc)/#"$(ECO_SRC)/\1/#g' $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/design.json

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The base settings of flow/config.mk, with the patched files in place of
# design.json's
ECO_SYNTH_FILES  = $(subst $(ECO_SRC)/rtl/clock_gate.sv,flow/clock_gate_icg.v, \
                     $(filter-out $(ECO_SRC)/models/%,$(DESIGN_FILES:%=$(ECO_SRC)/%)))
ECO_ORFS        := $(ECO_BUILD)/orfs

$(ECO_BUILD)/synth/inputs.sha256: $(ECO_SRC)/design.json FORCE
	$(call hash,flow/config.mk flow/clock_gate_icg.v constraints/func.sdc $(ECO_SYNTH_FILES),$(SYNTH_DONT_USE) $(ECO_SYNTH_FILES))

$(ECO_BUILD)/synth/1_synth.v: $(ECO_BUILD)/synth/inputs.sha256
	rm -rf $(ECO_ORFS) $@
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ECO_ORFS) \
	  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" VERILOG_FILES="$(ECO_SYNTH_FILES)" synth
	cp $(ECO_ORFS)/results/asap7/emmett_dir/base/1_2_yosys.v $@

.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/synth/1_synth.v

# ----------------------------------------------------------------------------
# Stage on the base database
# ----------------------------------------------------------------------------

# The start is the base revision's final database, its synthesized
# netlist and the chain report of its placement. A base built elsewhere
# is named by ECO_BASE_BUILD, with ECO_LEAF_ALIASES for registers that a
# database of older RTL calls by other names.
ECO_BASE_BUILD   ?= $(BUILD)
ECO_BASE_DB      ?= $(ECO_BASE_BUILD)/final/final.odb
ECO_BASE_NETLIST ?= $(ECO_BASE_BUILD)/synth/1_synth.v
ECO_BASE_CHAINS  ?= $(ECO_BASE_BUILD)/place/scan_chains.txt
ECO_LEAF_ALIASES ?=
ECO_THREADS      ?= 4
ECO_STAGE_SCRIPTS := $(STAGE_SCRIPTS) eco/netlist.tcl

ECO_ENVIRONMENT = ECO_BUILD=$(ECO_BUILD) ECO_THREADS=$(ECO_THREADS) \
                  ECO_BASE_NETLIST=$(ECO_BASE_NETLIST) ECO_NETLIST=$(ECO_BUILD)/synth/1_synth.v \
                  ECO_BASE_CHAINS=$(ECO_BASE_CHAINS) ECO_LEAF_ALIASES='$(ECO_LEAF_ALIASES)'
ECO_OPENROAD    = $(ECO_ENVIRONMENT) openroad -no_init -exit -threads $(ECO_THREADS)

$(ECO_BUILD)/start/inputs.sha256: $(ECO_BASE_DB) FORCE
	$(call hash,$<)

$(ECO_BUILD)/start/start.odb: $(ECO_BUILD)/start/inputs.sha256
	cp $(ECO_BASE_DB) $@

# Netlist patch, placement of the new cells, clock leaves and scan chains
$(ECO_BUILD)/patch/inputs.sha256: $(ECO_BUILD)/start/start.odb $(ECO_BUILD)/synth/1_synth.v $(ECO_BASE_NETLIST) FORCE
	$(call hash,$(wordlist 1,3,$^) $(ECO_BASE_CHAINS) eco/patch.tcl flow/timing.tcl flow/fill.tcl $(ECO_STAGE_SCRIPTS) constraints/func.sdc,$(ECO_LEAF_ALIASES))

$(ECO_BUILD)/patch/patch.odb: $(ECO_BUILD)/patch/inputs.sha256
	rm -f $@
	$(ECO_OPENROAD) eco/patch.tcl 2>&1 | tee $(@D)/patch.log

# Global and detailed routing of the patched nets, every other net held
$(ECO_BUILD)/route/inputs.sha256: $(ECO_BUILD)/patch/patch.odb FORCE
	$(call hash,$< $(ECO_ROUTE_SCRIPTS) $(STAGE_SCRIPTS) constraints/func.sdc)

# Attempts of eco/route.tcl and eco/check_routes.tcl (eco_route in
# flow/backend.mk)
$(ECO_BUILD)/route/route.odb: $(ECO_BUILD)/route/inputs.sha256
	rm -f $@ $(@D)/attempt_*.odb $(@D)/routed_*.odb $(@D)/check_*.rpt $(@D)/rerouted_*.txt $(@D)/regular.txt $(@D)/released.txt $(@D)/keepout.txt
	$(call eco_route,$(ECO_OPENROAD),$(@D))
	test -f $@

# Threshold swaps and checks by the base repair stage
$(ECO_BUILD)/repair/inputs.sha256: $(ECO_BUILD)/route/route.odb FORCE
	$(call hash,$< flow/repair.tcl flow/timing.tcl eco/stage.tcl $(STAGE_SCRIPTS) constraints/func.sdc)

$(ECO_BUILD)/repair/repair.odb: $(ECO_BUILD)/repair/inputs.sha256
	rm -f $@
	ECO_STAGE=repair $(ECO_OPENROAD) eco/stage.tcl 2>&1 | tee $(@D)/repair.log

# Hold and slew ECO by the base stage's script
$(ECO_BUILD)/timing_eco/inputs.sha256: $(ECO_BUILD)/repair/repair.odb FORCE
	$(call hash,$< $(TIMING_ECO_SCRIPTS) eco/stage.tcl $(STAGE_SCRIPTS) constraints/func.sdc)

$(ECO_BUILD)/timing_eco/timing_eco.odb: $(ECO_BUILD)/timing_eco/inputs.sha256
	$(call timing_eco,ECO_STAGE=timing_eco $(ECO_OPENROAD) eco/stage.tcl,$(ECO_THREADS))

# Fill, views, GDS and extraction by the base final stage
$(ECO_BUILD)/final/inputs.sha256: $(ECO_BUILD)/timing_eco/timing_eco.odb FORCE
	$(call hash,$< flow/final.tcl flow/lead.tcl flow/timing.tcl eco/stage.tcl $(STAGE_SCRIPTS) constraints/func.sdc)

$(ECO_BUILD)/final/final.odb: $(ECO_BUILD)/final/inputs.sha256
	rm -f $@ $(@D)/final.gds
	ECO_STAGE=final $(ECO_OPENROAD) eco/stage.tcl 2>&1 | tee $(@D)/final.log

$(ECO_BUILD)/views/inputs.sha256: $(ECO_BUILD)/final/final.odb FORCE
	$(call hash,$< flow/views.tcl eco/stage.tcl $(STAGE_SCRIPTS) constraints/func.sdc)

$(ECO_BUILD)/views/emmett_dir.lef: $(ECO_BUILD)/views/inputs.sha256
	rm -f $@ $(foreach corner,$(VIEW_CORNERS),$(@D)/emmett_dir_$(corner).lib)
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner ECO_STAGE=views $(ECO_OPENROAD) eco/stage.tcl 2>&1 | tee $(@D)/views_$$corner.log; \
	done
	test -s $@

.PHONY: eco-patch eco-route eco-repair eco-timing-eco eco-final eco-views
eco-patch:  $(ECO_BUILD)/patch/patch.odb
eco-route:  $(ECO_BUILD)/route/route.odb
eco-repair: $(ECO_BUILD)/repair/repair.odb
eco-timing-eco: $(ECO_BUILD)/timing_eco/timing_eco.odb
eco-final:  $(ECO_BUILD)/final/final.odb
eco-views:  $(ECO_BUILD)/views/emmett_dir.lef

# Fault cases of the routing step's wire checks. The router is replaced by
# one that breaks a single held wire, and each case passes only when the
# step stops with its check's message.
ROUTE_FAULTS := removed retyped held

.PHONY: eco-route-faults
eco-route-faults:
	@test -f $(ECO_BUILD)/patch/patch.odb || { echo "$(ECO_BUILD)/patch/patch.odb is missing: make eco-patch first"; exit 1; }
	for fault in $(ROUTE_FAULTS); do \
	  mkdir -p $(ECO_BUILD)/route_fault/$$fault/patch || exit 1; \
	  ln -sf $(abspath $(ECO_BUILD)/patch)/* $(ECO_BUILD)/route_fault/$$fault/patch/ || exit 1; \
	  $(ECO_ENVIRONMENT) ECO_BUILD=$(ECO_BUILD)/route_fault/$$fault ROUTE_FAULT=$$fault \
	    openroad -no_init -exit -threads $(ECO_THREADS) tests/cases/route_fixed_wire_fault.tcl \
	    > $(ECO_BUILD)/route_fault/$$fault.log 2>&1 || { tail -n 5 $(ECO_BUILD)/route_fault/$$fault.log; exit 1; }; \
	  grep '^Fault:' $(ECO_BUILD)/route_fault/$$fault.log; \
	done

# ----------------------------------------------------------------------------
# Checks of the patched database
# ----------------------------------------------------------------------------

# The scan shift and the four-state simulation of tests/checks.mk, on the
# final netlist of the ECO and the chains that the patch recorded
ECO_SCAN_DIR     := $(ECO_BUILD)/checks/scan
ECO_SCAN_NETLIST := $(ECO_SCAN_DIR)/emmett_dir_scan.v

.PHONY: eco-scan-shift eco-scan-netlist eco-fourstate
eco-scan-netlist:
	@test -f $(ECO_BUILD)/final/final.odb || { echo "$(ECO_BUILD)/final/final.odb is missing: make eco-final first"; exit 1; }
	mkdir -p $(ECO_SCAN_DIR)
	rm -f $(ECO_SCAN_NETLIST)
	SCAN_PLACED_DB=$(ECO_BUILD)/final/final.odb SCAN_NETLIST=$(ECO_SCAN_NETLIST) \
	  openroad -no_init -exit -threads $(ECO_THREADS) tests/scan/write_netlist.tcl 2>&1 | tee $(ECO_SCAN_DIR)/write_netlist.log
	test -s $(ECO_SCAN_NETLIST)

eco-scan-shift: eco-scan-netlist
	$(MAKE) --no-print-directory scan-simulation SCAN_DIR=$(ECO_SCAN_DIR) SCAN_NETLIST=$(ECO_SCAN_NETLIST) \
	  SCAN_REPORT=$(ECO_BUILD)/patch/scan_chains.txt

# The four-state bench on the patched RTL and its synthesized netlist, as
# for the base revision. On a layout netlist scan_out shows the last flop
# of each chain, which no reset reaches, so the bench finds it unknown.
# The patch leaves the macro models and the bench as they are.
eco-fourstate:
	@test -f $(ECO_SRC)/design.json || { echo "$(ECO_SRC)/design.json is missing: make eco-src first"; exit 1; }
	@test -f $(ECO_BUILD)/synth/1_synth.v || { echo "$(ECO_BUILD)/synth/1_synth.v is missing: make eco-synth first"; exit 1; }
	$(MAKE) --no-print-directory fourstate FOURSTATE_DIR=$(ECO_BUILD)/fourstate \
	  FOURSTATE_RTL="$(DESIGN_FILES:%=$(ECO_SRC)/%)"
	$(MAKE) --no-print-directory fourstate-netlist FOURSTATE_DIR=$(ECO_BUILD)/fourstate \
	  FOURSTATE_NETLIST=$(ECO_BUILD)/synth/1_synth.v

# ----------------------------------------------------------------------------
# Sign-off of the scrub revision
# ----------------------------------------------------------------------------

# The command's report stays in build/signoff/emmett_dir_eco, and its
# output beside that folder, as for the base revision
ECO_SIGNOFF_LOG := build/signoff/emmett_dir_eco.log

.PHONY: eco-signoff-command
eco-signoff-command:
	mkdir -p $(dir $(ECO_SIGNOFF_LOG))
	rm -f $(ECO_SIGNOFF_LOG)
	signoff run signoff/emmett_dir_eco.toml $(SIGNOFF_ARGS) 2>&1 | tee $(ECO_SIGNOFF_LOG)
