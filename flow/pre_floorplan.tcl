# Cells and nets that the flow's repairs must leave alone, then the outline

set block [ord::get_db_block]

# Respin provisions
# The clip nets have no load until respin B0 gathers them, so their drivers
# would go with the dead logic that the floorplan removes. The reserved
# status bit keeps its own tie cell and net.
set clip_nets 0
foreach net [$block getNets] {
  if { ![string match {g_lane*u_lane.clip} [$net getName]] } {
    continue
  }
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      [$iterm getInst] setDoNotTouch 1
    }
  }
  incr clip_nets
}
if { $clip_nets != 4 } {
  utl::error FLW 806 "Found $clip_nets clip nets, expected 4."
}

set status_tie [$block findInst u_stream_output.u_saturation_tie]
set status_bit [$block findNet u_stream_output.saturation_flag]
if { $status_tie == "NULL" || $status_bit == "NULL" } {
  utl::error FLW 807 "The tie cell of the reserved status bit is missing."
}
$status_tie setDoNotTouch 1
$status_bit setDoNotTouch 1

# Clock mux
# The select is built of two plain cells, which repair would otherwise size
# and buffer like logic. scan_clk reaches it from its pin unbuffered.
foreach name {u_clock_mux.u_select u_clock_mux.u_mux} {
  set cell [$block findInst $name]
  if { $cell == "NULL" } {
    utl::error FLW 808 "No clock mux cell $name."
  }
  $cell setDoNotTouch 1
}
[$block findNet scan_clk] setDoNotTouch 1

source [file join [file dirname [info script]] outline.tcl]
