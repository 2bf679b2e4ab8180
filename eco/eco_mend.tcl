# Tie-break ECO, step 3: setup, hold at the window SRAMs' address, and antennas, on the
# routed revision
#
# The repair step times the ECO's new nets on their placement estimates, and their routed
# wires came out longer: in run V7 setup at the slow corner went from +0.041 ns as
# repaired to -0.724 ns once extracted (93 endpoints), on buf_1 fanout trees that drive
# the patch's distance logic and on the window address paths. Setup is therefore repaired
# again here, on the extracted wires, before hold is mended.
#
# The ECO sweeps the base's cones into B_ADDR, and with them the delay cells that held
# the window banks' own address registers off the SRAMs' hold window. repair_timing puts
# most of them back, but in the ECO's runs it stopped with a few pins short once the
# revision had spent the one-cycle margin. Each path that still misses gets a delay cell
# on its own branch, at the first input along it with setup slack to spare.
#
# The repair step leaves its antennas here, because repair_antennas crashed on the ECO.
# Each violating gate pin gets a diode beside its cell, and the router runs again.
source flow/stage.tcl
source flow/report.tcl
source flow/antenna.tcl
source flow/mend.tcl
set mend_prefix eco
open_mend
set block [ord::get_db_block]

# Setup on the extracted wires
# As in the repair step: slew and capacitance to the flow's 1.5 ns limit first, then
# setup by sizing and buffering with buffer removal allowed and without pin swaps, to a
# margin that covers the estimate's error on the nets that change here. The revision has
# spent the one-cycle margin, so none is held. Every cell that is new or resized moves
# with the step's own cells, and every net on them is routed again.
snapshot_netlist
set_max_transition 1.5 [current_design]

# SRAM inputs (see buffer_sram_inputs)
set pin_buffers [buffer_sram_inputs]

# Registers keep their masters, so that legalisation never moves them. On R10's base the
# repair upsized u_select.quadrant_winner[10], legalisation put it 106 um away, and the
# longer wire of its gated clock, which has no tree, made the other five flops on that
# clock launch 0.1 ns late, past the margin. Flop masters are barred rather than the
# registers held, because repair_design cannot buffer the loads of a dont_touch cell.
set_dont_use {sg13g2_*df* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp}
repair_design -slew_margin 20 -cap_margin 20

# The setup margin covers the routed wires of the ECO's own gates, which on R10's base
# cost a path into u_select.sub_block_vector 0.34 ns over its estimate.
repair_timing -setup -setup_margin 0.45 -repair_tns 100 -skip_pin_swap -verbose

# Chains of the resizer's rebuffer cells
# In run V10 the repair above put 16 sg13g2_buf_1 in a row, behind one more from the
# repair step, between two gates of u_select 8 um apart. Inserted at one spot and timed
# there they cost little; legalised, they spread over 120 um and took 3.3 ns, and setup
# that was +0.001 ns on the estimates came out -1.678 ns extracted. The chains are
# taken out as after placement (flow/cts.tcl), and setup is repaired again by sizing only.
set chain_cells [rebuffer_chain_cells]
utl::info FLW 79 "Setup: [llength $chain_cells] cells of rebuffer chains removed."
if {[llength $chain_cells]} {
  remove_buffers {*}$chain_cells
  repair_timing -setup -setup_margin 0.45 -repair_tns 100 -skip_pin_swap -skip_buffering \
    -skip_gate_cloning -verbose
}
report_slack ${end}_setup
set new_cells [dict create]
lassign [netlist_changes] setup_cells touched
utl::info FLW 77 "Setup: $setup_cells cells new or resized, [llength $touched] nets changed."

# Hold floor, target and setup room
# Nets changed here are timed on estimates until the final stage extracts them, and in
# run R3 rerouting the nets into an SRAM moved hold there by up to 0.1 ns. In run V10 an
# address pin of a window SRAM that was above 0 on the estimates and never mended came
# out at -0.040 ns once extracted.
set hold_floor 0.1
set hold_target 0.15
set setup_room 1.0

# Delay cells
lappend touched {*}[mend_hold $hold_floor $hold_target $setup_room]
report_slack ${end}_mended

# Diodes at SRAM inputs, antennas, routing and fill
# The buffers above, like the repair step's, move SRAM pins to new nets and leave their
# diodes behind.
end_mend $touched [list "SRAM pin buffers $pin_buffers" \
  "cells new or resized for setup $setup_cells" "delay cells $delay_count"]
