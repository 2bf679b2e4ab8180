# Antenna protection that check_antennas cannot judge

# Diodes at the SRAMs' inputs
# check_antennas counts only the routed wire, but behind each SRAM input lies 11 to 16 um2
# of the macro's own Metal2, an antenna ratio of 55 to 81 before any routing. In run R12
# the revision's B_ADDR[1] of u_win_prev_3 passed check_antennas at 199.96 and came out
# at 256.4 in the kit's stricter deck: the ECO had moved the pin to a new net and swept
# the diode with the old one. Every SRAM input therefore keeps a diffusion within reach
# of its pin (a diode, a tie or the driver itself), and gets a diode wherever a netlist
# change has left none. Returns the new diodes.
proc sram_input_diodes {prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set reach [ord::microns_to_dbu 80]
  set diodes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [$inst getLocation] x y
      }
      set covered 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] || [[[$other getInst] getMaster] getName] eq "sg13g2_antennanp"} {
          lassign [[$other getInst] getLocation] other_x other_y
          if {abs($other_x - $x) + abs($other_y - $y) <= $reach} {
            set covered 1
            break
          }
        }
      }
      if {$covered} {
        continue
      }
      set diode [odb::dbInst_create $block $master sram_diode_${prefix}_[llength $diodes]]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      lappend diodes $diode
    }
  }
  utl::info FLW 100 "$prefix: [llength $diodes] diodes added at SRAM inputs."
  return $diodes
}

# Antenna limit of the flow's own rounds
# The rounds after detailed routing work to a cumulative ratio below the kit's 200,
# because check_antennas leaves out the receiving cell's own Metal1 (about 4). Two hold
# cells of R12's revision passed at 199.04 and 197.17 and came out at 202.9 and 201.0 in
# the stricter deck. The kit's values must be put back before the database is written,
# since later stages and sign-off read the rule from it.
proc scale_antenna_limit {scale} {
  global kit_antenna_ratio
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {![$layer hasDefaultAntennaRule]} {
      continue
    }
    set rule [$layer getDefaultAntennaRule]
    set name [$layer getName]
    if {![info exists kit_antenna_ratio($name)]} {
      set kit_antenna_ratio($name) [$rule getCAR]
    }
    if {$kit_antenna_ratio($name) > 0} {
      $rule setCAR [expr {$kit_antenna_ratio($name) * $scale}]
    }
  }
}
