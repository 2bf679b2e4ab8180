# Tillite-MVR scan shift mode
source /opt/signoff/sdc.tcl

# Tester clocks
# The tester drives both clock pins at 25 MHz from separate channels, so paths between
# them keep the crossing bound of functional mode.
create_clock -name clk -period 40 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name aclk -period 40 [get_ports aclk]
set_clock_uncertainty -setup 0.25 [get_clocks aclk]
set_clock_uncertainty -hold 0.05 [get_clocks aclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Shift: every scan flop takes its chain input, the reset synchronisers are bypassed and
# the clock gates are held open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source flow/sdc/interfaces.sdc
