# ----------------------------------------------------------------------------
# emmett_dir.limits.toml    Sign-off limits of the EMMETT-DIR hub
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# Macro power for the static drop
[power.macro_mw]
fakeram7_256x256  = 5.0
fakeregfile_64x64 = 1.5

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "clk_ctl"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Socket links
[[timing.port]]
name      = ["sock*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# AXI4-Lite on clk_ctl
[[timing.port]]
name      = ["axi_*"]
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Test ports, and every port in scan shift
[[timing.port]]
name       = "*"
input_pct  = [0, 45]
output_pct = [0, 45]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 10

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Sustained rate, random addresses, window depth as built
[[goal]]
figure = "bench_ordered_per_cycle"
min    = 0.9

# Uncontended arrival to every destination pin
[[goal]]
figure = "bench_uncontended_latency_cycles"
max    = 13

# Outline fixed at RTL freeze: die 292.302 x 236.250 um, from the frozen
# netlist's cells and macros at 50% starting utilization, aspect 1.24
[[goal]]
figure = "die_area_um2"
min    = 69050
max    = 69062
