# Tillite-MVR floorplan: outline, macros, keep-outs, pins and scan flops
source flow/stage.tcl
source flow/scan.tcl

# Netlist
read_views
read_verilog $::env(NETLIST)
link_design tillite_mvr
set block [ord::get_db_block]

# Synthesis buffers and ties
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# Ties
# Each tie cell drives at most TIE_MAX_FANOUT pins. Pins are grouped in name order, so that
# the bits of one register or the pins of one macro share a tie. A macro's pins share a
# tie with no other instance: in run R9 one tie served the BIST address of a north-west
# SRAM and the B port of an east one, and its wire broke the SRAMs' slew limit of 0.38 ns
# at the fast corner. Tied ports keep the first tie to themselves.
set db [ord::get_db]
set tie_count 0
foreach {tie_name tie_pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set tie_master [$db findMaster $tie_name]
  foreach tie [$block getInsts] {
    if {[$tie getMaster] ne $tie_master} {
      continue
    }
    set net [[$tie findITerm $tie_pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $tie} {
        lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
      }
    }
    set loads [lsort -dictionary -index 0 $loads]
    set groups {}
    set group {}
    set group_macro ""
    foreach load $loads {
      set inst [[lindex $load 1] getInst]
      set macro [expr {[[$inst getMaster] isBlock] ? [$inst getName] : ""}]
      if {[llength $group] == $::env(TIE_MAX_FANOUT) || ([llength $group] && $macro ne $group_macro)} {
        lappend groups $group
        set group {}
      }
      lappend group $load
      set group_macro $macro
    }
    if {[llength $group]} {
      lappend groups $group
    }
    set start [expr {[llength [$net getBTerms]] ? 0 : 1}]
    foreach group [lrange $groups $start end] {
      incr tie_count
      set shared [odb::dbInst_create $block $tie_master "tie_$tie_count"]
      set shared_net [odb::dbNet_create $block "tie_${tie_count}_net"]
      [$shared findITerm $tie_pin] connect $shared_net
      foreach load $group {
        set iterm [lindex $load 1]
        $iterm disconnect
        $iterm connect $shared_net
      }
    }
  }
}
utl::info FLW 13 "Added $tie_count tie cells."

# Scan flops
replace_scan_flops

