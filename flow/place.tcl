# Tillite-MVR global placement and scan stitching
source flow/stage.tcl
source flow/scan.tcl
source flow/report.tcl
load_stage 3_pdn
read_constraints

# Global placement
# Chains are stitched afterwards by location, so placement is timing-driven on the
# functional netlist alone. Its trial buffering is dropped, so that the placed netlist
# is the synthesised one and utilisation is measured on it.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -timing_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY)

# Scan chains
stitch_scan_chains [list clk $::env(SCAN_CHAINS_CLK) aclk $::env(SCAN_CHAINS_ACLK)] 50
check_constraints

# Legal sites and supplies
detailed_placement
check_placement -verbose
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
