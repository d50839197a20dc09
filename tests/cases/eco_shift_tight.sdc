# Test input for the ECO's scan shift check: the partition's shift constraints
# with 30 ps more hold uncertainty, which its routed layout cannot meet
source $::env(PROJECT_DIR)/constraints/port_deskew.shift.sdc
set_clock_uncertainty -hold 40 [all_clocks]
