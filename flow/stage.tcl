# Views, constraints and checks shared by the flow's OpenROAD stages

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}

proc read_views {} {
  global platform_dir sram_dir srams
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach sram $srams {
    read_lef $sram_dir/lef/$sram.lef
  }

  define_corners slow fast
  read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach sram $srams {
    read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
  }
}

proc load_stage {name} {
  read_views
  read_db $::env(BUILD)/$name.odb
  spare_snapshot
}

proc save_stage {name} {
  if {![string match *_failed $name]} {
    keep_spares $name
  }
  write_db $::env(BUILD)/$name.odb
}

# Spare cells keep their master and place from placement on. A step that removes,
# resizes or moves one stops the flow. A step that only clears a spare's FIRM status (the
# antenna repair at global route does so on some spare flops) is named in the log, and
# the status is set again, since a metal-only change relies on the spares staying fixed.
proc spare_snapshot {} {
  set ::spare_state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      dict set ::spare_state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
}

proc keep_spares {step} {
  if {![info exists ::spare_state]} {
    return
  }
  set block [ord::get_db_block]
  set cleared {}
  dict for {name held} $::spare_state {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 120 "$step: spare $name was removed."
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {$now ne $held} {
      utl::error FLW 121 "$step: spare $name went from $held to $now."
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend cleared "$name ([$inst getPlacementStatus])"
      $inst setPlacementStatus FIRM
    }
  }
  if {[llength $cleared]} {
    utl::warn FLW 122 "$step: FIRM set again on [llength $cleared] spares: [join $cleared {, }]."
  }
}

# The functional SDC may name only what exists.
proc read_constraints {} {
  utl::redirectStringBegin
  set failed [catch {read_sdc flow/sdc/func.sdc} message]
  set warnings [utl::redirectStringEnd]
  puts -nonewline $warnings
  if {$failed} {
    utl::error FLW 1 "flow/sdc/func.sdc: $message"
  }
  if {[regexp {WARNING STA-} $warnings]} {
    utl::error FLW 2 "flow/sdc/func.sdc has constraints that match nothing or do not apply"
  }
  source $::platform_dir/setRC.tcl
  set_estimate_rc
}

# Wire parasitics for the estimates
# The platform's layer values come from a correlation on other designs. Against the
# extraction of run R2's routed database, a least-squares fit over the 10,365 nets with
# at least 200 um of global-route guides gave Metal5 0.165 fF/um, where the platform has
# 0.086, and Metal2 to Metal4 at or below the platform's values; the nets over 1 mm,
# which use Metal5 most, extracted 1.3 times their global-route capacitance. Metal5 takes
# the fitted value. Every capacitance is then scaled by the spread that sign-off applies
# to the extracted parasitics (see read_scaled_spef), so that slow-corner estimates are
# not 12% short of sign-off before the wire is even known.
proc set_estimate_rc {} {
  set layers {
    Metal1 8.54576E-03 1e-10
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 1.65E-04
  }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    foreach {layer resistance capacitance} $layers {
      set_layer_rc -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $scale}] -corner $corner
    }
    set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}] -corner $corner
    set_wire_rc -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}] -corner $corner
  }
}

# One-cycle path margin
# The sub-block compare reaches the window macros' address pins in one cycle, and the
# later tie-break revision adds a compare to that path, which needs 1.5 ns of slack after
# routing. While timing is repaired, the macros' read clock pins carry extra setup
# uncertainty, larger before routing because routing takes up to 0.5 ns more. The margin
# is the flow's own: it is lifted before any report and never reaches the sign-off
# constraints.
proc read_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
      lappend pins [get_pins [$inst getName]/B_CLK]
    }
  }
  return $pins
}

proc hold_one_cycle_margin {extra} {
  set_clock_uncertainty -setup [expr {0.25 + $extra}] [read_clock_pins]
}

proc release_one_cycle_margin {} {
  unset_clock_uncertainty -setup [read_clock_pins]
}

# No endpoint may be left unconstrained.
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set findings [utl::redirectStringEnd]
  puts -nonewline $findings
  if {[string trim $findings] ne ""} {
    utl::error FLW 3 "check_setup is not clean"
  }
}

# Every supply pin is on its net, and each net's grid holds together.
proc check_supplies {args} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        utl::warn FLW 4 "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted."
        incr open
      }
    }
  }
  if {$open} {
    utl::error FLW 5 "$open supply pins are unconnected."
  }
  set floorplan [expr {"-floorplan" in $args ? "-floorplanning" : ""}]
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$floorplan} message]} {
      utl::error FLW 6 "The $net grid fails its check: $message"
    }
  }
}

# Standard-cell and macro area in um2, as utilisation counts them
proc instance_areas {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# The clock gate that a clock net leads back to through the tree's buffers, if any
proc clock_gate_of {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      return $inst
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}
