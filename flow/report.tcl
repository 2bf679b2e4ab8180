# Named paths, SRAM clocks, repair helpers and stage reports

set window_sram RM_IHPSG13_2P_256x32_c2_bm_bist
set vector_sram RM_IHPSG13_1P_512x16_c2_bm_bist

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# Registers that take a macro's read data, through buffers or logic
proc capture_registers {macro} {
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[string match *_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set registers {}
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        set master [$inst getMaster]
        if {![$load isInputSignal] || [$master isBlock]} {
          continue
        }
        if {[$master findMTerm CLK] ne "NULL"} {
          lappend registers [$inst getName]
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  return [lsort -unique $registers]
}

# Nets that carry the one-cycle path into the window macros' read address: every net in
# the fan-in of B_ADDR that a register outside the window banks reaches. Hold buffers on
# them would delay that path, so hold repair leaves them alone.
proc one_cycle_nets {} {
  global one_cycle_reach one_cycle_net
  array unset one_cycle_reach
  array unset one_cycle_net
  set nets {}
  foreach macro [macros_of $::window_sram] {
    foreach iterm [$macro getITerms] {
      if {[string match B_ADDR* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        one_cycle_reach [$iterm getNet]
      }
    }
  }
  foreach id [array names one_cycle_reach] {
    if {$one_cycle_reach($id)} {
      lappend nets $one_cycle_net($id)
    }
  }
  return $nets
}

proc one_cycle_reach {net} {
  global one_cycle_reach one_cycle_net
  set id [$net getId]
  if {[info exists one_cycle_reach($id)]} {
    return $one_cycle_reach($id)
  }
  set one_cycle_reach($id) 0
  set one_cycle_net($id) $net
  set reached [expr {[llength [$net getBTerms]] > 0}]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master findMTerm CLK] ne "NULL" || [$master isBlock]} {
      set reached [expr {![string match u_win_* [$inst getName]]}]
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [one_cycle_reach [$input getNet]]} {
          set reached 1
        }
      }
    }
  }
  set one_cycle_reach($id) $reached
  return $reached
}

# Hold repair that leaves the one-cycle nets alone
proc repair_hold_beside_one_cycle {margin} {
  set nets [one_cycle_nets]
  foreach net $nets {
    $net setDoNotTouch 1
  }
  repair_timing -hold -hold_margin $margin -verbose
  foreach net $nets {
    $net setDoNotTouch 0
  }
}

