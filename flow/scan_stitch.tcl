# Sixteen scan chains stitched by location

set block [ord::get_db_block]
set chain_count 16
set scan_tied [$block findNet scan_tied]
$scan_tied setDoNotTouch 0
set port_buffer [[ord::get_db] findMaster BUFx3_ASAP7_75t_R]

# Buffers between a port and the logic
# Synthesis and port buffering may have put buffers on the scan ports.
# The chain starts past the buffers of scan_in, and the last flop takes the
# place of the tie cell that drives the buffers of scan_out.
proc buffered_input { net } {
  while { 1 } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 } {
      return $net
    }
    set buffer [[lindex $loads 0] getInst]
    if { ![string match BUF* [[$buffer getMaster] getName]] } {
      return $net
    }
    set net [[$buffer findITerm Y] getNet]
  }
}

proc tied_output { bterm } {
  set sink $bterm
  while { 1 } {
    foreach iterm [[$sink getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { ![string match BUF* [[$driver getMaster] getName]] } {
      break
    }
    set sink [$driver findITerm A]
  }
  if { ![string match TIE* [[$driver getMaster] getName]] } {
    utl::error FLW 805 "[$bterm getName] is driven by [$driver getName], not by a tie cell."
  }
  return $sink
}

# Flops in 16 strips
# Flops are sorted west to east and cut into strips of equal count. Each
# chain runs up the west half of its strip and back down the east half, so
# that it starts and ends at the south edge, where its pins are.
set flops {}
foreach iterm [$scan_tied getITerms] {
  set inst [$iterm getInst]
  if { [$iterm isInputSignal] } {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set flop_count [llength $flops]

set chains {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set strip [lrange $flops $first $last]
  set middle [expr {[llength $strip] / 2}]
  set up [lsort -integer -index 2 [lrange $strip 0 [expr {$middle - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $strip $middle end]]
  lappend chains [lmap flop [concat $up $down] {lindex $flop 0}]
}

# Chains are given to the ports in the same west-to-east order.
set ports {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set box [[lindex [$scan_in getBPins] 0] getBBox]
  lappend ports [list $chain [$box xMin]]
}
set ports [lsort -integer -index 1 $ports]

# Stitching
# SDFHx1 has only QN, so every stage inverts while shifting. The chain
# file lists the flops from scan_in to scan_out.
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain position instance; every stage inverts (QN)"
foreach port $ports chain_flops $chains {
  set chain [lindex $port 0]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set previous [buffered_input $previous]

  set position 0
  foreach flop $chain_flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $previous
    }
    puts $chain_file "$chain $position [$flop getName]"
    incr position
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set sink [tied_output $scan_out]
  set tied [$sink getNet]
  if { $sink == $scan_out } {
    # Where the tie cell drives the port itself, the chain ends on a buffer
    # of its own, as every other output has one between it and the logic.
    foreach iterm [$tied getITerms] {
      if { [$iterm isOutputSignal] } {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $tied
    set box [[lindex [$scan_out getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {max([$box xMin], [$core xMin])}] [$core yMin]
    $buffer setPlacementStatus PLACED
  } else {
    $sink disconnect
    $sink connect $previous
    if { [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0 } {
      odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
      odb::dbNet_destroy $tied
    }
  }
}
close $chain_file

odb::dbInst_destroy [$block findInst scan_tie]
odb::dbNet_destroy $scan_tied

# Supplies of the scan-out buffers
global_connect
puts "Scan stitch: $flop_count flops in $chain_count chains of [expr {$flop_count / $chain_count}] to [expr {($flop_count + $chain_count - 1) / $chain_count}]."
