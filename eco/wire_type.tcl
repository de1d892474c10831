# ----------------------------------------------------------------------------
# wire_type.tcl    Wire type of a routed net
# ----------------------------------------------------------------------------

# Writes a net's wire again with every path of wire type $type (ROUTED or
# FIXED), shape for shape. The detailed router keeps a FIXED wire as it is
# and checks every rule of its own routes against it. A patch's offsets
# are read from the raw stream (opcode 14), since Tcl cannot read them
# from the decoder.
proc set_wire_type {net type} {
  set wire [$net getWire]
  set offsets {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set items {}
  set patch 0
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $code \
      $odb::dbWireDecoder_PATH      {lappend items [list path [$decoder getLayer]]} \
      $odb::dbWireDecoder_JUNCTION  {lappend items [list junction [$decoder getJunctionValue]]} \
      $odb::dbWireDecoder_SHORT     {lappend items [list short [$decoder getJunctionValue] [$decoder getLayer]]} \
      $odb::dbWireDecoder_VWIRE     {lappend items [list vwire [$decoder getJunctionValue] [$decoder getLayer]]} \
      $odb::dbWireDecoder_POINT     {lappend items [list point [$decoder getJunctionId] {*}[$decoder getPoint]]} \
      $odb::dbWireDecoder_POINT_EXT {lappend items [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]]} \
      $odb::dbWireDecoder_VIA       {lappend items [list via [$decoder getJunctionId] [$decoder getVia]]} \
      $odb::dbWireDecoder_TECH_VIA  {lappend items [list tech_via [$decoder getJunctionId] [$decoder getTechVia]]} \
      $odb::dbWireDecoder_RECT      {lappend items [list rect {*}[lindex $offsets $patch]]; incr patch} \
      $odb::dbWireDecoder_ITERM     {lappend items [list iterm [$decoder getITerm]]} \
      $odb::dbWireDecoder_BTERM     {lappend items [list bterm [$decoder getBTerm]]} \
      $odb::dbWireDecoder_RULE      {lappend items [list rule [$decoder getRule]]} \
      default {error "net [$net getName]: wire opcode $code is not known here"}
  }
  if {$patch != [llength $offsets]} {
    error "net [$net getName]: $patch of [llength $offsets] patches decoded"
  }

  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids [dict create]
  for {set index 0} {$index < [llength $items]} {incr index} {
    set item [lassign [lindex $items $index] kind]
    switch $kind {
      path {
        set next [lindex $items [expr {$index + 1}]]
        if {[lindex $next 0] eq "rule"} {
          $encoder newPath [lindex $item 0] $type [lindex $next 1]
          incr index
        } else {
          $encoder newPath [lindex $item 0] $type
        }
      }
      junction {$encoder newPath [dict get $ids [lindex $item 0]]}
      short    {$encoder newPathShort [dict get $ids [lindex $item 0]] [lindex $item 1] $type}
      vwire    {$encoder newPathVirtualWire [dict get $ids [lindex $item 0]] [lindex $item 1] $type}
      point    {dict set ids [lindex $item 0] [$encoder addPoint {*}[lrange $item 1 end]]}
      via      {dict set ids [lindex $item 0] [$encoder addVia [lindex $item 1]]}
      tech_via {dict set ids [lindex $item 0] [$encoder addTechVia [lindex $item 1]]}
      rect     {$encoder addRect {*}$item}
      iterm    {$encoder addITerm [lindex $item 0]}
      bterm    {$encoder addBTerm [lindex $item 0]}
      rule     {error "net [$net getName]: a rule without its path"}
    }
  }
  $encoder end
}
