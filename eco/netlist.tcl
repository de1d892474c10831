# ----------------------------------------------------------------------------
# netlist.tcl    Gate netlists and their random signatures
# ----------------------------------------------------------------------------

# A netlist is held in the array named by its tag:
#   (gates)            gate instances in evaluation order, after sort_gates
#   (gate,NAME)        {master {input net ...} {output net ...}}
#   (driver,NET)       {gate pin}, or {leaf KEY} for a register, macro or port
#   (endpoint,KEY)     net that the register, macro input or output port reads
#   (value,NET)        signature, after simulate
#
# Registers, clock gates and macros are leaves by their outputs
# (INSTANCE/PIN) and endpoints by their data inputs, so that a netlist is
# compared cycle by cycle on the names that synthesis keeps.

namespace eval netlist {
  variable width 16384
  variable mask  [expr {(1 << 16384) - 1}]
}

# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------

# Each combinational output becomes a proc netlist::cell::MASTER/PIN of
# its inputs. Sequential cells are listed with their clock pins.
proc netlist::read_functions {libraries} {
  variable sequential
  variable clock_pins
  variable outputs
  variable inputs
  namespace eval cell {}

  foreach library $libraries {
    set file [open $library]
    if {[string match *.gz $library]} {
      zlib push gunzip $file
    }
    set cell ""
    set pin  ""
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
        set pin ""
        set inputs($cell)   {}
        set outputs($cell)  {}
        set clock_pins($cell) {}
      } elseif {$cell eq ""} {
        continue
      } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
      } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction] && $pin ne ""} {
        if {$direction eq "input"} {
          lappend inputs($cell) $pin
        } elseif {$direction eq "output"} {
          lappend outputs($cell) $pin
        }
      } elseif {[regexp {^\s*clock\s*:\s*true} $line] && $pin ne ""} {
        lappend clock_pins($cell) $pin
      } elseif {[regexp {^\s*(ff|latch|statetable)\s*\(} $line]} {
        set sequential($cell) 1
      } elseif {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function] && $pin ne ""} {
        set body [string map {! ~ * & + |} $function]
        regsub -all {\m([A-Za-z_]\w*)} $body {$\1} body
        if {[string trim $body] eq "1"} {
          set body -1
        }
        set function_body($cell/$pin) $body
      }
    }
    close $file
  }

  foreach key [array names function_body] {
    lassign [split $key /] cell pin
    if {[info exists sequential($cell)]} continue
    proc cell::$key $inputs($cell) "expr {$function_body($key)}"
  }
}

proc netlist::is_sequential {master} {
  variable sequential
  return [info exists sequential($master)]
}

# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

# Names without escapes, as the database and the netlist print them apart
proc netlist::plain {name} {
  return [string trim [string map {\\ ""} $name]]
}

