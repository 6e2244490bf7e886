# Scan flops in place of every flop

set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]

# Scan inputs wait on one tie cell until the chains are stitched after
# global placement. The net is kept from repair, which would otherwise
# buffer it in timing-driven placement.
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set scan_tied [odb::dbNet_create $block scan_tied]
[$tie findITerm [lindex $::env(TIELO_CELL_AND_PORT) 1]] connect $scan_tied

set swapped 0
foreach register [all_registers -edge_triggered -cells] {
  set flop [sta::sta_to_db_inst $register]
  set master [$flop getMaster]
  if { [$master isBlock] } {
    continue
  }

  # SDFHx1 has only QN, and its QN is the inverse of D in functional
  # mode, as the netlist's DFFHQN flops have it.
  if { ![string match DFFHQN* [$master getName]] } {
    utl::error FLW 801 "No scan twin for [$flop getName] ([$master getName])."
  }
  set name [$flop getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $scan_tied
  incr swapped
}

$scan_tied setDoNotTouch 1
puts "Scan swap: $swapped flops are now SDFHx1_ASAP7_75t_R."

# Respin provisions
# credit_low is one net from the compare to the stall replicas and the
# in_ready register, and respin B0 rewires exactly that net. The swap has
# reconnected its loads, so it is kept from here on.
set credit_low [$block findNet credit_low]
if { $credit_low == "NULL" } {
  utl::error FLW 809 "No credit_low net."
}
$credit_low setDoNotTouch 1
