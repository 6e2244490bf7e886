# Cells that the flow's repairs must leave alone in the compact derivative, then its outline

# The derivative's netlist carries the B0 function, so respin A0's provisions for
# it (kept clip nets, the tie cell of the reserved status bit) have no object
# here. The clock mux is handled as in respin A0.
set block [ord::get_db_block]

# Clock mux
foreach name {u_clock_mux.u_select u_clock_mux.u_mux} {
  set cell [$block findInst $name]
  if { $cell == "NULL" } {
    utl::error FLW 808 "No clock mux cell $name."
  }
  $cell setDoNotTouch 1
}
[$block findNet scan_clk] setDoNotTouch 1

source [file join [file dirname [info script]] outline_compact.tcl]