# Bits of a connection: a net, a constant or a concatenation, MSB first
proc netlist::bits {expression} {
  set expression [string trim $expression]
  if {[string index $expression 0] eq "\{"} {
    set parts [split [string range $expression 1 end-1] ,]
  } else {
    set parts [list $expression]
  }
  set bits {}
  foreach part $parts {
    set part [string trim $part]
    if {[regexp {^(\d+)'([hbd])([0-9a-fA-FxXzZ]+)$} $part -> size base digits]} {
      set value [expr {$base eq "h" ? "0x$digits" : ($base eq "b" ? "0b$digits" : $digits)}]
      for {set bit [expr {$size - 1}]} {$bit >= 0} {incr bit -1} {
        lappend bits [expr {($value >> $bit) & 1 ? "1'b1" : "1'b0"}]
      }
    } else {
      lappend bits [plain $part]
    }
  }
  return $bits
}

# Adds an instance to the netlist tag; pins maps a pin to its net
proc netlist::add_instance {tag name master pins is_block} {
  upvar #0 $tag design
  variable inputs
  variable outputs
  variable clock_pins

  if {$is_block} {
    dict for {pin net} $pins {
      if {[info exists design(driven,$name/$pin)]} {
        set design(driver,$net) [list leaf $name/$pin]
      } else {
        set design(endpoint,$name/$pin) $net
      }
    }
    return
  }
  if {![info exists outputs($master)]} {
    return
  }
  if {[is_sequential $master]} {
    set design(register,$name) [list $master {} {}]
    dict for {pin net} $pins {
      if {$pin in $outputs($master)} {
        lset design(register,$name) 1 $net
      } elseif {$pin in $clock_pins($master)} {
        lset design(register,$name) 2 $net
      }
      if {$pin in $outputs($master)} {
        set design(driver,$net) [list leaf $name/$pin]
      } elseif {$pin ni $clock_pins($master) && $pin ni {SE SI}} {
        set design(endpoint,$name/$pin) $net
      }
    }
    return
  }
  set gate_inputs  {}
  set gate_outputs {}
  foreach pin $inputs($master) {
    if {![dict exists $pins $pin]} {
      error "$name ($master) has pin $pin unconnected"
    }
    lappend gate_inputs $pin [dict get $pins $pin]
  }
  foreach pin $outputs($master) {
    if {[dict exists $pins $pin]} {
      set net [dict get $pins $pin]
      lappend gate_outputs $pin $net
      set design(driver,$net) [list $name $pin]
    }
  }
  set design(gate,$name) [list $master $gate_inputs $gate_outputs]
  lappend design(names) $name
}

# A flat Verilog netlist as Yosys writes it. Macro pins that the
# database lists as outputs are taken from block_outputs (MASTER {pin ...}).
proc netlist::read_verilog_netlist {tag path block_outputs} {
  upvar #0 $tag design
  array unset design
  set design(names) {}

  set file [open $path]
  set text [read $file]
  close $file

  # Statements, with their attributes taken off
  regsub -all {\(\*[^*]*\*\)} $text "" text
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^(input|output)\s+(\[\d+:\d+\]\s*)?(\S+)$} $statement -> direction range name]} {
      set bits [list $name]
      if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
        set bits {}
        for {set bit $high} {$bit >= $low} {incr bit -1} {
          lappend bits "$name\[$bit\]"
        }
      }
      foreach bit $bits {
        if {$direction eq "input"} {
          set design(driver,$bit) [list leaf port/$bit]
        } else {
          set design(endpoint,port/$bit) $bit
        }
      }
      continue
    }
    if {![regexp {^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)$} $statement -> master name connections]} continue
    if {$master in {module wire input output assign}} continue

    set name [plain $name]
    set pins [dict create]
    foreach {-> pin expression} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $connections] {
      set bits [bits $expression]
      if {[llength $bits] == 1 && ![string match "\{*" [string trim $expression]]} {
        dict set pins $pin [lindex $bits 0]
      } else {
        set index [llength $bits]
        foreach bit $bits {
          dict set pins "$pin\[[incr index -1]\]" $bit
        }
      }
    }
    set is_block [dict exists $block_outputs $master]
    if {$is_block} {
      foreach pin [dict get $block_outputs $master] {
        set design(driven,$name/$pin) 1
      }
    }
    add_instance $tag $name $master $pins $is_block
  }
  foreach constant {1'b0 1'b1} {
    set design(driver,$constant) [list leaf $constant]
  }
}

