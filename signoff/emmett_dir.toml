# ----------------------------------------------------------------------------
# emmett_dir.toml    Sign-off configuration of the EMMETT-DIR hub
# ----------------------------------------------------------------------------

include = "signoff/emmett_dir.limits.toml"
design  = "design.json"

# About 73,000 placed cells and 24 macros, flat
patience = 2

# clk_ctl is clk divided by two outside the block, with aligned rising edges
related_clocks = [["clk", "clk_ctl"]]

[files]
synth = "build/emmett_dir/synth/1_synth.v"
odb   = "build/emmett_dir/final/final.odb"
gds   = "build/emmett_dir/final/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ctl_rst_n"]
modes  = ["func"]
reason = "each reset enters its own two-flop synchronizer with asynchronous assertion"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ctl_rst_n"]
modes  = ["shift"]
reason = "scan shift holds no functional state, and the synchronizer flops are on no chain"
