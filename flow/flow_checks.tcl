# Constraints and supply connections of the globally placed design

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] .. tools flow_messages.tcl]
set failures 0

# Constraints that match nothing
# The timer names each object it cannot find, and each exception that is
# left with an empty list.
tee -variable messages [list read_sdc $::env(SDC_FILE)]
foreach line [split $messages "\n"] {
  if { [regexp $flow_message(constraint_unmatched) $line] } {
    puts "FAIL constraint: $line"
    incr failures
  }
}

# Unconstrained endpoints
tee -variable messages -quiet {check_setup -verbose -unconstrained_endpoints}
if { [regexp $flow_message(unconstrained_endpoints) $messages -> count] } {
  puts "FAIL $count unconstrained endpoints, such as:"
  puts [join [lrange [split $messages "\n"] 1 20] "\n"]
  incr failures
}

# Supply pins
# Every supply pin of every instance, repair buffers included, must be on a
# supply net of its own kind.
set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if { $kind != "POWER" && $kind != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $kind } {
      if { $unconnected < 20 } {
        puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
      incr unconnected
    }
  }
}
if { $unconnected > 0 } {
  puts "FAIL $unconnected supply pins unconnected"
  incr failures
}

if { $failures > 0 } {
  puts "Flow checks: $failures failed"
  exit 1
}
puts "Flow checks: constraints, endpoints and supply pins pass"
