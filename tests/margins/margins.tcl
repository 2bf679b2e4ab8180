# One-cycle path and window SRAM address margins at one corner, and clock insertion
# The tie-break revision lengthens the one-cycle path and reroutes nets beside the window
# banks, so its room is read on the sign-off parasitics of the routed database, one
# corner per session (with several corners loaded, a corner's delays can leak into
# another's).
set corner $::env(CORNER)
set spef $::env(SPEF)
set database $::env(DATABASE)

source flow/corner.tcl
read_corner_views $corner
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

# One-cycle path: every register outside the window banks into the read address
# The sub-block compare reads the lane array's stored sums as well as the level select's
# registers, and with clock gates the two are clocked apart, so every launching register
# counts. The base must leave 1.5 ns for the tie-break's compare; the revision must meet
# timing.
set one_cycle_margin 1.5
if {[info exists ::env(ONE_CYCLE_MARGIN)]} {
  set one_cycle_margin $::env(ONE_CYCLE_MARGIN)
}
set launching {}
foreach register [all_registers -cells] {
  if {![string match u_win_* [get_full_name $register]]} {
    lappend launching $register
  }
}
set path [find_timing_paths -path_delay max -from $launching -to $read_address]
if {[llength $path] == 0} {
  result 0 "$corner: no path from a register outside the window banks to a window read address"
} else {
  set slack [get_property $path slack]
  result [expr {$slack >= $one_cycle_margin}] [format "%s: one-cycle path setup slack %.3f ns, at least %.1f, %s to %s" $corner $slack $one_cycle_margin \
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

# Clock insertion at this corner, for the integration notes
dict for {clock pins} [::clock_arrival::latencies] {
  set arrivals {}
  dict for {pin corners} $pins {
    lappend arrivals [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
  puts [format "note: %s: %s insertion %.3f to %.3f ns, mean %.3f ns, %d sinks" $corner $clock \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
}

finish_checks
