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
