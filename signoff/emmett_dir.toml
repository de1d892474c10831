# ----------------------------------------------------------------------------
# emmett_dir.toml    Sign-off configuration of the EMMETT-DIR hub
# ----------------------------------------------------------------------------

include = "signoff/emmett_dir.limits.toml"
design  = "design.json"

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
