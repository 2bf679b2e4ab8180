# Clock insertion delay and skew after the tree, and clock leaf room for the tie-break revision
source flow/stage.tcl

set database build/tillite_mvr/6_final.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
set work $::env(TARGETS_WORK)
file mkdir $work

read_views
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints

# Parasitics
# A routed database is extracted with the platform's rules, at nominal RC for both
# corners. A placed one is estimated.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $work/extracted.spef
  read_spef $work/extracted.spef
  set parasitics "extracted at nominal RC"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

source flow/checks.tcl
proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# Insertion delay and skew
# Every register and SRAM clock pin is a sink, at the middle of its early and late
# arrival. The specification sets no skew figure, so a tenth of the period is taken as
# the bound until it does.
puts "clock sinks: parasitics $parasitics, database $database"
set latencies [::clock_arrival::latencies]
set unclocked {}
set all_clock_pins [all_registers -clock_pins]
foreach pin $all_clock_pins {
  set found 0
  dict for {clock pins} $latencies {
    if {[dict exists $pins $pin]} {
      set found 1
    }
  }
  if {!$found && [::clock_arrival::active_edge [lindex [$pin vertices] 0]] ne ""} {
    lappend unclocked [get_full_name $pin]
  }
}
result [expr {[llength $unclocked] == 0}] \
  "[expr {[llength $all_clock_pins] - [llength $unclocked]}] of [llength $all_clock_pins] register clock pins have a propagated clock [lrange $unclocked 0 2]"

foreach port {clk aclk} {
  set direct 0
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] isSequential]} {
      incr direct
    }
  }
  result [expr {$direct == 0}] "$direct registers clocked straight from the $port port, none once the tree is built"
}

set skew_share 0.1
foreach clock {clk aclk} {
  set period [get_property [get_clocks $clock] period]
  if {![dict exists $latencies $clock]} {
    result 0 "$clock reaches no register"
    continue
  }
  set pins [dict get $latencies $clock]
  set macro_pins 0
  dict for {pin corners} $pins {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      incr macro_pins
    }
  }
  foreach corner {slow fast} {
    set arrivals {}
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        lappend arrivals [dict get $corners $corner]
      }
    }
    if {[llength $arrivals] != [dict size $pins]} {
      result 0 "$clock at $corner: [expr {[dict size $pins] - [llength $arrivals]}] sinks without an arrival"
      continue
    }
    set least [tcl::mathfunc::min {*}$arrivals]
    set most [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set skew [expr {$most - $least}]
    set bound [expr {$skew_share * $period}]
    result [expr {[sta::time_sta_ui $skew] <= $bound}] \
      "$clock at $corner: [llength $arrivals] sinks ($macro_pins SRAM clock pins), insertion [ns $least] to [ns $most] ns, mean [ns $mean] ns, skew [ns $skew] ns, at most [format %.3f $bound] ns"
  }
}

# Clock leaves near the level select
# The tie-break revision adds 94 flops beside the level select, all on the free clock, and
# joins them to existing leaves, so the free-clock leaves within 50 um of it must have
# room for 94 more loads under the kit's fanout limit of 8 (LEAF_ROOM, set for the base).
# A leaf behind a clock gate does not count.
set select_box ""
foreach inst [$block getInsts] {
  if {[string match u_select.* [$inst getName]] && [[$inst getMaster] isSequential]} {
    set box [$inst getBBox]
    if {$select_box eq ""} {
      set select_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $select_box x0 y0 x1 y1
      set select_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
}
if {$select_box eq ""} {
  result 0 "the level select has no registers (u_select.*)"
} else {
  lassign $select_box x0 y0 x1 y1
  set reach [ord::microns_to_dbu 50]
  set leaves 0
  set room 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
      continue
    }
    set loads 0
    set registers 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      incr loads
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers == 0 || [clock_gate_of $net] ne ""} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set dx [expr {max(0, max($x0 - [$box xMax], [$box xMin] - $x1))}]
    set dy [expr {max(0, max($y0 - [$box yMax], [$box yMin] - $y1))}]
    if {hypot($dx, $dy) <= $reach} {
      incr leaves
      incr room [expr {max(0, 8 - $loads)}]
    }
  }
  set text [format "%d free clock leaves within 50 um of the level select (%.0f x %.0f um) have room for %d more loads" \
    $leaves [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns [expr {$y1 - $y0}]] $room]
  if {[info exists ::env(LEAF_ROOM)]} {
    result [expr {$room >= $::env(LEAF_ROOM)}] "$text, at least $::env(LEAF_ROOM)"
  } else {
    puts "note: $text; no bar, since this database already holds the revision's flops"
  }
}

finish_checks
