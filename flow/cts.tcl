# Tillite-MVR clock trees and timing repair
source flow/stage.tcl
source flow/report.tcl
load_stage 4_1_resize
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set block [ord::get_db_block]

# Test ports
# The functional SDC holds scan_en and scan_mode at 0, which hides their loads (every
# scan flop, and every clock gate, reset bypass and scan output) from buffering and
# repair. Both are freed for the electrical repair below. scan_en stays free for the
# rest of the flow, so that the shift paths get hold repair too.
unset_case_analysis [get_ports {scan_en scan_mode}]

# Port buffers
buffer_ports

# Rebuffer chains
# Setup repair at placement can string dozens of rebuffer cells along a side path and
# then fail on it. Chains longer than three are taken out, so that the repair after the
# tree buffers those nets afresh.
set chain_cells [rebuffer_chain_cells]
if {[llength $chain_cells]} {
  remove_buffers {*}$chain_cells
}
utl::info FLW 33 "Removed [llength $chain_cells] buffers in rebuffer chains."

# Electrical repair
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_mode]
detailed_placement

# SRAM clock pins
# The tree builder gives macros a tree of their own, balanced against their internal
# latency, which clocks them ahead of the registers that capture their read data and
# takes that time from the one-cycle path at their address pins. Their clock pins are
# therefore kept off the tree and joined to it next to those registers afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend sram_clocks $iterm
      $iterm disconnect
    }
  }
}

# Small gated nets
# A gate that clocks at most eight flops gets no tree from the tree builder. Given one,
# each such net got an sg13g2_buf_16 root buffer behind a gate of drive 1, and the free
# tree 573 delay buffers to balance them, one of which found no legal site. Driven by the
# gate alone, four to eight flops saw up to 278 ps of clock slew at the typical corner in
# run R10 (at most 150), so a gate with more than one flop drives them through one
# sg13g2_buf_4 beside it.
set skipped 0
set buffered 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      set load $iterm
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $loads] > 8} {
    continue
  }
  cts::set_skip_clock_nets $gated
  incr skipped
  if {[llength $loads] > 1} {
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_gated_$buffered -net_name clknet_gated_$buffered
    set leaf [$load getNet]
    $leaf setSigType CLOCK
    cts::set_skip_clock_nets $leaf
    incr buffered
  }
}
utl::info FLW 39 "$skipped clock gates drive their flops without a tree, $buffered of them through a buffer."

# Clock trees
# Leaves and the root obey the kit's fanout limit of 8. The tree builder takes clock gates
# for macros with an insertion delay, gives them a tree of their own and balances it
# against the registers' tree with delay buffers: 698 sg13g2_buf_16 in run R10, 14.5 mW
# of its 93.1 mW. Without insertion delays the gates are leaves beside the flops, and the
# gated branches are balanced below.
# The tree builder's dummy loads are left out. On run R14's placement its 475 dummy loads
# drew 1.35 mW at sign-off, and without them the clock network's estimate fell from 28.3
# to 26.4 mW while the skew at the slow corner stayed at 0.72 ns.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -distance_between_buffers 100 -repair_clock_nets -no_insertion_delay -dont_use_dummy_load \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Clock nets over the fanout limit
# The tree builder's H-tree for aclk (79 sinks) put no buffer on its first levels, so
# that its root drove 16 buffers in run R2. Each clock net with more loads than the limit
# is split into groups of at most the limit, sorted west to east, each behind a copy of
# its driver placed at the group's centre.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set pins {}
      set sx 0
      set sy 0
      foreach load [lrange $loads $first [expr {$first + $size - 1}]] {
        lassign $load x y iterm
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        incr sx $x
        incr sy $y
      }
      set n [llength $pins]
      insert_buffer -buffer_cell $master -load_pins $pins \
        -location [list [ord::dbu_to_microns [expr {$sx / $n}]] [ord::dbu_to_microns [expr {$sy / $n}]]] \
        -buffer_name clkbuf_split_$count -net_name clknet_split_$count
      incr count
    }
  }
  utl::info FLW 34 "Split clock nets over the fanout limit of $limit with $count buffers."
}
split_clock_fanout 8

