# ----------------------------------------------------------------------------
# checks.mk    Four-state and scan shift simulations
# ----------------------------------------------------------------------------

CHECK_IVERILOG := iverilog -g2012
CHECK_RESULT   := '^(FAIL|Clear|Four-state|Scan|Chain|[0-9]+ passed)'
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS     = $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)
VT_MODELS      := $(BUILD)/scan/vt_models.v
MACRO_MODELS    = $(filter models/%,$(FOURSTATE_RTL))

# The kit's models give 'sorry: ifnone with an edge-sensitive path' for
# each asynchronous flop. Icarus then ignores that timing path only.
define check_compile
	$(CHECK_IVERILOG) $(1) 2>&1 | { grep -v 'sorry: ifnone with an edge-sensitive path' || true; }
	test -s $(2)
endef

# The full log stays beside the run, and only its verdict lines are shown
define check_run
	status=0; vvp -n $(1) > $(2) 2>&1 || status=$$?; \
	grep -E $(CHECK_RESULT) $(2) || true; \
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(2) && test $$status -eq 0
endef

.PHONY: vt-models
vt-models:
	mkdir -p $(dir $(VT_MODELS))
	tclsh tests/scan/vt_models.tcl $(CELL_MODEL_DIR) $(VT_MODELS)

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------

FOURSTATE_DIR     := $(BUILD)/fourstate
FOURSTATE_RTL      = $(DESIGN_FILES)
FOURSTATE_NETLIST := $(BUILD)/synth/1_synth.v
FOURSTATE_BENCH   := tests/fourstate/fourstate_tb.sv

.PHONY: fourstate fourstate-netlist

fourstate:
	mkdir -p $(FOURSTATE_DIR)
	rm -f $(FOURSTATE_DIR)/rtl.vvp
	$(call check_compile,-s fourstate_tb -o $(FOURSTATE_DIR)/rtl.vvp $(FOURSTATE_RTL) $(FOURSTATE_BENCH),$(FOURSTATE_DIR)/rtl.vvp)
	$(call check_run,$(FOURSTATE_DIR)/rtl.vvp,$(FOURSTATE_DIR)/rtl.log)

# The same bench on the synthesized netlist, with the kit's cell models
fourstate-netlist: vt-models
	@test -f $(FOURSTATE_NETLIST) || { echo "$(FOURSTATE_NETLIST) is missing: make synth first"; exit 1; }
	mkdir -p $(FOURSTATE_DIR)
	rm -f $(FOURSTATE_DIR)/netlist.vvp
	$(call check_compile,-s fourstate_tb -o $(FOURSTATE_DIR)/netlist.vvp $(CELL_MODELS) $(VT_MODELS) \
	  $(MACRO_MODELS) $(FOURSTATE_NETLIST) $(FOURSTATE_BENCH),$(FOURSTATE_DIR)/netlist.vvp)
	$(call check_run,$(FOURSTATE_DIR)/netlist.vvp,$(FOURSTATE_DIR)/netlist.log)

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

SCAN_DIR       := $(BUILD)/scan
SCAN_PLACED_DB := $(BUILD)/place/place.odb
SCAN_REPORT    := $(BUILD)/place/scan_chains.txt
SCAN_NETLIST   := $(SCAN_DIR)/emmett_dir_scan.v
SCAN_BENCH     := tests/scan/scan_shift_tb.sv

.PHONY: scan-shift scan-netlist scan-simulation

# The netlist is written from whatever placed database is there, so
# neither target starts the flow.
scan-netlist:
	@test -f $(SCAN_PLACED_DB) || { echo "$(SCAN_PLACED_DB) is missing: make place first"; exit 1; }
	mkdir -p $(SCAN_DIR)
	rm -f $(SCAN_DIR)/emmett_dir_scan.v
	SCAN_PLACED_DB=$(SCAN_PLACED_DB) SCAN_NETLIST=$(SCAN_DIR)/emmett_dir_scan.v \
	  openroad -no_init -exit -threads 4 tests/scan/write_netlist.tcl 2>&1 | tee $(SCAN_DIR)/write_netlist.log
	test -s $(SCAN_DIR)/emmett_dir_scan.v

scan-simulation: vt-models
	@test -f $(SCAN_REPORT) || { echo "$(SCAN_REPORT) is missing: make place first"; exit 1; }
	@test -f $(SCAN_NETLIST) || { echo "$(SCAN_NETLIST) is missing: make scan-netlist first"; exit 1; }
	mkdir -p $(SCAN_DIR)
	rm -f $(SCAN_DIR)/scan_chains.svh $(SCAN_DIR)/scan_shift.vvp
	tclsh tests/scan/chain_probes.tcl $(SCAN_REPORT) $(SCAN_DIR)/scan_chains.svh
	$(call check_compile,-s scan_shift_tb -I $(SCAN_DIR) -o $(SCAN_DIR)/scan_shift.vvp $(CELL_MODELS) \
	  $(VT_MODELS) $(MACRO_MODELS) $(SCAN_NETLIST) $(SCAN_BENCH),$(SCAN_DIR)/scan_shift.vvp)
	$(call check_run,$(SCAN_DIR)/scan_shift.vvp,$(SCAN_DIR)/scan_shift.log)

scan-shift: scan-netlist
	$(MAKE) --no-print-directory scan-simulation
