# ----------------------------------------------------------------------------
# pdn.tcl    Power grid of EMMETT-DIR
# ----------------------------------------------------------------------------

source flow/session.tcl

open_stage floorplan

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M7 straps stand in the middle of the free windows between the reserved
# bands, VDD and VSS in turn, and are the block's supply pins.
set reserved    [$tech findLayer $reserved_layer]
set positions   [[$block findTrackGrid $reserved] getGridX]
set track_first [ord::dbu_to_microns [lindex $positions 0]]
set track_pitch [ord::dbu_to_microns [expr {[lindex $positions 1] - [lindex $positions 0]}]]
set core_left   [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set window      [expr {$track_first + ($reserved_tracks + $reserved_period - 1) * $track_pitch / 2.0}]
set strap_width 0.544
set strap_pitch [expr {2 * $reserved_period * $track_pitch}]
set strap_space [expr {$strap_pitch / 2.0 - $strap_width}]
set strap_first [expr {$window - $core_left}]

define_pdn_grid -name core -voltage_domains CORE -pins $reserved_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer $reserved_layer -width $strap_width -spacing $strap_space \
  -pitch $strap_pitch -offset $strap_first -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's own V6 arrays stand 34 nm apart, under the deck's 45 nm
add_pdn_connect -grid core -layers [list M6 $reserved_layer] -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# M5 straps over each macro reach its M4 supply rails, and the core's M6
# straps pass over them.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells [list $bank_master $queue_master] -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# No strap enters a reserved band
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $reserved} {
    lappend bands $box
  }
}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape getTechLayer] ne $reserved} continue
      foreach band $bands {
        if {[$shape xMin] < [$band xMax] && [$band xMin] < [$shape xMax]} {
          error "[$net getName] strap at x [ord::dbu_to_microns [$shape xMin]] enters a reserved $reserved_layer band"
        }
      }
    }
  }
}

# Every supply pin is on its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage pdn
