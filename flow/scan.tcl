# Scan flop replacement and chain stitching

# Each flop becomes its scan twin under the same name, with the shift enable on SCE.
# This runs before the outline is sized, so that the scan flops' area counts, and before
# the power grid, after which OpenROAD's own scan_replace stops on IHP.
proc replace_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [scan_port_net $block scan_en]
  set replaced 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_dfrbp(q?)_([12])$} [[$inst getMaster] getName] -> only_q drive]} {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbp${only_q}_$drive] $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable
    incr replaced
  }
  utl::info FLW 10 "Replaced $replaced flops by scan flops."
}

proc scan_port_net {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set iterm ""
    foreach input {CLK A} {
      if {[$cell findITerm $input] ne "NULL"} {
        set iterm [$cell findITerm $input]
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# Chains are stitched by location after global placement. A flop whose Q goes only to
# the D pin of one other flop of its domain (a synchroniser's first stage, for one) is
# kept just ahead of that flop, so its Q still feeds that flop alone and no chain ends on it.
proc stitch_scan_chains {chains_per_domain band_height} {
  set block [ord::get_db_block]
  set band_height [ord::microns_to_dbu $band_height]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  foreach inst $flops {
    set domain([$inst getName]) [clock_root [$inst findITerm CLK]]
    set successor([$inst getName]) ""
    set predecessor([$inst getName]) ""
    if {![dict exists $chains_per_domain $domain([$inst getName])]} {
      utl::error FLW 12 "[$inst getName] is clocked from '$domain([$inst getName])', which has no scan chain."
    }
  }
  foreach inst $flops {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    set next [[$load getInst] getName]
    if {[[$load getMTerm] getName] eq "D" && [info exists domain($next)]
        && $domain($next) eq $domain([$inst getName]) && $next ne [$inst getName]} {
      set successor([$inst getName]) $next
      set predecessor($next) [$inst getName]
    }
  }

  # Runs of glued flops, each placed at its head. Heads come first, and a closed loop of
  # glued flops is opened at whichever member comes up afterwards.
  set heads {}
  foreach inst $flops {
    if {$predecessor([$inst getName]) eq ""} {
      lappend heads $inst
    }
  }
  set units {}
  foreach inst [concat $heads $flops] {
    set head [$inst getName]
    if {[info exists seen($head)]} {
      continue
    }
    set run [list $head]
    set seen($head) 1
    while {$successor([lindex $run end]) ne "" && ![info exists seen($successor([lindex $run end]))]} {
      set next $successor([lindex $run end])
      set seen($next) 1
      lappend run $next
    }
    lassign [$inst getLocation] x y
    lappend units [list $domain($head) $x $y $run]
  }

  set port_index 0
  foreach {root count} $chains_per_domain {
    set members {}
    set total 0
    foreach unit $units {
      lassign $unit unit_domain x y run
      if {$unit_domain ne $root} {
        continue
      }
      # Serpentine order: bands from south to north, alternate bands run west and east
      set band [expr {int($y / $band_height)}]
      set key [expr {$band % 2 ? -$x : $x}]
      lappend members [list $band $key $run]
      incr total [llength $run]
    }
    set members [lsort -integer -index 0 [lsort -real -index 1 $members]]
    set per_chain [expr {int(ceil(double($total) / $count))}]

    set chain {}
    set chain_index 0
    foreach member $members {
      lappend chain {*}[lindex $member 2]
      if {[llength $chain] >= $per_chain && $chain_index < $count - 1} {
        connect_chain $block $port_index $chain
        incr port_index
        incr chain_index
        set chain {}
      }
    }
    connect_chain $block $port_index $chain
    incr port_index
  }
}

proc connect_chain {block index names} {
  set net [scan_port_net $block "scan_in\[$index\]"]
  foreach name $names {
    set inst [$block findInst $name]
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_scan"]
      [$inst findITerm Q] connect $net
    }
  }

  # scan_out stands tied low in the RTL until here
  set output [$block findBTerm "scan_out\[$index\]"]
  set tied [$output getNet]
  $output disconnect
  if {$tied ne "NULL" && [llength [$tied getITerms]] <= 1 && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
  }
  # Output gate
  # The last flop of a chain may have no reset, so scan_out is held low outside test
  # mode, which keeps an unknown off the port after reset.
  set last [$block findInst [lindex $names end]]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "scan_out_gate_$index"]
  lassign [$last getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm X] connect $gated
  $output connect $gated
  utl::info FLW 11 "Chain $index: [llength $names] flops from [lindex $names 0] to [lindex $names end]."

}
