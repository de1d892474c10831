# ----------------------------------------------------------------------------
# lead.tcl    Macro clock lead trim on the routed database
# ----------------------------------------------------------------------------

# Sourced by final.tcl before fill, with both scenes and the extracted
# parasitics of the routed database read. Routing moves a macro's lead
# from the clock tree stage's placement estimate by up to about 20 ps. A
# macro whose lead with the extracted wires lies outside the
# specification's window (section 6.4) has the threshold flavour of the
# buffers that serve it alone chosen again: L, SL or R of the same size.
# A flavour swap keeps the cell's outline and pins, so no wire changes.

namespace eval lead {
  # The specification's window at SS, in ps ahead of the mean register
  # arrival, and the clock tree stage's aim
  variable window {35.0 85.0}
  variable aim    52.0
  variable flavours {L SL R}
}

# Clock arrival at an instance pin in ps at one corner, midway between
# early and late, as the port budgets of the SDC measure it
proc lead::arrival {name corner} {
  sta::worst_slack_cmd max
  set pin   [get_pins $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk $corner] * 1e12}]
}

proc lead::mean_register_arrival {corner} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend times [expr {[dict get $corners $corner] * 1e12}]
  }
  if {![llength $times]} {
    error "lead.tcl: no clk register arrivals found"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# The macro's clock pins, as instance pin names
proc lead::clock_pins {inst} {
  set pins {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getName] in {clk wclk rclk}} {
      lappend pins [$inst getName]/[$mterm getName]
    }
  }
  if {![llength $pins]} {
    error "lead.tcl: macro [$inst getName] has no clock pin"
  }
  return $pins
}

# The buffers upstream of the macro's clock pins whose output nets reach
# nothing but this branch, nearest the macro first
proc lead::branch {inst} {
  set cells {}
  set sinks [list $inst]
  set net   [[$inst findITerm [lindex [split [lindex [clock_pins $inst] 0] /] end]] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm getInst] ni $sinks} {
        return $cells
      }
    }
    if {$driver eq "" || [[$driver getMaster] getType] ne "CORE" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $cells
    }
    lappend cells $driver
    lappend sinks $driver
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $cells
}

# The masters of the same size in each flavour that the kit has
proc lead::choices {master} {
  variable flavours
  if {![regexp {^(.*_ASAP7_75t_)(L|SL|R)$} $master -> stem]} {
    return [list $master]
  }
  set found {}
  foreach flavour $flavours {
    if {[[ord::get_db] findMaster $stem$flavour] ne "NULL"} {
      lappend found $stem$flavour
    }
  }
  return $found
}

# Every combination of the lists, as lists
proc lead::combinations {lists} {
  if {![llength $lists]} {
    return [list {}]
  }
  set found {}
  foreach rest [combinations [lrange $lists 1 end]] {
    foreach item [lindex $lists 0] {
      lappend found [concat [list $item] $rest]
    }
  }
  return $found
}

# Trims every macro outside the window and returns the swaps made, as
# {instance old_master new_master} lists
proc lead::trim {} {
  variable window
  variable aim
  set block [ord::get_db_block]
  set mean  [mean_register_arrival slow]
  set swaps {}
  set outside 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins  [clock_pins $inst]
    set leads [lmap pin $pins {expr {$mean - [arrival $pin slow]}}]
    set low   [tcl::mathfunc::min {*}$leads]
    set high  [tcl::mathfunc::max {*}$leads]
    if {$low >= [lindex $window 0] && $high <= [lindex $window 1]} continue

    set cells [branch $inst]
    set names [lmap cell $cells {$cell getName}]
    set old   [lmap cell $cells {[$cell getMaster] getName}]
    puts [format "Lead: %s %.1f to %.1f ps, outside %.0f to %.0f ps; branch %s" \
      [$inst getName] $low $high {*}$window [join [lmap name $names master $old {format "%s (%s)" $name $master}] ", "]]

    # Nearest the aim, with every clock pin of the macro inside the window
    set best ""
    foreach masters [combinations [lmap master $old {choices $master}]] {
      foreach name $names master $masters {
        replace_cell $name $master
      }
      set tried [lmap pin $pins {expr {$mean - [arrival $pin slow]}}]
      set inside [expr {[tcl::mathfunc::min {*}$tried] >= [lindex $window 0] && \
                        [tcl::mathfunc::max {*}$tried] <= [lindex $window 1]}]
      set off [tcl::mathfunc::max {*}[lmap value $tried {expr {abs($value - $aim)}}]]
      puts [format "Lead:   %s: %s ps" [join $masters ", "] [join [lmap value $tried {format %.1f $value}] " "]]
      if {$best eq "" || ($inside && ![lindex $best 0]) || ($inside == [lindex $best 0] && $off < [lindex $best 1])} {
        set best [list $inside $off $masters $tried]
      }
    }
    lassign $best inside off masters tried
    foreach name $names master $masters was $old {
      replace_cell $name $master
      if {$master ne $was} {
        lappend swaps [list $name $was $master]
      }
    }
    puts [format "Lead: %s now %s ps" [$inst getName] [join [lmap value $tried {format %.1f $value}] " "]]
    if {!$inside} {
      incr outside
    }
  }
  puts "Lead: [llength $swaps] flavour swaps, $outside macros left outside the window"
  return $swaps
}
