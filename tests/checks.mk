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

# The models are written to a file of the recipe's own and then moved into
# place, so that the two revisions' checks of make signoff, which run side
# by side, never compile a file that the other is writing.
.PHONY: vt-models
vt-models:
	mkdir -p $(dir $(VT_MODELS))
	tclsh tests/scan/vt_models.tcl $(CELL_MODEL_DIR) $(VT_MODELS).$$$$ && mv -f $(VT_MODELS).$$$$ $(VT_MODELS)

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

# Probes from the chain report, then the shift, in folder $(1) on
# netlist $(2), which the target $(3) writes
define scan_simulation
	@test -f $(SCAN_REPORT) || { echo "$(SCAN_REPORT) is missing: make place first"; exit 1; }
	@test -f $(2) || { echo "$(2) is missing: make $(3) first"; exit 1; }
	mkdir -p $(1)
	rm -f $(1)/scan_chains.svh $(1)/scan_shift.vvp
	tclsh tests/scan/chain_probes.tcl $(SCAN_REPORT) $(1)/scan_chains.svh
	$(call check_compile,-s scan_shift_tb -I $(1) -o $(1)/scan_shift.vvp $(CELL_MODELS) \
	  $(VT_MODELS) $(MACRO_MODELS) $(2) $(SCAN_BENCH),$(1)/scan_shift.vvp)
	$(call check_run,$(1)/scan_shift.vvp,$(1)/scan_shift.log)
endef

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
	$(call scan_simulation,$(SCAN_DIR),$(SCAN_NETLIST),scan-netlist)

scan-shift: scan-netlist
	$(MAKE) --no-print-directory scan-simulation

# ----------------------------------------------------------------------------
# Scan shift simulation on the final netlist
# ----------------------------------------------------------------------------

SCAN_FINAL_DB      := $(BUILD)/final/final.odb
SCAN_FINAL_DIR     := $(BUILD)/checks/scan
SCAN_FINAL_NETLIST := $(SCAN_FINAL_DIR)/emmett_dir_scan.v
SCAN_MISSING       := $(SCAN_FINAL_DIR)/missing_flops.txt

.PHONY: scan-shift-final scan-netlist-final scan-simulation-final

# Chains are stitched at placement and later stages only buffer them, so
# the placed chain report still gives the order. Every flop it names must
# be an instance of the final netlist, which holds the whole database but
# its physical cells. The report escapes brackets and the netlist escapes
# whole names, so both are compared without backslashes and braces.
scan-netlist-final:
	@test -f $(SCAN_FINAL_DB) || { echo "$(SCAN_FINAL_DB) is missing: make final first"; exit 1; }
	@test -s $(SCAN_REPORT) || { echo "$(SCAN_REPORT) is missing or empty: make place first"; exit 1; }
	mkdir -p $(SCAN_FINAL_DIR)
	rm -f $(SCAN_FINAL_NETLIST) $(SCAN_MISSING)
	SCAN_PLACED_DB=$(SCAN_FINAL_DB) SCAN_NETLIST=$(SCAN_FINAL_NETLIST) \
	  openroad -no_init -exit -threads 4 tests/scan/write_netlist.tcl 2>&1 | tee $(SCAN_FINAL_DIR)/write_netlist.log
	test -s $(SCAN_FINAL_NETLIST)
	awk -v missing=$(SCAN_MISSING) ' \
	  FILENAME == ARGV[1] { for (i = 5; i <= NF; i++) { name = $$i; gsub(/[{}\\]/, "", name); chained[name] = 1 } next } \
	  $$3 ~ /^\(/ { name = $$2; sub(/^\\/, "", name); delete chained[name] } \
	  END { \
	    for (name in chained) { print name > missing; if (lost++ < 5) print "Scan: missing " name } \
	    printf "Scan: %d flops of the chain report missing from the final netlist\n", lost; \
	    exit (lost > 0) \
	  }' $(SCAN_REPORT) $(SCAN_FINAL_NETLIST)

scan-simulation-final: vt-models
	$(call scan_simulation,$(SCAN_FINAL_DIR),$(SCAN_FINAL_NETLIST),scan-netlist-final)

scan-shift-final: scan-netlist-final
	$(MAKE) --no-print-directory scan-simulation-final
