# ----------------------------------------------------------------------------
# macro_lead.tcl    Macro clock lead on the extracted final database
# ----------------------------------------------------------------------------

source flow/session.tcl

# The specification's window at SS, in ps ahead of the mean register arrival
set window {35.0 85.0}

# Another database and its SPEF, such as the ECO's, in place of the final one
set database $build/final/final.odb
set spef     $build/final/final.spef
if {[info exists ::env(LEAD_DATABASE)]} {
  set database $::env(LEAD_DATABASE)
  set spef     $::env(LEAD_SPEF)
}
foreach file [list $database $spef] {
  if {![file exists $file]} {
    error "no file at $file"
  }
}

read_kit
read_db $database
set ::clock_tree_built 1
read_constraints $func_sdc
read_spef $spef

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Nominal arrivals, without the OCV derate that a setup report applies to
# the capturing clock
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set register_times {}
dict for {pin corners} [dict get $latencies clk] {
  lappend register_times [expr {[lindex [dict values $corners] 0] * 1e12}]
}
if {[llength $register_times] == 0} {
  error "no clk register arrivals found"
}
set mean_time [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]

set macros 0
set outside 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros

  # The SRAMs have one clock pin, the register files a write and a read clock
  set clock_pins 0
  foreach mterm [[$inst getMaster] getMTerms] {
    set name [$mterm getName]
    if {$name ni {clk wclk rclk}} continue
    incr clock_pins
    set pin   [get_pins [$inst getName]/$name]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set time  [lindex [dict values [lindex [dict values $times] 0]] 0]
    set lead  [expr {$mean_time - $time * 1e12}]
    set state ok
    if {$lead < [lindex $window 0] || $lead > [lindex $window 1]} {
      set state OUTSIDE
      incr outside
    }
    puts [format "Lead: %-42s %6.1f ps  %s" [$inst getName]/$name $lead $state]
  }
  if {$clock_pins == 0} {
    error "macro [$inst getName] has no clock pin"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$macros != 24} {
  error "found $macros macros, expected 24"
}
puts [format "Lead: mean clk register arrival %.1f ps at SS, %d macro clock pins outside %.0f to %.0f ps" \
  $mean_time $outside {*}$window]
if {$outside > 0} {
  error "$outside macro clock pins lie outside the clock lead window"
}
puts "Lead: PASS"
