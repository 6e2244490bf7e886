# After global placement: respin A0's hook, then the port buffers kept

source [file join [file dirname [info script]] global_place_post.tcl]

# Port buffers
# At 833 ps the repair of timing-driven global placement took the buffers of
# in_tag[0] and in_tag[1] out of their input paths, and the sign-off wants a
# buffer between every port and its logic. Each data input that has lost its
# buffer gets one again, and the buffers that the flow put at the ports are
# kept, so that only the cells behind them are repaired.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if { [$bterm getIoType] != "INPUT" || ![regexp {^(in_valid|in_data|in_tag|out_ready|rst_n|scan_en)} $name] } {
    continue
  }
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [regexp {^input\d+$} [[[lindex $loads 0] getInst] getName]] } {
    continue
  }
  insert_buffer -net [get_nets -of_objects [get_ports $name]] -buffer_cell BUFx3_ASAP7_75t_SL -buffer_name input_again
  utl::report "Port buffer put back on $name"
}

set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match {BUF*} [[$inst getMaster] getName]] && [regexp {^(input|output)} [$inst getName]] } {
      $inst setDoNotTouch 1
      incr port_buffers
    }
  }
}
utl::report "Port buffers kept: $port_buffers"
