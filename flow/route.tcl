# Tillite-MVR routing and fill
source flow/stage.tcl
source flow/report.tcl
source flow/antenna.tcl
load_stage 5_cts
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set reports $::env(BUILD)/reports

# Ties at the SRAMs' inputs
# The floorplan gives up to eight tied pins of one macro a shared tie, whose wire then runs
# along the pin face (290 um of Metal3 on u_win_next_0's BIST address in run R12) and
# joins neighbouring pins on Metal2, so that the Metal2 inside both SRAM pins hangs on one
# gate. check_antennas does not count that metal, and the kit's deck put two such gates
# at 212.8 and 208.9. Each tied SRAM input gets a tie of its own beside the pin, and
# ties left without loads are removed.
proc sram_input_ties {} {
  set block [ord::get_db_block]
  set count 0
  set old_ties [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      dict set old_ties [[$driver getInst] getName] $driver
      set tie [odb::dbInst_create $block [[$driver getInst] getMaster] sram_tie_$count]
      set tie_net [odb::dbNet_create $block sram_tie_${count}_net]
      [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
      $iterm disconnect
      $iterm connect $tie_net
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [$inst getLocation] x y
      }
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      incr count
    }
  }
  set removed 0
  foreach output [dict values $old_ties] {
    set net [$output getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy [$output getInst]
      odb::dbNet_destroy $net
      incr removed
    }
  }
  utl::info FLW 101 "Ties at SRAM inputs: $count added, $removed shared ties removed."
}
sram_input_ties
keep_spares {sram_input_ties}

# Diodes at the SRAMs' edges
# The router's antenna check counts neither the SRAMs' own metal behind their pins nor
# where a driver joins them, so it misjudges both the gates behind their inputs and the
# gates that their outputs reach. A diode goes beside each input pin that logic drives
# (tied pins have their ties beside them) and beside each gate that an SRAM output reaches.
proc macro_edge_diodes {} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set tied 0
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
            set tied 1
          }
        }
        if {!$tied} {
          lappend targets $iterm $net
        }
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend targets $load $net
          }
        }
      }
    }
  }
  set count 0
  foreach {iterm net} $targets {
    set inst [odb::dbInst_create $block $diode macro_edge_diode_$count]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    odb::dbITerm_connect [$inst findITerm A] $net
    incr count
  }
  global_connect
  detailed_placement
  utl::info FLW 44 "Placed $count diodes at the SRAMs' edges."
}
macro_edge_diodes
check_placement -verbose
keep_spares {macro_edge_diodes}

# Global route
# Metal2 is held back hardest, because crowding it is what slows detailed routing
# most, and the Metal3 to Metal5 capacity left over suffices at this size.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
pin_access
utl::redirectStringBegin
set failed [catch {global_route -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose} message]
set summary [utl::redirectStringEnd]
puts -nonewline $summary
set overflow [open $reports/5_1_grt_overflow.txt w]
puts $overflow [string trim [lindex [regexp -inline {Final congestion report:.*\nTotal[^\n]*} $summary] 0]]
close $overflow
if {$failed} {
  save_stage 5_1_grt_failed
  utl::error FLW 40 "Global route left overflow, see $reports/5_1_grt_congestion.rpt: $message"
}

# Repair at global route
# Global-route parasitics read setup up to 0.6 ns worse than the tree's estimate, and
# the SRAMs' long hold times at the slow corner come out short. Both are repaired here,
# with the one-cycle margin of the tree stage less the allowance for routing. The first
# routed run's long nets extracted 1.2 times their global-route capacitance on average,
# and up to twice it, so slew, capacitance and setup keep a margin here; the routed
# database is repaired again on its extracted parasitics (flow/repair.tcl).
estimate_parasitics -global_routing
report_slack 5_1_grt_unrepaired
repair_design -slew_margin 20 -cap_margin 20
hold_one_cycle_margin 1.5
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -verbose
repair_hold_beside_one_cycle 0.1
release_one_cycle_margin
keep_spares {5_1_grt repair}
global_route -start_incremental
sram_input_diodes 5_1_grt
detailed_placement
keep_spares {5_1_grt diodes}
if {[catch {global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_repaired.rpt} message]} {
  save_stage 5_1_grt_failed
  utl::error FLW 41 "Global route after repair left overflow: $message"
}

# Timing at global route
estimate_parasitics -global_routing
report_stage 5_1_grt

# Antennas at global route
# Diodes go in with a margin of 30% on the ratio, since detailed routes come out longer
# than global ones and every later round costs a detailed route.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
keep_spares {5_1_grt antennas}
check_placement -verbose
global_connect
save_stage 5_1_grt

# Detailed route
# Eight threads, so that the result repeats from run to run on this machine.
set_thread_count $::env(THREADS)
scale_antenna_limit 0.9
set round [route_with_antenna_rounds 6_route 3]
scale_antenna_limit 1.0
place_fill
save_stage 6_route
write_route_summary 6_route $round
