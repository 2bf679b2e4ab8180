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
set start $::env(MEND_START)
set end $::env(MEND_END)
load_stage $start
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports {scan_en scan_mode}]
set_case_analysis 0 [get_ports scan_mode]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set reports $::env(BUILD)/reports
remove_fillers
estimate_parasitics -placement
read_scaled_spef $::env(BUILD)/$start.spef
report_slack ${end}_start

# New cells move, and every other cell is held where it is
proc legalize {new} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
      lappend kept $inst
    }
  }
  legalize_holding $kept
}

# A diode beside each gate pin that check_antennas reports as violating
proc place_diodes {report} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set diodes [dict create]
  set pin ""
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)/(\S+)} $line -> inst_name pin_name]} {
      set pin [list $inst_name $pin_name]
    } elseif {[regexp {VIOLATED} $line] && $pin ne ""} {
      dict set diodes $pin 1
    }
  }
  close $file
  set nets {}
  foreach pin [dict keys $diodes] {
    lassign $pin inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 74 "check_antennas names $inst_name, which the database does not hold."
    }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    set name eco_diode_$::diode_count
    incr ::diode_count
    set diode [odb::dbInst_create $block $master $name]
    # At the pin, not at the cell's origin: a window SRAM is 703 um wide, so its origin
    # can lie hundreds of um from the pin that the diode is for.
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [$inst getLocation] x y
    }
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    dict set ::new_cells $name 1
    lappend nets $net
  }
  utl::info FLW 75 "[dict size $diodes] antenna diodes placed."
  return $nets
}

# Wires to route again: the given nets, and at the session's first route any that a new
# session's router refuses. Later routes in the same session take the router's own wires
# as they are, as the base's antenna rounds do; in run V9, which routed the 1,250 wires
# with extended points again in every antenna round, each round left new antenna nets,
# most of them into SRAM pins (20, 13, 5, then 6).
set routed_once 0
proc destroy_wires {nets} {
  if {!$::routed_once} {
    set nets [concat $nets [extended_point_nets]]
    set ::routed_once 1
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [llength $nets]
}

# The nets go through a whole global route, as in the repair step: in run V7 the
# resizer stopped with GRT-0703 (no segment reaching a pin) when setup was repaired
# inside an incremental global route of the repair step's routed database. A whole
# global route gives every net guides, and the detailed router keeps the wires that
# are still whole (45,275 of the 49,942 nets common to the base and V7's repair step
# kept theirs).
proc route_changed {name nets} {
  set count [destroy_wires $nets]
  utl::info FLW 76 "$name: $count nets to route again."
  if {[catch {global_route -congestion_report_file $::env(BUILD)/reports/${name}_congestion.rpt} message]} {
    save_stage ${name}_failed
    utl::error FLW 73 "Global route of $name left overflow: $message"
  }
  route_details $name
  return $count
}

# Setup on the extracted wires
# As in the repair step: slew and capacitance to the flow's 1.5 ns limit first, then
# setup by sizing and buffering with buffer removal allowed and without pin swaps, to a
# margin that covers the estimate's error on the nets that change here. The revision has
# spent the one-cycle margin, so none is held. Every cell that is new or resized moves
# with the step's own cells, and every net on them is routed again.
# A removed buffer leaves its loads on the net that drove it, so nets are compared by
# their pins as well.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
}
array set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins_before([$net getName]) [net_pins $net]
  }
}
set_max_transition 1.5 [current_design]

# SRAM inputs
# The base's loader and address registers reach two banks each through one buffer and
# about 1.3 mm of wire, and the repair step's routing changed those wires' slews at the
# SRAM pins by up to half. On R11's base u_win_next_2 A_DIN[21] went from 0.278 to
# 0.411 ns at the slow corner, and the mend's own routes then took A_DIN[18] to 0.623 ns,
# where 0.595 ns is allowed. Every SRAM input over 0.3 ns with 1 ns of setup slack gets a
# buffer beside its pin, so that a later route cannot push the pin over the limit.
set pin_buffer_slew 0.3
set pin_buffer_room 1.0
set pin_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [$inst getName]/[[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [regexp {_CLK$} $name]} {
      continue
    }
    set pin [get_pins $name]
    if {[get_property $pin slew_max] <= $pin_buffer_slew
        || [get_property $pin slack_max] < $pin_buffer_room} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_sram_buffer_$pin_buffers -net_name eco_sram_net_$pin_buffers
    incr pin_buffers
  }
}
utl::info FLW 80 "SRAM inputs: $pin_buffers pins over $pin_buffer_slew ns buffered."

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
set touched {}
set setup_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [[$inst getMaster] getName]} {
    continue
  }
  dict set new_cells $name 1
  incr setup_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched $net
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![info exists pins_before([$net getName])]
      || $pins_before([$net getName]) ne [net_pins $net])} {
    lappend touched $net
  }
}
set touched [lsort -unique $touched]
utl::info FLW 77 "Setup: $setup_cells cells new or resized, [llength $touched] nets changed."

