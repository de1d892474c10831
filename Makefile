# ----------------------------------------------------------------------------
# Makefile    Build, checks and sign-off of EMMETT-DIR
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD     := build/emmett_dir
THREADS   := 8
OPENROAD  := openroad -no_init -exit -threads $(THREADS)
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all
all: views

include model/model.mk
include flow/backend.mk
include tests/checks.mk
include eco/eco.mk

# ----------------------------------------------------------------------------
# Content hashes
# ----------------------------------------------------------------------------

# Each stage keeps a hash of its inputs and settings, and runs again only
# when that hash changes, whatever the files' dates say.
define hash
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# The file list of design.json counts, not its bench settings
SYNTH_INPUTS := flow/config.mk flow/clock_gate_icg.v constraints/func.sdc \
                $(filter-out models/% rtl/clock_gate.sv,$(DESIGN_FILES))
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/emmett_dir/base

# The platform's list with DFFHQx4, which has no scan twin. The platform
# file overwrites DONT_USE_CELLS, so it goes on the command line.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

$(BUILD)/synth/inputs.sha256: FORCE
	$(call hash,$(SYNTH_INPUTS),$(SYNTH_DONT_USE) $(DESIGN_FILES))

$(BUILD)/synth/1_synth.v: $(BUILD)/synth/inputs.sha256
	rm -rf $(BUILD)/orfs $@
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(BUILD)/orfs \
	  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

.PHONY: synth
synth: $(BUILD)/synth/1_synth.v

# ----------------------------------------------------------------------------
# Floorplan, power grid and placement
# ----------------------------------------------------------------------------

STAGE_SCRIPTS := flow/session.tcl flow/settings.tcl

# A stage runs flow/STAGE.tcl, which writes STAGE/STAGE.odb
define stage
	rm -f $@
	$(OPENROAD) flow/$(notdir $(@D)).tcl 2>&1 | tee $(@D)/$(notdir $(@D)).log
endef

$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/1_synth.v FORCE
	$(call hash,$< flow/floorplan.tcl flow/scan.tcl $(STAGE_SCRIPTS) constraints/func.sdc)

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.sha256
	$(stage)

$(BUILD)/pdn/inputs.sha256: $(BUILD)/floorplan/floorplan.odb FORCE
	$(call hash,$< flow/pdn.tcl $(STAGE_SCRIPTS))

$(BUILD)/pdn/pdn.odb: $(BUILD)/pdn/inputs.sha256
	$(stage)

$(BUILD)/place/inputs.sha256: $(BUILD)/pdn/pdn.odb FORCE
	$(call hash,$< flow/place.tcl flow/scan.tcl $(STAGE_SCRIPTS) constraints/func.sdc)

$(BUILD)/place/place.odb: $(BUILD)/place/inputs.sha256
	$(stage)

.PHONY: floorplan pdn place
floorplan: $(BUILD)/floorplan/floorplan.odb
pdn:       $(BUILD)/pdn/pdn.odb
place:     $(BUILD)/place/place.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

CHECKS         := $(BUILD)/checks
CHECK_FINAL_DB := $(BUILD)/final/final.odb

.PHONY: check-floorplan check-final early
check-floorplan: $(BUILD)/place/place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/place/check_floorplan.log
	$(OPENROAD) scripts/slvt_share.tcl 2>&1 | tee $(BUILD)/place/slvt_share.log

# The final database holds fill and routes. The first two scripts leave
# fill out, and the M7 item fails if it finds no routes there. The third
# reads the final SPEF. None of them starts the flow, and each runs even
# when an earlier one failed.
check-final:
	@test -f $(CHECK_FINAL_DB) || { echo "$(CHECK_FINAL_DB) is missing: make final first"; exit 1; }
	mkdir -p $(CHECKS)
	floorplan=0; \
	FLOORPLAN_DATABASE=$(CHECK_FINAL_DB) FLOORPLAN_ROUTED=1 $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(CHECKS)/check_floorplan_final.log || floorplan=$$?; \
	share=0; \
	SLVT_DATABASE=$(CHECK_FINAL_DB) $(OPENROAD) scripts/slvt_share.tcl 2>&1 \
	  | tee $(CHECKS)/slvt_share_final.log || share=$$?; \
	lead=0; \
	$(OPENROAD) scripts/macro_lead.tcl 2>&1 | tee $(CHECKS)/macro_lead_final.log || lead=$$?; \
	test $$floorplan -eq 0 -a $$share -eq 0 -a $$lead -eq 0

early: $(BUILD)/place/place.odb
	signoff run signoff/emmett_dir.toml --early $<

.PHONY: clean
clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The function checks and the flow run side by side: signoff on six cores,
# the flow on its eight. Each must pass, and signoff's exit code says so.
CI_SIGNOFF := build/signoff/ci_function
CI_EARLY   := build/signoff/ci_early

