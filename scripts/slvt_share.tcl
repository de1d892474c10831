# ----------------------------------------------------------------------------
# slvt_share.tcl    SLVT share of a database's standard cells
# ----------------------------------------------------------------------------

source flow/settings.tcl

# The specification's limit
set limit 0.32

set database $build/place/place.odb

# Another database, such as the final one, in place of the placed one
if {[info exists ::env(SLVT_DATABASE)]} {
  set database $::env(SLVT_DATABASE)
}
if {![file exists $database]} {
  error "no database at $database"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $database

# Cells by flavour, the name's last field. Taps, fill and decap are left
# out, since they carry no logic, and the final database holds fill of
# every flavour.
set flavours [dict create L 0 R 0 SL 0]
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    error "cell [$inst getName] of [$master getName] has no known threshold flavour"
  }
  dict incr flavours $flavour
}

set cells [tcl::mathop::+ {*}[dict values $flavours]]
if {!$cells} {
  error "$database holds no standard cells"
}
set share [expr {double([dict get $flavours SL]) / $cells}]
puts [format "slvt_share: %s, %d cells, LVT %d, RVT %d, SLVT %d, SLVT share %.1f%% (at most %.0f%%), %d tap, fill and decap cells left out" \
  [file tail $database] $cells [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] \
  [expr {100 * $share}] [expr {100 * $limit}] $physical]
if {$share > $limit} {
  puts "slvt_share: 0 passed, 1 failed"
  exit 1
}
puts "slvt_share: 1 passed, 0 failed"
