# Tillite-MVR global placement and scan stitching
source flow/stage.tcl
source flow/scan.tcl
source flow/spares.tcl
source flow/report.tcl
load_stage 3_pdn
read_constraints

# Global placement
# Chains are stitched afterwards by location, so placement is timing-driven on the
# functional netlist alone. Its trial buffering is dropped, so that the placed netlist
# is the synthesised one and utilisation is measured on it.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -timing_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY)

# Clock gate copies
# The placer puts a gate's flops by their data, not by their gate: the 14 bits of an
# output buffer entry lie with the read multiplexers of their bits, up to 560 um apart,
# and in run R9 it left gates up to 1,091 um from the middle of their flops, whose gated
# branches then reached 4.8 ns of insertion at the slow corner against 2.5 ns for the
# free clock. Each gate's flops are cut into groups whose bounding box is at most
# 150 um in half-perimeter, halving a group at the median of its longer side,
# and every group after the first gets a copy of the gate (the same clock, enable and
# test enable) at the group's middle; the gate itself moves to the middle of the first.
proc bounding_span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc halve_until_within {points span} {
  if {[llength $points] == 1 || [bounding_span $points] <= $span} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [halve_until_within [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [halve_until_within [lrange $sorted $half end] $span]]
}

proc copy_clock_gates {span_um} {
  set block [ord::get_db_block]
  set span [ord::microns_to_dbu $span_um]
  set gates 0
  set copies 0
  foreach gate [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} {
      continue
    }
    incr gates
    set gated [[$gate findITerm GCLK] getNet]
    set points {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] \
          [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
      }
    }
    if {![llength $points]} {
      utl::error FLW 37 "Clock gate [$gate getName] clocks nothing."
    }
    set index 0
    foreach group [halve_until_within $points $span] {
      if {$index == 0} {
        set copy $gate
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$index"]
        set net [odb::dbNet_create $block "[$gated getName]_copy_$index"]
        $net setSigType [$gated getSigType]
        foreach iterm [$gate getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {$pin eq "GCLK"} {
            [$copy findITerm $pin] connect $net
          } elseif {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            [$copy findITerm $pin] connect [$iterm getNet]
          }
        }
        foreach point $group {
          set iterm [lindex $point 2]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      set sx 0
      set sy 0
      foreach point $group {
        incr sx [lindex $point 0]
        incr sy [lindex $point 1]
      }
      set n [llength $group]
      $copy setLocation [expr {$sx / $n - [[$copy getMaster] getWidth] / 2}] \
        [expr {$sy / $n - [[$copy getMaster] getHeight] / 2}]
      $copy setPlacementStatus PLACED
      incr index
    }
  }
  utl::info FLW 38 "Clock gates: $gates in the netlist, $copies copies added for flops more than $span_um um apart."
}
copy_clock_gates 150

# Spares
# Late changes of this block land in the level select and the one-cycle path from its
# compare into the fetch's window addresses, in the register file and in the output
# packing, so each gets a cluster of its own beside the grid's.
insert_spares {u_select.* u_fetch.* u_regfile.* u_verify.*} 140

# Scan chains
stitch_scan_chains [list clk $::env(SCAN_CHAINS_CLK) aclk $::env(SCAN_CHAINS_ACLK)] 50
check_constraints

# Legal sites and supplies
detailed_placement
check_placement -verbose
fix_spares
global_connect
check_supplies

save_stage 4_place

# Utilisation
# Every placed cell and macro over the core, before the clock tree and timing repair
set block [ord::get_db_block]
lassign [instance_areas] cell_area macro_area
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set summary [open $::env(BUILD)/reports/4_place.txt w]
puts $summary [format "utilisation %.2f%%: cells %.0f um2 and macros %.0f um2 over a core of %.0f um2" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

close $summary

# Electrical and setup repair
# The synthesised netlist drives wide selects through chains of small buffers; sizing
# and rebuffering them here is what separates -8.6 ns from timing met at placement.
estimate_parasitics -placement
repair_design
hold_one_cycle_margin 2.0
repair_timing -setup -skip_pin_swap
release_one_cycle_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies
save_stage 4_1_resize

# Setup at the slow corner
estimate_parasitics -placement
set summary [open $::env(BUILD)/reports/4_place.txt a]
foreach clock {clk aclk} {
  set worst ""
  set total 0.0
  foreach path [find_timing_paths -to [get_clocks $clock] -path_delay max -scenes slow \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [$path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  puts $summary [format "%s setup WNS %.3f ns, TNS %.3f ns" $clock [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
}
close $summary
puts [exec cat $::env(BUILD)/reports/4_place.txt]

# Named paths
set window_read {}
set window_address {}
set vector_read {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    lappend window_read {*}[get_pins [$inst getName]/B_DOUT*]
    lappend window_address {*}[get_pins [$inst getName]/B_ADDR*]
  } elseif {$master eq "RM_IHPSG13_1P_512x16_c2_bm_bist"} {
    lappend vector_read {*}[get_pins [$inst getName]/A_DOUT*]
  }
}
set select_registers {}
set launching {}
set bank_registers {}
foreach register [all_registers -cells] {
  if {[string match u_select.* [get_full_name $register]]} {
    lappend select_registers $register
  }
  if {[string match u_win_* [get_full_name $register]]} {
    if {![string match *.u_macro [get_full_name $register]]} {
      lappend bank_registers $register
    }
  } else {
    lappend launching $register
  }
}
set reports $::env(BUILD)/reports
set fields {-fields {slew capacitance fanout} -digits 3 -scenes slow}
report_checks -through $window_read {*}$fields > $reports/4_place_window_read.txt
report_checks -through $vector_read {*}$fields > $reports/4_place_vector_read.txt
report_checks -from $launching -to $window_address {*}$fields > $reports/4_place_one_cycle.txt
report_checks -from $select_registers -to $bank_registers {*}$fields > $reports/4_place_median_address.txt
report_checks -group_path_count 20 -format end -scenes slow > $reports/4_place_worst.txt

# Clock gate enables, on ideal clocks
report_clock_gates 4_1_resize
