# Mending a routed database on its extraction
# Shared by the base's hold mend (flow/hold_mend.tcl) and the tie-break ECO's mend step
# (eco/eco_mend.tcl). The caller sets ::mend_prefix, which starts the names of the cells
# and nets made here, and keeps in ::new_cells the names of the cells that may move.

set new_cells [dict create]
set diode_count 0
set delay_count 0

# The step's session: the routed database of MEND_START with its extraction over the
# placement estimates, in the functional mode, with scan_en free. Sets start and end.
proc open_mend {} {
  global start end
  set start $::env(MEND_START)
  set end $::env(MEND_END)
  load_stage $start
  set ::clock_tree_built 1
  read_constraints
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set_case_analysis 0 [get_ports scan_mode]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_thread_count $::env(THREADS)
  remove_fillers
  estimate_parasitics -placement
  read_scaled_spef $::env(BUILD)/$start.spef
  report_slack ${end}_start
}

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
    set name ${::mend_prefix}_diode_$::diode_count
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

# Cells and nets that a repair changes
# snapshot_netlist notes each cell's master and place and each net's pins; netlist_changes
# then adds every cell that is new or resized to ::new_cells, and returns their count and
# the nets to route again: those on such a cell, and those whose pins changed. A removed
# buffer leaves its loads on the net that drove it, so nets are compared by their pins.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

proc snapshot_netlist {} {
  global master_before pins_before place_before
  array unset master_before
  array unset pins_before
  array unset place_before
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
    set place_before([$inst getName]) [$inst getLocation]
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      set pins_before([$net getName]) [net_pins $net]
    }
  }
}

proc netlist_changes {} {
  global master_before pins_before
  set block [ord::get_db_block]
  set touched {}
  set cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]} {
      continue
    }
    dict set ::new_cells $name 1
    incr cells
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
  return [list $cells [lsort -unique $touched]]
}

# Nets of the cells that moved although the step did not make or resize them
proc moved_cell_nets {} {
  global place_before
  set nets {}
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![info exists place_before($name)] || [dict exists $::new_cells $name]
        || $place_before($name) eq [$inst getLocation]} {
      continue
    }
    lappend moved $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  if {[llength $moved]} {
    utl::warn FLW 81 "[llength $moved] cells that the step did not make or resize moved, their nets are routed again: [join [lrange $moved 0 9] {, }]"
  } else {
    utl::info FLW 82 "No cell moved but the step's own."
  }
  return $nets
}

# SRAM inputs
# The base's loader and address registers reach two banks each through one buffer and
# about 1.3 mm of wire, and routing a step's changed nets again changed those wires'
# slews at the SRAM pins by up to half. On R11's base u_win_next_2 A_DIN[21] went from
# 0.278 to 0.411 ns at the slow corner, and the ECO mend's own routes then took A_DIN[18]
# to 0.623 ns, where 0.595 ns is allowed. In starts 7 and 8 of run R13 the base's mend
# step left u_win_next_2 A_DIN[27] at 0.693 and 0.721 ns, whose wire from a buf_8 668 um
# away had read 0.211 ns before that step routed it again. Every SRAM input with 1 ns of
# setup slack that is over 0.3 ns, or whose driver stands more than 300 um away, gets a
# buffer beside its pin, so that a later route cannot push the pin over the limit.
# Returns the number of buffers.
proc buffer_sram_inputs {} {
  set pin_buffer_slew 0.3
  set pin_buffer_reach [ord::microns_to_dbu 300]
  set pin_buffer_room 1.0
  set pin_buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [$inst getName]/[[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [regexp {_CLK$} $name]} {
        continue
      }
      set pin [get_pins $name]
      lassign [$iterm getAvgXY] found x y
      set far 0
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        lassign [[$driver getInst] getLocation] dx dy
        set far [expr {abs($dx - $x) + abs($dy - $y) > $pin_buffer_reach}]
      }
      if {([get_property $pin slew_max] <= $pin_buffer_slew && !$far)
          || [get_property $pin slack_max] < $pin_buffer_room} {
        continue
      }
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${::mend_prefix}_sram_buffer_$pin_buffers \
        -net_name ${::mend_prefix}_sram_net_$pin_buffers
      incr pin_buffers
    }
  }
  utl::info FLW 80 "SRAM inputs: $pin_buffers pins buffered, over $pin_buffer_slew ns or far from the driver."
  return $pin_buffers
}