# Hold floor, target and setup room
# Nets changed here are timed on estimates until the final stage extracts them, and in
# run R3 rerouting the nets into an SRAM moved hold there by up to 0.1 ns. In run V10 an
# address pin of a window SRAM that was above 0 on the estimates and never mended came
# out at -0.040 ns once extracted.
set hold_floor 0.1
set hold_target 0.15
set setup_room 1.0
set delay_cell sg13g2_dlygate4sd1_1

# Delay cells
# An endpoint below the floor is mended up to the target, and no other is touched.
set mending [dict create]
set delay_count 0
for {set round 1} {$round <= 6} {incr round} {
  set records {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 5000 -endpoint_path_count 8 -unique_paths_to_endpoint] {
    set pins {}
    foreach point [get_property $path points] {
      lappend pins [get_full_name [get_property $point pin]]
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {$slack < $hold_floor} {
      dict set mending $endpoint 1
    }
    if {[dict exists $mending $endpoint]} {
      lappend records [list $endpoint $slack $pins]
    }
  }
  if {![llength $records]} {
    break
  }
  set loads [dict create]
  foreach record $records {
    lassign $record endpoint slack pins
    set chosen ""
    foreach name [lrange $pins 1 end] {
      set pin [get_pins $name]
      if {[get_property $pin direction] eq "input" && [get_property $pin slack_max] > $setup_room} {
        set chosen $name
        break
      }
    }
    if {$chosen eq ""} {
      utl::warn FLW 70 "Hold at $endpoint ([format %.3f $slack] ns): no input along its path has $setup_room ns of setup slack."
      continue
    }
    dict set loads $chosen $endpoint
  }
  if {![dict size $loads]} {
    break
  }
  foreach name [dict keys $loads] {
    set iterm [lindex [sta::sta_to_db_pin [get_pins $name]] 0]
    lappend touched [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_hold_$delay_count -net_name eco_hold_net_$delay_count
    set net [$iterm getNet]
    dict set new_cells [[[$net getFirstOutput] getInst] getName] 1
    lappend touched $net
    incr delay_count
  }
  utl::info FLW 71 "Hold round $round: [llength $records] paths to mend, [dict size $loads] delay cells."
}
report_slack ${end}_mended

# Diodes at SRAM inputs
# The buffers above, like the repair step's, move SRAM pins to new nets and leave their
# diodes behind.
foreach diode [sram_input_diodes $end] {
  dict set new_cells [$diode getName] 1
  lappend touched [[$diode findITerm A] getNet]
}

# Antennas of the repair step's routing
# Judged, like this step's own routing below, at nine tenths of the kit's ratio (see
# scale_antenna_limit).
scale_antenna_limit 0.9
set diode_count 0
check_antennas -report_file $reports/${start}_antennas.txt
lappend touched {*}[place_diodes $reports/${start}_antennas.txt]
legalize $new_cells
set rerouted [route_changed $end $touched]

# Antennas of this step's own routing
set antenna_round 0
set violations [check_antennas -report_file $reports/${end}_antennas_0.txt]
while {$violations && $antenna_round < 3} {
  incr antenna_round
  # Only this round's diodes move. The router leaves a net alone once it has wires, and on
  # R10's base the second round's legalisation moved two diodes of the first round off
  # their new wires, which sign-off then found open.
  set new_cells [dict create]
  set nets [place_diodes $reports/${end}_antennas_[expr {$antenna_round - 1}].txt]
  legalize $new_cells
  incr rerouted [route_changed $end $nets]
  set violations [check_antennas -report_file $reports/${end}_antennas_$antenna_round.txt]
}
if {$violations} {
  utl::warn FLW 78 "$violations nets still break the antenna rule after $antenna_round rounds of diodes."
}
scale_antenna_limit 1.0

place_fill
save_stage $end
write_route_summary $end $antenna_round [list "SRAM pin buffers $pin_buffers" \
  "cells new or resized for setup $setup_cells" \
  "delay cells $delay_count" "antenna diodes $diode_count" "nets rerouted $rerouted"]
