# Port drive, budgets and crossings, shared by both modes

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port timing references
set core_reference [at_mean_arrival clk]
set control_reference [at_mean_arrival aclk]

# West streams
set west_inputs [get_ports {luma_valid luma_data[*] luma_tag[*] bvec_valid bvec_data[*]}]
set west_outputs [get_ports {luma_ready bvec_ready}]
set_input_delay {*}$core_reference -max 3.8 $west_inputs
set_input_delay {*}$core_reference -min 0 $west_inputs
set_output_delay {*}$core_reference -max 3.8 $west_outputs
set_output_delay {*}$core_reference -min 0 $west_outputs

# East stream
set east_inputs [get_ports pvec_ready]
set east_outputs [get_ports {pvec_valid pvec_data[*]}]
set_input_delay {*}$core_reference -max 3.4 $east_inputs
set_input_delay {*}$core_reference -min 0 $east_inputs
set_output_delay {*}$core_reference -max 3.4 $east_outputs
set_output_delay {*}$core_reference -min 0 $east_outputs

# AXI4-Lite
set control_inputs [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set control_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
  s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$control_reference -max 8.5 $control_inputs
set_input_delay {*}$control_reference -min 0 $control_inputs
set_output_delay {*}$control_reference -max 8.5 $control_outputs
set_output_delay {*}$control_reference -min 0 $control_outputs

# Scan ports
# Chains 0 to 6 shift on clk and chain 7 on aclk. The tester takes 40% of the period.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_scan_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set_input_delay {*}$core_reference -max $core_scan_budget $core_scan
set_input_delay {*}$core_reference -min 0 $core_scan
set_output_delay {*}$core_reference -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_reference -min 0 $core_scan_out
set control_scan_budget [expr {0.4 * [get_property [get_clocks aclk] period]}]
set_input_delay {*}$control_reference -max $control_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$control_reference -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$control_reference -max $control_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$control_reference -min 0 [get_ports {scan_out[7]}]

# Clock crossings
# clk and aclk share a generator but not a known phase, so every path between them goes
# through the request/acknowledge synchronisers or a register that they qualify. Each such
# path is bounded to 8.5 ns without clock latency, and has no hold check.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks aclk]
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks aclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks aclk]
set_false_path -hold -from [get_clocks aclk] -to [get_clocks clk]

# Resets
# Both resets assert asynchronously and leave through a reset synchroniser, so the raw
# pins get the crossing bound and no hold check.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]