# Outline
# The outline was sized at the RTL freeze so that the frozen netlist's cells (scan flops
# and ties included) and macros fill 52% of a 2:1 core, and it is fixed from then on: the
# die is the block's area goal, and the top plans round it. Later netlists are placed in
# the same core, and the floorplan check measures their utilisation against 52%.
lassign [instance_areas] cell_area macro_area
set site_width 0.48
set row_height 3.78
set core_width 2501.76
set core_height 1251.18
set margin_x [expr {round($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {round($::env(CORE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# Macros
# Previous-frame banks 0 to 2 run along the north edge with their pins facing south, and
# next-frame banks 0 to 2 mirror them along the south edge. Bank 3 of each frame sits back
# to back at the east edge, the vector SRAMs likewise at the west edge, with the north and
# south channels between them. The north row keeps the west end free for the control pins.
# A back-to-back pair stands one row apart, the upper SRAM a row above the middle: abutted,
# the two SRAMs' own NWell and Metal2 shapes at the shared edge break the kit's NWell
# spacing (NW.b, 0.62 um) and Metal2 spacing (M2.b, 0.21 um) rules.
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set middle [expr {round(($core_bottom + $core_top) / 2 / $row_height) * $row_height}]
set pair_gap $row_height
set upper [expr {$middle + $pair_gap}]
set halo $::env(MACRO_HALO)
set spacing $::env(MACRO_SPACING)

set window [$db findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set window_width [ord::dbu_to_microns [$window getWidth]]
set window_height [ord::dbu_to_microns [$window getHeight]]
set vector_height [ord::dbu_to_microns [[$db findMaster RM_IHPSG13_1P_512x16_c2_bm_bist] getHeight]]
set row_start [expr {$core_right - 3 * $window_width - 2 * $spacing}]
set gap [expr {$row_start - $halo - $core_left}]
if {$gap < 150} {
  utl::error FLW 20 "The north gap for the control pins is [format %.1f $gap] um, less than 150 um."
}

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  lappend macros $inst
  if {[regexp {^u_win_prev_([0-2])\.} $name -> bank]} {
    set x [expr {$row_start + $bank * ($window_width + $spacing)}]
    place_macro -macro_name $name -location [list $x [expr {$core_top - $window_height}]] -orientation R0 -exact
  } elseif {[regexp {^u_win_next_([0-2])\.} $name -> bank]} {
    set x [expr {$row_start + $bank * ($window_width + $spacing)}]
    place_macro -macro_name $name -location [list $x $core_bottom] -orientation MX -exact
  } elseif {[regexp {^u_win_prev_3\.} $name]} {
    place_macro -macro_name $name -location [list [expr {$core_right - $window_width}] $upper] -orientation MX -exact
  } elseif {[regexp {^u_win_next_3\.} $name]} {
    place_macro -macro_name $name -location [list [expr {$core_right - $window_width}] [expr {$middle - $window_height}]] -orientation R0 -exact
  } elseif {[regexp {^u_fetch\.u_vec_even\.} $name]} {
    place_macro -macro_name $name -location [list $core_left $upper] -orientation MX -exact
  } elseif {[regexp {^u_fetch\.u_vec_odd\.} $name]} {
    place_macro -macro_name $name -location [list $core_left [expr {$middle - $vector_height}]] -orientation R0 -exact
  } else {
    utl::error FLW 21 "Macro $name has no place in the floorplan."
  }
  $inst setPlacementStatus FIRM
}

# Macro legality
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 22 "Macro $name lies outside the core."
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::error FLW 23 "Macro $name is off the manufacturing grid."
  }
  if {[$inst getOrient] ni {R0 MX}} {
    utl::error FLW 24 "Macro $name is placed [$inst getOrient]; only R0 and MX are allowed."
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 25 "Macro $name overlaps [$other getName]."
    }
  }
}

# Keep-outs
# Rows are cut around every macro, which also empties the 20 um gaps in the north and
# south rows.
cut_rows -halo_width_x $halo -halo_width_y $halo

# Pins
# West streams above and below the vector SRAMs, the east stream above and below the
# east banks, and control, scan, clocks and resets in the north gap. The regions above
# the pairs are counted from the middle, not from the upper SRAM a row higher, so that
# the pins stand where the integration notes give them.
set vector_top [expr {$middle + $vector_height + $halo}]
set vector_bottom [expr {$middle - $vector_height - $halo}]
set east_top [expr {$middle + $window_height + $halo}]
set east_bottom [expr {$middle - $window_height - $halo}]
set north_row_bottom [expr {$core_top - $window_height - $halo}]
set south_row_top [expr {$core_bottom + $window_height + $halo}]

set luma {}
set bvec {}
set east_upper {}
set east_lower {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match luma_* $name]} {
    lappend luma $name
  } elseif {[string match bvec_* $name]} {
    lappend bvec $name
  } elseif {[regexp {^pvec_data\[(\d+)\]$} $name -> bit] && $bit >= 28} {
    lappend east_lower $name
  } elseif {[string match pvec_* $name]} {
    lappend east_upper $name
  } elseif {[regexp {^(s_axi_|scan_|clk$|aclk$|rst_n$|aresetn$)} $name]} {
    lappend north $name
  } else {
    utl::error FLW 26 "Port $name has no side."
  }
}
set_io_pin_constraint -pin_names $luma -region left:$vector_top-$core_top
set_io_pin_constraint -pin_names $bvec -region left:$core_bottom-$vector_bottom
set_io_pin_constraint -pin_names $east_upper -region right:$east_top-$north_row_bottom
set_io_pin_constraint -pin_names $east_lower -region right:$south_row_top-$east_bottom
set_io_pin_constraint -pin_names $north -region top:[expr {$core_left + $halo}]-[expr {$row_start - $halo}]
place_pins -hor_layers Metal3 -ver_layers Metal2

# Reports
set report [open $::env(BUILD)/reports/floorplan.txt w]
puts $report [format "cells %.0f um2, macros %.0f um2, %.2f%% of the core (planned %s%%)" $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $::env(CORE_UTILIZATION)]
puts $report [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
puts $report [format "north gap %.1f um, west channels %.1f and %.1f um, east channels %.1f and %.1f um, pairs %.2f um apart" \
  $gap [expr {$core_top - $window_height - $upper - $vector_height}] \
  [expr {$middle - $vector_height - $core_bottom - $window_height}] \
  [expr {$core_top - $window_height - $upper - $window_height}] \
  [expr {$middle - $window_height - $core_bottom - $window_height}] $pair_gap]
close $report
puts [exec cat $::env(BUILD)/reports/floorplan.txt]

# Constraints
# Every name in the SDC must match here. Endpoints are checked once the chains are stitched.
read_constraints

save_stage 2_floorplan
