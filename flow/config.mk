# ----------------------------------------------------------------------------
# config.mk    Synthesis settings for OpenROAD-flow-scripts
# ----------------------------------------------------------------------------

export DESIGN_NAME     = emmett_dir
export DESIGN_NICKNAME = emmett_dir
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The file list is design.json's. The macros' simulation models stay out,
# so that synthesis takes the macros from their Liberty views, and the
# latch model of the clock gate gives way to the kit's ICG.
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(DESIGN_FILES)),)
  $(error design.json gives no source files)
endif

export VERILOG_FILES      = $(subst rtl/clock_gate.sv,flow/clock_gate_icg.v,$(filter-out models/%,$(DESIGN_FILES)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = constraints/func.sdc

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

# Map at the slow corner. LVT comes first, so it gives the flops, and SLVT
# is left to the paths that need it.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) and ABC inside 'synth' give slow
# carry chains at ASAP7. ABC runs once, with the speed script, after the
# flops are mapped.
export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc

# DFFHQx4 has no scan twin. The platform overwrites DONT_USE_CELLS, so the
# Makefile adds it on make's command line.
