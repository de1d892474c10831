#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# vt_models.tcl    Simulation models of LVT and SLVT cells
# ----------------------------------------------------------------------------

# The kit ships simulation models for RVT cells only. Every LVT and SLVT
# cell has the same function, so each becomes a module that holds its RVT
# twin, read from the kit where it lies.

# The kit's models have no delay. A flop behind a clock gate sees its edge
# a few zero-time steps after an ungated flop has changed, so flop and latch
# outputs here change 10 ps after the edge. Clock gates keep no delay,
# and RVT flops, taken from the kit directly, keep none either.
set output_delay 0.01

lassign $argv model_dir output
if {$model_dir eq "" || $output eq ""} {
  puts stderr "usage: vt_models.tcl KIT_MODEL_DIR OUTPUT"
  exit 1
}

set sources [lsort [glob -nocomplain -directory $model_dir asap7sc7p5t_*_RVT_*.v]]
if {[llength $sources] == 0} {
  puts stderr "vt_models: no RVT models in $model_dir"
  exit 1
}

# Module headers and port directions
set cells [dict create]
foreach source $sources {
  set file [open $source]
  set cell ""
  while {[gets $file line] >= 0} {
    if {[regexp {^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;} $line -> cell ports]} {
      dict set cells $cell ports [string map {" " "" "\t" ""} $ports]
      dict set cells $cell declarations {}
      dict set cells $cell outputs {}
      dict set cells $cell storage 0
    } elseif {$cell ne "" && [regexp {^\s*(input|output|inout)\s+([^;]+);} $line -> direction names]} {
      dict with cells $cell {
        lappend declarations "$direction [string trim $names];"
        if {$direction eq "output"} {
          lappend outputs {*}[split [string map {" " "" "\t" ""} $names] ,]
        }
      }
    } elseif {$cell ne "" && [regexp {^\s*altos_(dff|latch)} $line]} {
      dict set cells $cell storage 1
    } elseif {[regexp {^endmodule} $line]} {
      set cell ""
    }
  }
  close $file
}

# One module a flavour and cell
set file [open $output w]
puts $file "// Written by vt_models.tcl from the models in $model_dir"
puts $file "`timescale 1ns/1ps"
foreach flavour {L SL} {
  dict for {cell fields} $cells {
    set ports   [split [dict get $fields ports] ,]
    set outputs [dict get $fields outputs]
    set delayed [expr {[dict get $fields storage] && "GCLK" ni $outputs}]

    set connections {}
    foreach port $ports {
      if {$delayed && $port in $outputs} {
        lappend connections ".$port\(${port}_model\)"
      } else {
        lappend connections ".$port\($port\)"
      }
    }

    puts $file ""
    puts $file "module ${cell}_ASAP7_75t_$flavour ([join $ports {, }]);"
    foreach declaration [dict get $fields declarations] {
      puts $file "  $declaration"
    }
    if {$delayed} {
      puts $file "  wire [join [lmap port $outputs {string cat $port _model}] {, }];"
    }
    puts $file "  ${cell}_ASAP7_75t_R model ([join $connections {, }]);"
    if {$delayed} {
      foreach port $outputs {
        puts $file "  assign #$output_delay $port = ${port}_model;"
      }
    }
    puts $file "endmodule"
  }
}
close $file
puts "vt_models: [dict size $cells] cells in [llength $sources] files, written to $output"