# SRAM clock leaves
# Each SRAM gets a twin of the leaf buffer that clocks most of its capture registers, fed
# from that buffer's input, so both see the same insertion delay. Where the capture
# registers sit behind a clock gate (the vector SRAMs' since release 1.1), the twin is
# made of the buffer that clocks the gate, because an SRAM must never take a gated clock.
set sram_leaf 0
foreach macro [concat [macros_of $window_sram] [macros_of $vector_sram]] {
  set counts {}
  foreach register [capture_registers $macro] {
    set net [[[$block findInst $register] findITerm CLK] getNet]
    set gate [clock_gate_of $net]
    if {$gate ne ""} {
      set net [[$gate findITerm CLK] getNet]
    }
    dict incr counts [$net getName]
  }
  set leaf ""
  foreach {net_name count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    set driver [[$block findNet $net_name] getFirstOutput]
    set buffer [$driver getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      continue
    }
    set parent [[$buffer findITerm A] getNet]
    if {[llength [$parent getITerms]] < 9} {
      set leaf $buffer
      break
    }
  }
  if {$leaf eq ""} {
    utl::error FLW 30 "No leaf buffer with room on its input net clocks the capture registers of [$macro getName]."
  }
  incr sram_leaf
  set twin [odb::dbInst_create $block [$leaf getMaster] "clkbuf_sram_$sram_leaf"]
  set twin_net [odb::dbNet_create $block "clknet_sram_$sram_leaf"]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$leaf findITerm A] getNet]
  [$twin findITerm X] connect $twin_net
  foreach iterm $sram_clocks {
    if {[$iterm getInst] eq $macro} {
      $iterm connect $twin_net
    }
  }
  lassign [$leaf getLocation] x y
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  utl::info FLW 31 "[$macro getName] clocked beside [$leaf getName], which clocks [dict get $counts [[[$leaf findITerm X] getNet] getName]] of its capture registers."
}
foreach iterm $sram_clocks {
  if {[$iterm getNet] eq "NULL"} {
    utl::error FLW 32 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] was left off the clock tree."
  }
}
# Gated branches
# The tree builder takes the gates' clock pins as sinks of their own and balances them
# without the trees below them. In run G1 the flops behind the small gates of the fetch
# and select units were clocked up to 0.47 ns ahead of the free flops, and the spread at
# the slow corner was 0.76 ns. Each gate whose flops are on average more than the
# tolerance ahead of the free flops gets a buffer in front of its clock pin, and this is
# repeated until no gate is.
proc delay_early_gates {tolerance rounds} {
  set block [ord::get_db_block]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure clk] name pins means
    set free {}
    set gated {}
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} {
        continue
      }
      set arrival [sta::time_sta_ui [dict get $corners slow]]
      set gate [clock_gate_of [[sta::sta_to_db_pin $pin] getNet]]
      if {$gate eq ""} {
        lappend free $arrival
      } else {
        dict lappend gated [$gate getName] $arrival
      }
    }
    set target [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
    set early 0
    dict for {name arrivals} $gated {
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      if {$mean > $target - $tolerance} {
        continue
      }
      set gate [$block findInst $name]
      lassign [$gate getLocation] x y
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $name/CLK] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkbuf_gate_$added -net_name clknet_gate_$added
      incr added
      incr early
    }
    utl::info FLW 35 [format "Gated branches, round %d: free flops at %.3f ns, %d gates delayed." \
      $round $target $early]
    if {!$early} {
      break
    }
  }
  foreach net [$block getNets] {
    if {[string match clknet_gate_* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  utl::info FLW 36 "Put $added buffers in front of early clock gates."
}
delay_early_gates 0.1 6

# Vector SRAM clocks
# A vector SRAM's twin hangs off the clock of its capture registers' gate, which arrives
# a gate and a buffer ahead of those registers (0.46 ns at the slow corner in run R10,
# the end of its skew). Each SRAM whose clock is more than the tolerance ahead of its
# capture registers gets a buffer in front of its clock pins, until none is.
proc delay_early_srams {tolerance rounds} {
  set block [ord::get_db_block]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    ::clock_arrival::measure clk
    set arrival_of {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
      if {[dict exists $corners slow]} {
        dict set arrival_of [get_full_name $pin] [dict get $corners slow]
      }
    }
    set early 0
    foreach macro [concat [macros_of $::window_sram] [macros_of $::vector_sram]] {
      set arrivals {}
      foreach register [capture_registers $macro] {
        set pin [get_full_name [get_pins $register/CLK]]
        if {[dict exists $arrival_of $pin]} {
          lappend arrivals [dict get $arrival_of $pin]
        }
      }
      set clock_pins {}
      foreach iterm [$macro getITerms] {
        if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
          lappend clock_pins [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
        }
      }
      set own [get_full_name [lindex $clock_pins 0]]
      if {![llength $arrivals] || ![dict exists $arrival_of $own]} {
        utl::error FLW 47 "No clock arrival at $own or at the capture registers of [$macro getName]."
      }
      set lead [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - [dict get $arrival_of $own]}]
      if {[sta::time_sta_ui $lead] <= $tolerance} {
        continue
      }
      set driver [[[[$macro findITerm [get_property [lindex $clock_pins 0] lib_pin_name]] getNet] getFirstOutput] getInst]
      lassign [$driver getLocation] x y
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $clock_pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkbuf_sram_delay_$added -net_name clknet_sram_delay_$added
      incr added
      incr early
    }
    utl::info FLW 45 "SRAM clocks, round $round: $early delayed."
    if {!$early} {
      break
    }
  }
  foreach net [$block getNets] {
    if {[string match clknet_sram_delay_* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  utl::info FLW 46 "Put $added buffers in front of early SRAM clocks."
}
delay_early_srams 0.1 8

detailed_placement

# Port budgets follow the tree
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_slack 5_cts_tree

# Setup and hold repair at both corners
# Hold is repaired to 0.1 ns beyond the SDC's uncertainty, because a margin of 0.03 ns
# left nothing once extracted parasitics replaced the placement estimate. The SRAMs'
# address hold time is up to 0.9 ns at the slow corner, and its buffers must go on the
# registered addresses, not on the one-cycle nets after the select.
hold_one_cycle_margin 2.0
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_hold_beside_one_cycle 0.1
release_one_cycle_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies

save_stage 5_cts

estimate_parasitics -placement
report_stage 5_cts