.PHONY: ci ci-function ci-flow
ci:
	$(MAKE) ci-function & function=$$!; \
	$(MAKE) ci-flow; flow=$$?; \
	wait $$function; function=$$?; \
	echo "function checks exit $$function, flow exit $$flow"; \
	test $$function -eq 0 -a $$flow -eq 0

ci-function:
	signoff run signoff/emmett_dir.toml --only lock,design,bench,coverage,mutants -j 6 --out $(CI_SIGNOFF)
	$(MAKE) fourstate

ci-flow: $(BUILD)/place/place.odb
	$(MAKE) check-floorplan
	signoff run signoff/emmett_dir.toml --early $< --out $(CI_EARLY)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The scrub revision's views, beside the base revision's
.PHONY: eco-handoff
eco-handoff: $(ECO_BUILD)/views/emmett_dir.lef
	$(call handoff,$(ECO_BUILD))

# The flow through the base revision's final database, then two lines of
# steps side by side: the base revision's views, the command and the
# project's own checks, and beside them the scrub revision's ECO stage from
# that database, its command and its simulations. Each line runs its steps
# in order, every step even when an earlier one failed, and the target
# fails at the end if any step failed. The lines share only the base
# revision's results, which the first step has made.
SIGNOFF_BASE_STEPS := handoff signoff-command fourstate fourstate-netlist scan-shift-final check-floorplan check-final
SIGNOFF_ECO_STEPS  := eco-handoff eco-signoff-command eco-fourstate eco-scan-shift
SIGNOFF_LOG        := build/signoff/emmett_dir.log
SIGNOFF_STEPS_DIR  := build/signoff/steps

# Under make -n the steps' make lines still run, as dry runs, so their
# verdicts mean nothing and are not printed.
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))

# One line of steps: $(1) names it, $(2) lists its steps. Each step's
# verdict, with the command's last line where it ran, goes to the line's
# file, and the line's exit status to its own file.
define signoff_line
	status=0; : > $(SIGNOFF_STEPS_DIR)/$(1).txt; \
	for step in $(2); do \
	  started=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(SIGNOFF_STEPS_DIR)/$$step.log 2>&1; then verdict=pass; else verdict=FAIL; status=1; fi; \
	  if [ $$step = signoff-command ] && [ -s $(SIGNOFF_LOG) ]; then verdict="$$verdict  $$(tail -n 1 $(SIGNOFF_LOG))"; fi; \
	  if [ $$step = eco-signoff-command ] && [ -s $(ECO_SIGNOFF_LOG) ]; then verdict="$$verdict  $$(tail -n 1 $(ECO_SIGNOFF_LOG))"; fi; \
	  printf '%-20s %4d min  %s\n' $$step $$(( ($$(date +%s) - started) / 60 )) "$$verdict" >> $(SIGNOFF_STEPS_DIR)/$(1).txt; \
	done; \
	echo $$status > $(SIGNOFF_STEPS_DIR)/$(1).status
endef

.PHONY: signoff signoff-command
signoff:
	@mkdir -p $(SIGNOFF_STEPS_DIR); \
	rm -f $(SIGNOFF_STEPS_DIR)/*; \
	if $(MAKE) --no-print-directory final; then flow=pass; else flow=FAIL; fi; \
	$(if $(DRY_RUN),exit 0;) \
	if [ $$flow = FAIL ]; then echo "make final failed: no sign-off step was run"; exit 1; fi; \
	echo "Step logs in $(SIGNOFF_STEPS_DIR)"; \
	( $(call signoff_line,base,$(SIGNOFF_BASE_STEPS)) ) & base=$$!; \
	( $(call signoff_line,eco,$(SIGNOFF_ECO_STEPS)) ) & eco=$$!; \
	wait $$base; wait $$eco; \
	printf '\nSign-off steps, base revision\n'; cat $(SIGNOFF_STEPS_DIR)/base.txt; \
	printf '\nSign-off steps, scrub revision\n'; cat $(SIGNOFF_STEPS_DIR)/eco.txt; \
	test "$$(cat $(SIGNOFF_STEPS_DIR)/base.status $(SIGNOFF_STEPS_DIR)/eco.status)" = "$$(printf '0\n0')"

# The command's report stays in build/signoff/emmett_dir, which every run
# empties, so its output is kept beside that folder. SIGNOFF_ARGS=--record
# renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_ARGS ?=

signoff-command:
	mkdir -p $(dir $(SIGNOFF_LOG))
	rm -f $(SIGNOFF_LOG)
	signoff run signoff/emmett_dir.toml $(SIGNOFF_ARGS) 2>&1 | tee $(SIGNOFF_LOG)
