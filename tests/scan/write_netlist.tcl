# ----------------------------------------------------------------------------
# write_netlist.tcl    Scan-stitched netlist from the placed database
# ----------------------------------------------------------------------------

set placed  $::env(SCAN_PLACED_DB)
set netlist $::env(SCAN_NETLIST)

read_db $placed

# Tap, filler and end cells have no function and no simulation model. They
# go from this session's copy only, and the database is never written.
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [$master isEndCap]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Scan netlist: $removed physical cells left out"

file mkdir [file dirname $netlist]
write_verilog $netlist
puts "Scan netlist: $netlist"