# Legalisation that holds the given cells where they are
proc legalize_holding {kept} {
  foreach inst $kept {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Cells of rebuffer chains longer than three
# A chain starts at a rebuffer cell that no rebuffer cell drives and follows the
# rebuffer cells among each cell's loads.
proc rebuffer_chain_cells {} {
  set chain_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
      continue
    }
    set chain [list [$inst getName]]
    set next $inst
    while {$next ne ""} {
      set current $next
      set next ""
      foreach iterm [[[$current findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
          set next [$iterm getInst]
          lappend chain [$next getName]
        }
      }
    }
    if {[llength $chain] > 3} {
      lappend chain_cells {*}$chain
    }
  }
  return $chain_cells
}

# Nets whose stored wire has an extended point
# The router of a new session refuses them (DRT-1010, read as a non-orthogonal segment).
# They are the wires into ports and into the SRAMs' off-grid pins.
proc extended_point_nets {} {
  set nets {}
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
      if {$op == $odb::dbWireDecoder_POINT_EXT} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# Detailed route
proc route_details {name} {
  detailed_route -output_drc $::env(BUILD)/reports/${name}_drc.rpt \
    -output_maze $::env(BUILD)/logs/${name}_maze.log -verbose 1
}

# Detailed route, then antennas
# Each antenna round reroutes the touched nets from the router's first passes. Returns
# the number of rounds.
proc route_with_antenna_rounds {name rounds} {
  route_details $name
  set round 0
  while {[check_antennas] && $round < $rounds} {
    repair_antennas sg13g2_antennanp
    route_details $name
    incr round
  }
  return $round
}

# Fill
# Plain fill cells only, because the decap cells break M1.b next to routed Metal1.
proc place_fill {} {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect
  check_supplies
}

# Router violations and antennas, after any lines of the stage's own
proc write_route_summary {name antenna_rounds {lines {}}} {
  set reports $::env(BUILD)/reports
  set violations 0
  set markers [open $reports/${name}_drc.rpt]
  foreach line [split [read $markers] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $markers
  set antennas [check_antennas -report_file $reports/${name}_antennas.txt]
  set result [open $reports/$name.txt w]
  foreach line $lines {
    puts $result $line
  }
  puts $result "router violations $violations"
  puts $result "antenna repair rounds after detailed route $antenna_rounds"
  puts $result "nets with antenna violations $antennas"
  close $result
}

# Extraction
# It rewrites the routed wires and drops the router's patches, so a database that is
# saved or routed again must not pass through it in the same session.
proc extract_to_spef {spef} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
}

# Extracted parasitics at the kit's RC spread
# IHP's extraction rules are nominal only. Capacitance is taken 12% higher at the slow
# corner and 12% lower at the fast one, the spread that sign-off applies to them.
proc read_scaled_spef {spef} {
  set file [open $spef]
  set text [read $file]
  close $file
  foreach {scene scale} {slow 1.12 fast 0.88} {
    set scaled [file rootname $spef]_$scene.spef
    set file [open $scaled w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $file
    read_spef -corner $scene $scaled
  }
}

# Worst slack, total negative slack and failing endpoints of one clock
proc clock_slack {clock scene side} {
  set worst ""
  foreach path [find_timing_paths -to [get_clocks $clock] -path_delay $side -scenes $scene \
      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    set slack [$path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -to [get_clocks $clock] -path_delay $side -scenes $scene \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [$path slack]}]
    incr failing
  }
  if {$worst eq ""} {
    return [list "-" "-" 0]
  }
  return [list [format %.3f [sta::time_sta_ui $worst]] [format %.3f [sta::time_sta_ui $total]] $failing]
}

proc report_slack {stage} {
  set file [open $::env(BUILD)/reports/${stage}_slack.txt w]
  puts $file [format "%-6s %-6s %10s %11s %8s %10s %11s %8s" \
    clock corner "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
  foreach clock {clk aclk} {
    foreach scene {slow fast} {
      lassign [clock_slack $clock $scene max] setup_worst setup_total setup_failing
      lassign [clock_slack $clock $scene min] hold_worst hold_total hold_failing
      puts $file [format "%-6s %-6s %10s %11s %8d %10s %11s %8d" $clock $scene \
        $setup_worst $setup_total $setup_failing $hold_worst $hold_total $hold_failing]
    }
  }
  close $file
  puts [exec cat $::env(BUILD)/reports/${stage}_slack.txt]
}

# Window and vector read, the one-cycle path into the window macros' read address and
# the median and address path into the banks' corner registers
proc report_paths {stage} {
  set window_read {}
  set window_address {}
  foreach macro [macros_of $::window_sram] {
    lappend window_read {*}[get_pins [$macro getName]/B_DOUT*]
    lappend window_address {*}[get_pins [$macro getName]/B_ADDR*]
  }
  set vector_read {}
  foreach macro [macros_of $::vector_sram] {
    lappend vector_read {*}[get_pins [$macro getName]/A_DOUT*]
  }
  set select_registers {}
  set launching {}
  set bank_registers {}
  foreach register [all_registers -cells] {
    set name [get_full_name $register]
    if {[string match u_select.* $name]} {
      lappend select_registers $register
    }
    if {[string match u_win_*.corner_addr_q* $name]} {
      lappend bank_registers $register
    } elseif {![string match u_win_* $name]} {
      lappend launching $register
    }
  }

  set reports $::env(BUILD)/reports
  set fields {-fields {slew capacitance fanout} -digits 3}
  report_checks -through $window_read -scenes slow {*}$fields > $reports/${stage}_window_read.txt
  report_checks -through $window_read -path_delay min -scenes fast {*}$fields >> $reports/${stage}_window_read.txt
  report_checks -through $vector_read -scenes slow {*}$fields > $reports/${stage}_vector_read.txt
  report_checks -through $vector_read -path_delay min -scenes fast {*}$fields >> $reports/${stage}_vector_read.txt
  report_checks -from $launching -to $window_address -scenes slow {*}$fields > $reports/${stage}_one_cycle.txt
  report_checks -from $select_registers -to $bank_registers -scenes slow {*}$fields > $reports/${stage}_median_address.txt
  report_checks -group_path_count 20 -format end -scenes slow > $reports/${stage}_worst_setup.txt
  report_checks -group_path_count 20 -format end -path_delay min -scenes fast > $reports/${stage}_worst_hold.txt

  # The level select's winner must reach the window macros with 1.5 ns to spare after
  # routing, because the tie-break revision adds a margin compare to this path.
  set summary [open $reports/${stage}_paths.txt w]
  foreach {name from through to} [list \
      "window read" {} $window_read {} \
      "vector read" {} $vector_read {} \
      "one-cycle" $launching {} $window_address \
      "window address" {} {} $window_address \
      "median and address" $select_registers {} $bank_registers] {
    set arguments [list -path_delay max -scenes slow -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {$from ne ""} {
      lappend arguments -from $from
    }
    if {$through ne ""} {
      lappend arguments -through $through
    }
    if {$to ne ""} {
      lappend arguments -to $to
    }
    set path [lindex [find_timing_paths {*}$arguments] 0]
    puts $summary [format "%-20s setup slack %7.3f ns at slow, %s to %s" $name \
      [sta::time_sta_ui [$path slack]] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $summary
  puts [exec cat $reports/${stage}_paths.txt]
}

# Insertion delay and spread of each clock's registers, and each SRAM clock pin against
# the registers that capture its read data
proc report_clocks {stage} {
  set reports $::env(BUILD)/reports
  set file [open $reports/${stage}_clocks.txt w]
  foreach clock {clk aclk} {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach scene {slow fast} {
      set arrivals {}
      dict for {pin corners} $pins {
        if {[dict exists $corners $scene]} {
          lappend arrivals [dict get $corners $scene]
        }
      }
      if {![llength $arrivals]} {
        puts $file [format "%-5s %-5s no propagated arrival" $clock $scene]
        continue
      }
      set least [tcl::mathfunc::min {*}$arrivals]
      set most [tcl::mathfunc::max {*}$arrivals]
      puts $file [format "%-5s %-5s %6d registers, insertion mean %.3f ns, min %.3f, max %.3f, spread %.3f ns" \
        $clock $scene [llength $arrivals] [sta::time_sta_ui [dict get $means $scene]] \
        [sta::time_sta_ui $least] [sta::time_sta_ui $most] [sta::time_sta_ui [expr {$most - $least}]]]
    }
  }

  puts $file ""
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
  }
  foreach macro [concat [macros_of $::window_sram] [macros_of $::vector_sram]] {
    set captures {}
    foreach register [capture_registers $macro] {
      lappend captures [dict get $clock_pins $register]
    }
    foreach scene {slow fast} {
      set total 0.0
      set count 0
      foreach pin $captures {
        set arrival [clock_pin_arrival $pin $scene]
        if {$arrival ne ""} {
          set total [expr {$total + $arrival}]
          incr count
        }
      }
      set line [format "%-32s %-5s capture registers %3d" [$macro getName] $scene $count]
      if {$count} {
        set capture_mean [expr {$total / $count}]
        append line [format ", mean %.3f ns" [sta::time_sta_ui $capture_mean]]
        foreach pin [get_pins [$macro getName]/*_CLK] {
          set arrival [clock_pin_arrival $pin $scene]
          if {$arrival ne ""} {
            append line [format ", %s %.3f (%+.3f)" [get_property $pin lib_pin_name] \
              [sta::time_sta_ui $arrival] [sta::time_sta_ui [expr {$arrival - $capture_mean}]]]
          }
        }
      }
      puts $file $line
    }
  }

  # report_clock_skew -clocks is broken in this OpenSTA, so every clock is reported.
  puts $file ""
  foreach scene {slow fast} {
    puts $file [clock_skew_text $scene]
  }
  close $file
  puts [exec cat $reports/${stage}_clocks.txt]
}

proc clock_pin_arrival {pin scene} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $found {
    if {[dict exists $corners $scene]} {
      return [dict get $corners $scene]
    }
  }
  return ""
}

proc clock_skew_text {scene} {
  utl::redirectStringBegin
  report_clock_skew -setup -scenes $scene -digits 3
  return [string trim [utl::redirectStringEnd]]
}

# Clock gate enables
# Each gate's latch takes its enable at the gate's own clock edge, which the tree below
# the gate puts ahead of its flops' edge. Worst setup at the slow corner and worst hold at
# the fast corner over every gate's enable pin, and the gates' count.
proc report_clock_gates {stage} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      lappend gates [get_pins [$inst getName]/GATE]
    }
  }
  set file [open $::env(BUILD)/reports/${stage}_clock_gates.txt w]
  puts $file "clock gates: [llength $gates]"
  foreach {side scene} {max slow min fast} {
    set paths [find_timing_paths -to $gates -path_delay $side -scenes $scene \
      -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    set failing 0
    foreach path $paths {
      if {[$path slack] < 0} {
        incr failing
      }
    }
    if {[llength $paths]} {
      set worst [lindex $paths 0]
      puts $file [format "%s %s: worst %.3f ns at %s, %d of %d enables failing" \
        [expr {$side eq "max" ? "setup" : "hold"}] $scene [sta::time_sta_ui [$worst slack]] \
        [get_full_name [$worst pin]] $failing [llength $paths]]
    } else {
      puts $file "$side $scene: no timed enable"
    }
  }
  close $file
  report_checks -to $gates -scenes slow -fields {slew capacitance fanout} -digits 3 \
    > $::env(BUILD)/reports/${stage}_clock_gate_path.txt
  puts [exec cat $::env(BUILD)/reports/${stage}_clock_gates.txt]
}

proc report_stage {stage} {
  report_slack $stage
  report_paths $stage
  report_clocks $stage
  report_clock_gates $stage
}