# Hold by delay cells
# Every endpoint whose hold slack is below the floor is mended up to the target, and no
# other is touched. Each path gets a delay cell on its own branch, at the first input
# along it with more setup slack than the room asked. Returns the nets that changed.
proc mend_hold {floor target setup_room} {
  set delay_cell sg13g2_dlygate4sd1_1
  set touched {}
  set mending [dict create]
  for {set round 1} {$round <= 6} {incr round} {
    set records {}
    foreach path [find_timing_paths -path_delay min -slack_max $target -group_path_count 5000 -endpoint_path_count 8 -unique_paths_to_endpoint] {
      set pins {}
      foreach point [get_property $path points] {
        lappend pins [get_full_name [get_property $point pin]]
      }
      set endpoint [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {$slack < $floor} {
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
        -buffer_name ${::mend_prefix}_hold_$::delay_count \
        -net_name ${::mend_prefix}_hold_net_$::delay_count
      set net [$iterm getNet]
      dict set ::new_cells [[[$net getFirstOutput] getInst] getName] 1
      lappend touched $net
      incr ::delay_count
    }
    utl::info FLW 71 "Hold round $round: [llength $records] paths to mend, [dict size $loads] delay cells."
  }
  return $touched
}

# Antenna rounds on the step's own routing
# Each round places diodes for the last round's violations, moves only those, and routes
# their nets again. Only a round's own diodes move: the router leaves a net alone once it
# has wires, and on R10's base a second round's legalisation moved two diodes of the first
# round off their new wires, which sign-off then found open. Returns the rounds run and
# the nets routed again.
proc mend_antennas {name rounds} {
  set reports $::env(BUILD)/reports
  set round 0
  set rerouted 0
  set violations [check_antennas -report_file $reports/${name}_antennas_0.txt]
  while {$violations && $round < $rounds} {
    incr round
    set ::new_cells [dict create]
    set nets [place_diodes $reports/${name}_antennas_[expr {$round - 1}].txt]
    legalize $::new_cells
    incr rerouted [route_changed $name $nets]
    set violations [check_antennas -report_file $reports/${name}_antennas_$round.txt]
  }
  if {$violations} {
    utl::warn FLW 78 "$violations nets still break the antenna rule after $round rounds of diodes."
  }
  return [list $round $rerouted]
}

# The step's end
# A diode at each SRAM input that the step left without one; the antennas that the last
# step left, then those of this step's own routing, judged at nine tenths of the kit's
# ratio (see scale_antenna_limit); fill; the database and the route summary, after the
# caller's own lines.
proc end_mend {touched lines} {
  global start end
  set reports $::env(BUILD)/reports
  foreach diode [sram_input_diodes $end] {
    dict set ::new_cells [$diode getName] 1
    lappend touched [[$diode findITerm A] getNet]
  }
  scale_antenna_limit 0.9
  check_antennas -report_file $reports/${start}_antennas.txt
  lappend touched {*}[place_diodes $reports/${start}_antennas.txt]
  legalize $::new_cells
  lappend touched {*}[moved_cell_nets]
  set rerouted [route_changed $end $touched]
  lassign [mend_antennas $end 3] antenna_round antenna_rerouted
  incr rerouted $antenna_rerouted
  scale_antenna_limit 1.0
  place_fill
  save_stage $end
  write_route_summary $end $antenna_round [concat $lines [list \
    "antenna diodes $::diode_count" "nets rerouted $rerouted"]]
}
