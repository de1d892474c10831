# ----------------------------------------------------------------------------
# session.tcl    Kit, database and constraints of a stage session
# ----------------------------------------------------------------------------

source flow/settings.tcl

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

proc read_kit {} {
  global tech_lef cell_lefs macro_lefs slow_libs

  # The SIMPLE libraries time some arcs from output pins
  suppress_message STA 1212

  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

proc open_stage {stage} {
  global build
  read_kit
  read_db $build/$stage/$stage.odb
}

proc save_stage {stage} {
  global build
  file mkdir $build/$stage
  write_db $build/$stage/$stage.odb
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The timer only warns when a name in the SDC matches nothing. Such a
# constraint silently times less than it says, so the read stops there.
proc read_constraints {sdc} {
  global platform dont_use

  rename ::sta::sta_warn ::sta::sta_warn_reported
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      error "constraint matches nothing: $message"
    }
    ::sta::sta_warn_reported $id $message
  }
  set failed [catch {read_sdc $sdc} reason]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_reported ::sta::sta_warn
  if {$failed} {
    error "$sdc: $reason"
  }

  source $platform/setRC.tcl
  set_dont_use $dont_use
}

# Asynchronous inputs have a bound from set_max_delay and no input delay.
# Every other input, output and endpoint must be timed.
proc check_constraints {asynchronous_inputs} {
  set problems 0
  foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set objects [lrange $error 1 end]
    if {[string match "*missing set_input_delay*" [lindex $error 0]]} {
      set objects [lmap port $objects {
        if {$port in $asynchronous_inputs} continue
        set port
      }]
    }
    if {[llength $objects] || ![llength [lrange $error 1 end]]} {
      puts "Error: [lindex $error 0] [lrange $objects 0 9]"
      incr problems
    }
  }

  foreach port $asynchronous_inputs {
    set paths [find_timing_paths -from [get_ports $port] -path_delay max]
    if {![llength $paths]} {
      puts "Error: asynchronous input $port has no bounded path"
      incr problems
    }
  }

  if {$problems} {
    error "constraints leave $problems kinds of paths or ports untimed"
  }
}
