# Tillite-MVR final database, DEF and netlist
source flow/stage.tcl
source flow/report.tcl
# The tie-break revision finishes its own routed database the same way.
set start 6_mend
if {[info exists ::env(FINISH_START)]} {
  set start $::env(FINISH_START)
}
load_stage $start
set ::clock_tree_built 1
read_constraints
global_connect
check_supplies

# Extraction drops the router's patches, so the database and the DEF are written first.
save_stage 6_final
write_def $::env(BUILD)/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(BUILD)/6_final.v

# Timing on extracted parasitics
extract_to_spef $::env(BUILD)/6_final.spef
read_scaled_spef $::env(BUILD)/6_final.spef
report_stage 6_final

# Area
set reports $::env(BUILD)/reports
lassign [instance_areas] cell_area macro_area
set fill_area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill_* [$master getName]]} {
    set fill_area [expr {$fill_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  } elseif {![$master isBlock]} {
    incr cells
  }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set summary [open $reports/6_final.txt w]
puts $summary [format "%d cells, %.0f um2, and macros %.0f um2: utilisation %.2f%% of a core of %.0f um2" \
  $cells [expr {$cell_area - $fill_area}] $macro_area \
  [expr {100 * ($cell_area - $fill_area + $macro_area) / $core_area}] $core_area]
close $summary
puts [exec cat $reports/6_final.txt]
