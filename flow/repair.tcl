# Tillite-MVR repair of the routed database on its extracted parasitics
#
# Global-route estimates miss the coupling of long nets in crowded channels. The longest
# nets of the first routed run extracted up to twice the capacitance that global route
# gave them, and setup that was met at global route missed by 1.7 ns at the slow corner.
# Each round reads the parasitics that flow/extract.tcl wrote for the routed database,
# repairs slew, capacitance, setup and hold on them, moves only the new and resized cells,
# and reroutes only the nets whose pins changed or moved.
source flow/stage.tcl
source flow/report.tcl
source flow/antenna.tcl
set start $::env(REPAIR_START)
set end $::env(REPAIR_END)
load_stage $start
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports {scan_en scan_mode}]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set_thread_count $::env(THREADS)
set reports $::env(BUILD)/reports
set block [ord::get_db_block]

# Places and masters before the repair
remove_fillers
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The tie-break ECO repairs and routes again only the nets that its netlist step changed,
# given as a file of names. Every other signal net is left as it is.
# Nets that were held already (the spare clusters' tie nets) stay held at the end.
set repair_nets [dict create]
set held_nets {}
if {[info exists ::env(REPAIR_NETS)]} {
  foreach name [split [string trim [exec cat $::env(REPAIR_NETS)]] "\n"] {
    dict set repair_nets $name 1
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $repair_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
}

# Parasitics
# Placement estimates are made first and the extracted ones read over them, so that the
# nets that repair adds or splits are timed on their estimated wires, and every other
# net on its extracted wires.
estimate_parasitics -placement
read_scaled_spef $::env(BUILD)/$start.spef
report_slack ${end}_start
if {![dict size $repair_nets]} {
  global_route -start_incremental
}

# Repair
# scan_en and scan_mode are free for the electrical repair, so that scan and the
# scan_out gates are buffered too; scan_mode is held again for timing, as in both modes.
#
# The kit's slew limit lets a small gate drive a long wire with a 2 ns edge, which the
# next gate passes on: in run R3 a NOR2's 2.0 ns edge into the inverter that drives a
# vector SRAM's A_MEN left 0.685 ns at the pin, where 0.595 ns is allowed, and repair
# sees only the pin. Repair therefore works to a limit of 1.5 ns on every net (257 pins
# were over it in the first repair's extraction); the limit is the flow's own and never
# reaches the sign-off constraints.
set_max_transition 1.5 [current_design]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_mode]

# The base keeps 1.5 ns on the one-cycle path for the tie-break's compare, which the
# tie-break ECO itself then spends. Repair works to 1.6 ns, because release 1.0 ended
# 5 ps short of 1.5 ns on the path from the lane array's stored sums, which the margin
# check counts since release 1.1.
hold_one_cycle_margin [expr {[dict size $repair_nets] ? 0.0 : 1.6}]

# A net whose driver or loads change is timed on its placement estimate from then on,
# not on its extracted wire. Pin swaps on the output buffer's read tree claimed 0.4 ns
# in each round of run R3 that extraction then took back, so setup is repaired by sizing
# and buffering only, with a margin that covers the estimate's error on long nets.
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_pin_swap -verbose

# The repair reroutes every wire into the SRAMs' pins. In run R3 that moved fast-corner
# hold at the window SRAMs' read-address pins from +0.062 ns as repaired to -0.040 ns once
# extracted. Hold is repaired with 0.1 ns of margin on every net, the one-cycle nets
# included, and with 0.2 ns more at the SRAMs' pins; the one-cycle margin above still
# stands, so a hold buffer goes on those nets only where it leaves the revision's 1.5 ns.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend sram_clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}
set_clock_uncertainty -hold 0.25 $sram_clock_pins
repair_timing -hold -hold_margin 0.1 -verbose
unset_clock_uncertainty -hold $sram_clock_pins
release_one_cycle_margin
report_slack ${end}_repaired
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Buffers that repair puts in front of an SRAM input, and the ECO's netlist step, which
# moves pins to new nets and sweeps the diodes of the old ones, leave SRAM inputs without
# a diode. They get one here, as a new cell, so it is legalized and its net rerouted.
sram_input_diodes $end

# Only new and resized cells move
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    lappend kept $inst
  }
}
legalize_holding $kept

# Nets to reroute: every net on a cell that is new, resized or moved
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)]
      && $before($name) eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name [dict keys $repair_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
# Wires that a new session's router refuses are routed again too
foreach net [extended_point_nets] {
  dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 50 "Repair: $changed cells new, resized or moved; [dict size $touched] nets to reroute."
# The tie-break ECO's new nets were never routed globally, and the detailed router
# leaves out a net without guides. An incremental route of a new session gave them none
# (10,756 nets stayed unrouted in run V6), where a whole global route of the ECO's
# netlist gave all 12,586 listed nets their guides. That the detailed router then keeps
# the wires of the other nets has not been seen yet.
# On the gated base of run R8 that whole route left three GCells beside the level select
# one track over, among the ECO's new nets. An overflow that small is left to the detailed
# router, whose violations the routing stage counts and fails on; a larger one stops here.
set incremental [expr {[dict size $repair_nets] ? "" : "-end_incremental"}]
if {[catch {global_route {*}$incremental -congestion_report_file $reports/${end}_congestion.rpt} message]} {
  set report [open $reports/${end}_congestion.rpt]
  set overflowed [regexp -all {violation type} [read $report]]
  close $report
  if {![dict size $repair_nets] || $overflowed > 10} {
    save_stage ${end}_failed
    utl::error FLW 51 "Global route of the repair left overflow: $message"
  }
  utl::warn FLW 52 "Global route of the ECO left $overflowed GCells overflowed; routed again with congestion allowed."
  global_route -allow_congestion -congestion_report_file $reports/${end}_congestion_allowed.rpt
}

# Detailed route of the changed nets, antennas and fill
# In the tie-break ECO, repair_antennas stopped with a segmentation fault in its diode
# placement (dbInst::getBBox under RepairAntennas::setDiodeLoc) in two runs, with and
# without buffer removal. The ECO's next step places its own diodes instead.
if {[dict size $repair_nets]} {
  route_details $end
  set antenna_round 0
} else {
  scale_antenna_limit 0.9
  set antenna_round [route_with_antenna_rounds $end 3]
  scale_antenna_limit 1.0
}
place_fill
save_stage $end
write_route_summary $end $antenna_round [list \
  "cells new, resized or moved $changed" "nets rerouted [dict size $touched]"]
