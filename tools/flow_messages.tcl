# Texts of laypnr's messages that the layout scripts in flow/ react to

# detailed_route stops on a pin that it can no longer reach
set flow_message(pin_unreachable) DRT-1231

# report_check_types -violators on a broken slew or load limit
set flow_message(limit_violated) VIOLATED

# read_sdc on an object that it can't find (STA-0366) and on an exception
# left with an empty list (STA-0471), as a regular expression
set flow_message(constraint_unmatched) {not found|does nothing}

# check_setup -unconstrained_endpoints, as a regular expression with the
# count in its group
set flow_message(unconstrained_endpoints) {There are (\d+) unconstrained endpoints}
