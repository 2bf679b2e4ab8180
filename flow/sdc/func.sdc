# Tillite-MVR functional mode
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 8.51 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Control clock
create_clock -name aclk -period 17.02 [get_ports aclk]
set_clock_uncertainty -setup 0.5 [get_clocks aclk]
set_clock_uncertainty -hold 0.05 [get_clocks aclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Scan is off: the flops take their functional inputs, the reset synchronisers are in the
# reset path and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source flow/sdc/interfaces.sdc
