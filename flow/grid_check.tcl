# Every supply shape and macro supply pin joined to the grid

check_power_grid -net VDD
check_power_grid -net VSS
