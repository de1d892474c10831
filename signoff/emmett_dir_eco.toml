# ----------------------------------------------------------------------------
# emmett_dir_eco.toml    Sign-off configuration of the scrub revision
# ----------------------------------------------------------------------------

include = "signoff/emmett_dir.limits.toml"

# Patched copy of the sources, written by make eco-src
design  = "build/emmett_dir_eco/src/design.json"

# About 73,000 placed cells and 24 macros, flat
patience = 2

# clk_ctl is clk divided by two outside the block, with aligned rising edges
related_clocks = [["clk", "clk_ctl"]]

# The netlist is written by make eco-synth, the database, DEF and GDS by
# make eco-final from the ECO stage's routed database
[files]
synth = "build/emmett_dir_eco/synth/1_synth.v"
odb   = "build/emmett_dir_eco/final/final.odb"
def   = "build/emmett_dir_eco/final/final.def"
gds   = "build/emmett_dir_eco/final/final.gds"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------

# The start is the base revision's final database, which make eco-patch
# copies in. Base placement, clock tree and pins stay. New cells need no
# entry, since placement judges only the start's cells.
[frozen]
start  = "build/emmett_dir_eco/start/start.odb"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  "u_error.scrub_count*",  # scrub count flops, new clk sinks
]
reason = "u_error.scrub_count* are the eight flops of SCRUB_COUNT, the change order's only new clock sinks, which join existing clk leaves and scan chains"

# At most 250 cells added or moved on the base placement
[[goal]]
figure = "eco_cells_added_or_moved"
value  = "cells_added + cells_moved"
max    = 250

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

# ----------------------------------------------------------------------------
# Constant outputs and unread inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_bresp", "axi_rresp"]
reason = "every AXI4-Lite response is OKAY (interface datasheet, sections 1 and 6)"

[[allow]]
what   = "constant_output"
names  = ["axi_rdata[25]", "axi_rdata[27]", "axi_rdata[28]", "axi_rdata[29]", "axi_rdata[31]"]
reason = "no register of the register map holds these bits, so they read as 0"

[[allow]]
what   = "constant_output"
names  = ["sock0_tx_data[4]", "sock0_tx_data[3]", "sock0_tx_data[2]", "sock0_tx_data[1]", "sock0_tx_data[0]",
          "sock1_tx_data[4]", "sock1_tx_data[3]", "sock1_tx_data[2]", "sock1_tx_data[1]", "sock1_tx_data[0]",
          "sock2_tx_data[4]", "sock2_tx_data[3]", "sock2_tx_data[2]", "sock2_tx_data[1]", "sock2_tx_data[0]",
          "sock3_tx_data[4]", "sock3_tx_data[3]", "sock3_tx_data[2]", "sock3_tx_data[1]", "sock3_tx_data[0]",
          "sock4_tx_data[4]", "sock4_tx_data[3]", "sock4_tx_data[2]", "sock4_tx_data[1]", "sock4_tx_data[0]",
          "sock5_tx_data[4]", "sock5_tx_data[3]", "sock5_tx_data[2]", "sock5_tx_data[1]", "sock5_tx_data[0]",
          "sock6_tx_data[4]", "sock6_tx_data[3]", "sock6_tx_data[2]", "sock6_tx_data[1]", "sock6_tx_data[0]",
          "sock7_tx_data[4]", "sock7_tx_data[3]", "sock7_tx_data[2]", "sock7_tx_data[1]", "sock7_tx_data[0]"]
reason = "the five reserved bits of every message are 0 on egress (interface datasheet, section 3.3)"

[[allow]]
what   = "unread_input"
names  = ["axi_wdata[31]", "axi_wdata[30]", "axi_wdata[29]", "axi_wdata[28]", "axi_wdata[27]", "axi_wdata[26]",
          "axi_wdata[25]", "axi_wdata[24]", "axi_wdata[23]", "axi_wdata[22]", "axi_wdata[21]", "axi_wdata[20]",
          "axi_wdata[19]", "axi_wstrb[3]"]
reason = "no writable register bit lies above bit 18, so these write data bits and the top byte's strobe are ignored"
