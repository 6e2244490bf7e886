# Setup repair on the placed netlist
# Global placement ends with some overflow, and a few hundred cells stand
# on macros or in pin channels, up to 90 um from the nearest free row. They
# are legalized first, so that the repair times the wires they will have.
# Timing-driven placement also leaves chains of its buffers on long wires,
# which the repair takes out again. Hold waits for the clock tree.

detailed_placement
estimate_parasitics -placement

# credit_low stays one net on the output of its compare, which respin B0
# replaces, but its loads span the die and miss the slew limit unbuffered.
# Repair may buffer it here behind its driver, and it is kept again after.
set credit_low [[ord::get_db_block] findNet credit_low]
$credit_low setDoNotTouch 0
repair_design_helper
$credit_low setDoNotTouch 1

repair_timing_helper -setup
