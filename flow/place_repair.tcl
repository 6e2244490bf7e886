# Setup repair on the placed netlist
# Global placement ends with some overflow, and a few hundred cells stand
# on macros or in pin channels, up to 90 um from the nearest free row. They
# are legalized first, so that the repair times the wires they will have.
# Timing-driven placement also leaves chains of its buffers on long wires,
# which the repair takes out again. Hold waits for the clock tree.

detailed_placement
estimate_parasitics -placement
repair_timing_helper -setup
