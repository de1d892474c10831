# ----------------------------------------------------------------------------
# scan.tcl    Scan flop replacement and chain stitching
# ----------------------------------------------------------------------------

# The kit's scan flops (SDFH) have only QN, so every chain inverts at each
# stage. No scan flop has an asynchronous reset, so the synchronizers'
# first stages stay plain, and the rest of each synchronizer stays off the
# chains with them.

proc scan_excluded {name} {
  global scan_exclude
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Replacement, after the floorplan
# ----------------------------------------------------------------------------

proc replace_scan_flops {} {
  global scan_enable_port
  set db     [ord::get_db]
  set block  [ord::get_db_block]
  set enable [[$block findBTerm $scan_enable_port] getNet]

  set replaced 0
  set kept     {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
      continue
    }
    set name [$inst getName]
    if {[scan_excluded $name]} {
      lappend kept $name
      continue
    }

    # Same drive and flavour, same name, same nets
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set nets [dict create]
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable
    incr replaced
  }

  puts "Scan: $replaced flops replaced, [llength $kept] kept off the chains"
  foreach name $kept {
    puts "Scan: kept $name"
  }
}

# ----------------------------------------------------------------------------
# Stitching, after global placement
# ----------------------------------------------------------------------------

# Chains of each clock domain follow vertical stripes of the die from west
# to east, as their scan pins do. A chain runs north up the west half of
# its stripe and back south down the east half, so that both of its ends
# lie at the south edge.
#
# The clock tree balances gated branches against the free tree only
# coarsely (up to 60 ps apart at the fast corner), and a link from one
# branch to another then fails hold, so the first tree needed 12,110 hold
# buffers on SI pins. Within each half, the flops behind one clock gate
# are therefore stitched one after another, from the first of them met on
# the way.
proc group_by_clock {flops} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set order {}
  set done  [dict create]
  foreach flop $flops {
    set clock [lindex $flop 3]
    if {$clock eq "free"} {
      lappend order $flop
    } elseif {![dict exists $done $clock]} {
      dict set done $clock 1
      lappend order {*}[dict get $groups $clock]
    }
  }
  return $order
}
proc stitch_scan_chains {listing} {
  global scan_chains scan_ctl_chains scan_chain_limit
  set block [ord::get_db_block]

  # Scan flops by clock
  set domains [dict create clk {} clk_ctl {}]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {
      get_property $clock full_name
    }]
    if {[llength $clocks] != 1 || ![dict exists $domains $clocks]} {
      error "scan flop [$inst getName] is clocked by '$clocks', not by one of [dict keys $domains]"
    }
    # Flops on the root clock net are free, the others are named by the
    # net of their clock gate
    set clock_net [[$inst findITerm CLK] getNet]
    set branch    [expr {[llength [$clock_net getBTerms]] ? "free" : [$clock_net getName]}]
    lassign [$inst getLocation] x y
    dict lappend domains $clocks [list $x $y $inst $branch]
  }

  set first [dict create clk 0 clk_ctl [expr {$scan_chains - $scan_ctl_chains}]]
  set count [dict create clk [expr {$scan_chains - $scan_ctl_chains}] clk_ctl $scan_ctl_chains]

  set file [open $listing w]
  dict for {clock flops} $domains {
    set chains [dict get $count $clock]
    set length [expr {int(ceil([llength $flops] / double($chains)))}]
    if {$length > $scan_chain_limit} {
      error "$clock needs chains of $length flops, over the limit of $scan_chain_limit"
    }
    if {[llength $flops] < $chains} {
      error "$clock has [llength $flops] scan flops for $chains chains"
    }

    set flops [lsort -integer -index 0 $flops]
    for {set chain 0} {$chain < $chains} {incr chain} {
      set from   [expr {$chain * [llength $flops] / $chains}]
      set to     [expr {($chain + 1) * [llength $flops] / $chains - 1}]
      set stripe [lrange $flops $from $to]
      set half   [expr {[llength $stripe] / 2}]
      set west   [group_by_clock [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]]
      set east   [group_by_clock [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]]
      set index  [expr {[dict get $first $clock] + $chain}]

      set order {}
      foreach flop [concat $west $east] {
        lappend order [lindex $flop 2]
      }
      stitch_chain $index $order
      puts $file "chain $index $clock [llength $order] [lmap inst $order {$inst getName}]"
    }
    puts "Scan: $clock, [llength $flops] flops in $chains chains of at most $length"
  }
  close $file
}

# Scan input port, SI pins through the QN nets, scan output port
proc stitch_chain {index order} {
  set block [ord::get_db_block]

  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }

  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${index}_[$inst getName]"]
      $output connect $net
    }
  }

  # The RTL ties the scan output low. Its tie cell goes once it drives
  # nothing else.
  set tied [$scan_out getNet]
  $scan_out connect $net
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
}
