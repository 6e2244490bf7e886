# After global placement: respin A0's hook, then the port buffers kept

source [file join [file dirname [info script]] global_place_post.tcl]

# Port buffers
# At 833 ps the repair after placement took the buffers of in_tag[0] and
# in_tag[1] out of their input paths, and the sign-off wants a buffer
# between every port and its logic. The buffers that the flow put at the
# ports are kept, and only the cells behind them are repaired.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match {BUF*} [[$inst getMaster] getName]] && [regexp {^(input|output)\d+$} [$inst getName]] } {
      $inst setDoNotTouch 1
      incr port_buffers
    }
  }
}
utl::report "Port buffers kept: $port_buffers"

