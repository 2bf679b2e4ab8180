# One-cycle path and window SRAM address margins at one corner
# The tie-break revision lengthens the one-cycle path and reroutes nets beside the window
# banks, so its room is read on the sign-off parasitics of the routed database, one
# corner per session (with several corners loaded, a corner's delays can leak into
# another's).
set corner $::env(CORNER)
set spef $::env(SPEF)
set database $::env(DATABASE)

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
  read_lef $sram_dir/lef/$sram.lef
  read_liberty $sram_dir/lib/${sram}_$sram_corner($corner).lib
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc

source flow/checks.tcl

# Window SRAM address pins
set read_address {}
set all_address {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || ![regexp {^[AB]_ADDR} $name]} {
      continue
    }
    set pin [get_pins [$inst getName]/$name]
    lappend all_address $pin
    if {[string match B_ADDR* $name]} {
      lappend read_address $pin
    }
  }
}
result [expr {[llength $read_address] == 64}] "[llength $read_address] window read address pins, 64 expected"

# One-cycle path: the level select's registers into the read address
set select_registers [get_cells -quiet u_select.*]
set path [find_timing_paths -path_delay max -from $select_registers -to $read_address]
if {[llength $path] == 0} {
  result 0 "$corner: no path from the level select to a window read address"
} else {
  set slack [get_property $path slack]
  result [expr {$slack >= 1.5}] [format "%s: one-cycle path setup slack %.3f ns, at least 1.5, %s to %s" $corner $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Hold at every window address pin
set path [find_timing_paths -path_delay min -to $all_address]
if {[llength $path] == 0} {
  result 0 "$corner: no hold path into a window address pin"
} else {
  set slack [get_property $path slack]
  result [expr {$slack >= 0}] [format "%s: hold slack at the window address pins %.3f ns, at %s" $corner $slack \
    [get_full_name [get_property $path endpoint]]]
}

finish_checks