# The open database's netlist. Scan inputs and the scan output ports are
# left out, since the synthesized netlists have no chains.
proc netlist::read_database_netlist {tag aliases} {
  upvar #0 $tag design
  array unset design
  set design(names) {}
  set block [ord::get_db_block]

  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
    set name [plain [$bterm getName]]
    if {[string match scan_out* $name]} continue
    if {[$bterm getIoType] eq "INPUT"} {
      set design(driver,[$net getName]) [list leaf port/$name]
    } else {
      set design(endpoint,port/$name) [$net getName]
    }
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set pins [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set pins [plain [[$iterm getMTerm] getName]] [$net getName]
    }
    set name [plain [$inst getName]]
    if {[$master isBlock]} {
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
          set design(driven,$name/[plain [$mterm getName]]) 1
        }
      }
    }
    add_instance $tag $name [$master getName] $pins [$master isBlock]
  }

  # Leaves of an older database under the names of the synthesized ones
  dict for {old new} $aliases {
    foreach key [array names design driver,*] {
      if {$design($key) eq [list leaf $old]} {
        set design($key) [list leaf $new]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------

# Gates in an order in which every input is known before it is read
proc netlist::sort_gates {tag} {
  upvar #0 $tag design
  set waiting [dict create]
  set readers [dict create]
  set ready   {}
  foreach name $design(names) {
    lassign $design(gate,$name) master gate_inputs
    set count 0
    foreach {pin net} $gate_inputs {
      if {[info exists design(driver,$net)] && [lindex $design(driver,$net) 0] ne "leaf"} {
        incr count
        dict lappend readers $net $name
      } elseif {![info exists design(driver,$net)]} {
        set design(driver,$net) [list leaf undriven/$net]
      }
    }
    if {$count} {
      dict set waiting $name $count
    } else {
      lappend ready $name
    }
  }
  set order {}
  while {[llength $ready]} {
    set next {}
    foreach name $ready {
      lappend order $name
      foreach {pin net} [lindex $design(gate,$name) 2] {
        if {![dict exists $readers $net]} continue
        foreach reader [dict get $readers $net] {
          set count [expr {[dict get $waiting $reader] - 1}]
          dict set waiting $reader $count
          if {$count == 0} {
            lappend next $reader
          }
        }
      }
    }
    set ready $next
  }
  if {[llength $order] != [llength $design(names)]} {
    error "$tag: [expr {[llength $design(names)] - [llength $order]}] gates lie on combinational loops"
  }
  set design(gates) $order
}

# Random bits drawn from a text, the same in every session
proc netlist::random_bits {text} {
  variable width
  variable mask
  set hash 2166136261
  foreach character [split $text ""] {
    set hash [expr {(($hash ^ [scan $character %c]) * 16777619) & 0xFFFFFFFF}]
  }
  expr {srand($hash % 2147483646 + 1)}
  set value 0
  for {set bits 0} {$bits < $width} {incr bits 24} {
    set value [expr {($value << 24) | int(rand() * 16777216)}]
  }
  return [expr {$value & $mask}]
}

# Random bits of a leaf, the same in every netlist for the same name.
# Decoders of small constants seldom fire on uniform bits, so in the upper
# half of the patterns the bits of a bus from 2**6 up are held at 0 (at 1
# on a register's QN), and in the top quarter bits 0 and 1 as well. The
# word addresses of the register map then recur in one pattern of 16 there.
#
# The bypass matches compare the bank and set of two stages, and fire on
# uniform bits in one pattern of 2**11. In the second quarter each stage's
# bank and set therefore take one shared value in half of the patterns,
# drawn for each stage, so that any two stages match in about a quarter of
# them. Synthesis keeps some of them only as bits 0 to 10 of a line
# address, bank first.
proc netlist::leaf_value {key} {
  variable width
  variable mask
  if {$key eq "1'b0"} {
    return 0
  } elseif {$key eq "1'b1"} {
    return $mask
  }
  set value    [random_bits $key]
  set inverted [string match */QN $key]

  if {[regexp {\[(\d+)\]([^\[]*)$} $key -> index]} {
    set quarter [expr {$width / 4}]
    set upper   [expr {((1 << (2 * $quarter)) - 1) << (2 * $quarter)}]
    set top     [expr {((1 << $quarter) - 1) << (3 * $quarter)}]
    set held    [expr {$index >= 6 ? $upper : ($index < 2 ? $top : 0)}]
    set value   [expr {$inverted ? $value | $held : $value & ~$held}]
  }

  if {[regexp {^(.*)_(bank|set|addr)\[(\d+)\]} $key -> stage field bit]} {
    if {$field eq "addr"} {
      set field [expr {$bit < 3 ? "bank" : "set"}]
      set bit   [expr {$bit < 3 ? $bit : $bit - 3}]
    }
  }
  if {[info exists field] && $bit < 8} {
    set quarter [expr {$width / 4}]
    set second  [expr {((1 << $quarter) - 1) << $quarter}]
    set chosen  [expr {[random_bits "stage $stage"] & $second}]
    set shared  [random_bits "shared $field $bit"]
    if {$inverted} {
      set shared [expr {$shared ^ $mask}]
    }
    set value [expr {($value & ~$chosen) | ($shared & $chosen)}]
  }
  return $value
}

proc netlist::simulate {tag} {
  upvar #0 $tag design
  variable mask
  foreach key [array names design driver,*] {
    set driver $design($key)
    if {[lindex $driver 0] eq "leaf"} {
      set design(value,[string range $key 7 end]) [leaf_value [lindex $driver 1]]
    }
  }
  foreach name $design(gates) {
    lassign $design(gate,$name) master gate_inputs gate_outputs
    set values {}
    foreach {pin net} $gate_inputs {
      lappend values $design(value,$net)
    }
    foreach {pin net} $gate_outputs {
      set design(value,$net) [expr {[cell::$master/$pin {*}$values] & $mask}]
    }
  }
}

proc netlist::ones {value} {
  return [string length [string map {0 ""} [format %llb $value]]]
}
