# Tillite-MVR hold mend on the routed database's extraction
#
# The repair step mends hold on placement estimates for every net that it changes and
# reroutes, and extraction can take that margin back. In the fourth start of run R13 the
# repair step ended at +0.100 ns at the fast corner on its estimates, and the final
# extraction read -0.021 ns at u_win_prev_1.u_sram.u_macro/B_ADDR[5], on a net that a
# repair buffer drives and whose reroute cost 0.12 ns. The last hold misses are therefore
# mended here, on the repair step's own extraction, by delay cells as the tie-break ECO's
# mend step places them (flow/mend.tcl), and only their nets are routed again.
source flow/stage.tcl
source flow/report.tcl
source flow/antenna.tcl
source flow/mend.tcl
set mend_prefix mend
open_mend

# Hold floor, target and setup room
# As in the ECO's mend step: the delay cells' nets are timed on estimates until the final
# stage extracts them, and rerouting a net into an SRAM moved its hold by up to 0.1 ns
# (run R3), so an endpoint below 0.1 ns is mended to 0.15 ns. The base keeps the one-cycle
# path's margin for the tie-break's compare, held here as in the repair step, so that no
# delay cell goes where it would leave the path less than 1.6 ns.
set hold_floor 0.1
set hold_target 0.15
set setup_room 1.0
hold_one_cycle_margin 1.6
set touched [mend_hold $hold_floor $hold_target $setup_room]
release_one_cycle_margin
report_slack ${end}_mended

# Diodes at SRAM inputs whose pin a delay cell moved to a new net, antennas, routing and
# fill
end_mend $touched [list "delay cells $delay_count"]
