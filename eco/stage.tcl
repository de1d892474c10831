# ----------------------------------------------------------------------------
# stage.tcl    A base flow stage run on the ECO build folder
# ----------------------------------------------------------------------------

# The base stages name build/emmett_dir and their thread count in
# settings.tcl, which the ECO leaves unchanged. Both are held at the
# ECO's values whenever settings.tcl sets them.
foreach name {ECO_STAGE ECO_BUILD ECO_THREADS} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
trace add variable ::build   write {apply {args {set ::build $::env(ECO_BUILD)}}}
trace add variable ::threads write {apply {args {set ::threads $::env(ECO_THREADS)}}}

source flow/$::env(ECO_STAGE).tcl
