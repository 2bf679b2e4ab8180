# Tillite-MVR setup and hold mend on a routed database's extraction
#
# The repair step repairs setup and hold on placement estimates for every net that it
# changes and reroutes, and extraction can take that margin back. In run R13 the base's
# repair step ended at +0.100 ns of hold at the fast corner on its estimates, and the
# final extraction read -0.021 ns at u_win_prev_1.u_sram.u_macro/B_ADDR[5], on a net that
# a repair buffer drives and whose reroute cost 0.12 ns; setup at the slow corner came out
# at +0.276 ns on the paths from the input pvec_ready into u_verify.read_select, through
# a fanout tree of buf_1 and buf_2 that repair had sized on estimates, where release 1.1
# had +0.359 ns. Both are mended here on the step's own extraction: setup by sizing only,
# then hold by delay cells as the tie-break ECO's mend step places them (flow/mend.tcl),
# and only the nets of changed cells are routed again.
#
# The tie-break revision runs this step after its own mend step too (MEND_PREFIX names
# its cells apart from the base's). In R13 that mend step met setup at +0.351 ns on its
# estimates, and the final extraction read -0.047 ns into u_select.sub_block_vector[5].
# The revision has spent the one-cycle margin, so it holds none (MEND_ONE_CYCLE 0).
source flow/stage.tcl
source flow/report.tcl
source flow/antenna.tcl
source flow/mend.tcl
set mend_prefix mend
if {[info exists ::env(MEND_PREFIX)]} {
  set mend_prefix $::env(MEND_PREFIX)
}
set one_cycle 1.6
if {[info exists ::env(MEND_ONE_CYCLE)]} {
  set one_cycle $::env(MEND_ONE_CYCLE)
}
open_mend

# SRAM pin buffers (see buffer_sram_inputs), then setup by sizing
# Sizing alone, with no buffer added or removed, keeps every net's pins, so the rerouted
# wires stay close to the estimates that the repair times them on. The margin covers the
# 8 to 12 ps between the flow's extraction and sign-off's, over release 1.1's +0.359 ns.
# Registers keep their masters, as in the ECO's mend step, so that legalisation never
# moves a register. Where a one-cycle margin is held, the path is repaired to it (the
# repair step's 1.6 ns in the base), not to it plus the setup margin.
# The resizer's cell swaps stopped with a segmentation fault in the global router's
# callback (GlobalRouter::addDirtyNet) when no global route was open, so the changes of
# this step are made inside an incremental one, as in the repair step. Its end routes
# the changed nets globally; the step's own route below then routes them again in whole.
set setup_margin 0.4
global_route -start_incremental
snapshot_netlist
set_dont_use {sg13g2_*df* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp}
if {$one_cycle > 0} {
  hold_one_cycle_margin [expr {$one_cycle - $setup_margin}]
}
set pin_buffers [buffer_sram_inputs]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning -verbose
lassign [netlist_changes] setup_cells touched
utl::info FLW 77 "SRAM pins and setup: $setup_cells cells new or resized, [llength $touched] nets changed."

# Hold floor, target and setup room
# As in the ECO's mend step: the delay cells' nets are timed on estimates until the final
# stage extracts them, and rerouting a net into an SRAM moved its hold by up to 0.1 ns
# (run R3), so an endpoint below 0.1 ns is mended to 0.15 ns. Where a one-cycle margin is
# held, no delay cell goes where it would leave the path less than that.
if {$one_cycle > 0} {
  hold_one_cycle_margin $one_cycle
}
set hold_floor 0.1
set hold_target 0.15
set setup_room 1.0
lappend touched {*}[mend_hold $hold_floor $hold_target $setup_room]
if {$one_cycle > 0} {
  release_one_cycle_margin
}

# New cells are legalized while every other cell is held, before the incremental route
# ends, because its end legalizes every cell. In run R14 that moved a wire buffer by a
# row to make room for an SRAM pin buffer, and the rerouted net from its delay cell took
# the one-cycle path from 1.816 ns of slack to 1.482 ns.
legalize $::new_cells
global_route -end_incremental
report_slack ${end}_mended

# Diodes at SRAM inputs whose pin a delay cell moved to a new net, antennas, routing and
# fill
end_mend $touched [list "SRAM pin buffers $pin_buffers" \
  "cells new or resized for SRAM pins and setup $setup_cells" "delay cells $delay_count"]
