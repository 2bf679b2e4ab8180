# Spare clusters of a final database: mix, ties, outputs, holds, reach and pin access
source flow/stage.tcl
source flow/spares.tcl
read_views
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set work $::env(SPARE_WORK)
file mkdir $work
set reach_limit 150.0
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

# The port behind a net, through buffers, inverters, delay cells and clock gates
proc source_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?lgcp} $master]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
}

# Clusters
array set members {}
foreach inst [spare_cells] {
  if {![regexp {^spare_([0-9]+)_(.+)$} [$inst getName] -> index part]} {
    fail "[$inst getName]: not a spare cell's name"
    continue
  }
  set members($index,$part) $inst
  set clusters($index) 1
}
set indices [lsort -integer [array names clusters]]
if {![llength $indices]} {
  fail "no spare cell in $::env(DATABASE)"
}

set types {}
foreach {type master pins} $spare_mix {
  lappend types $type
}
array set type_count {}
array set type_area {}
set centres {}
foreach index $indices {
  set prefix spare_$index
  set full 1
  foreach {type master pins} $spare_mix {
    if {![info exists members($index,$type)]} {
      fail "$prefix: no $type"
      set full 0
      continue
    }
    set inst $members($index,$type)
    if {[[$inst getMaster] getName] ne $master} {
      fail "[$inst getName] is [[$inst getMaster] getName], not $master"
      set full 0
    }
    incr type_count($type)
    set master_object [$inst getMaster]
    set type_area($type) [expr {[info exists type_area($type)] ? $type_area($type) : 0.0}]
    set type_area($type) [expr {$type_area($type) + [ord::dbu_to_microns [$master_object getWidth]] * [ord::dbu_to_microns [$master_object getHeight]]}]

    # Tied inputs
    foreach {pin level} $pins {
      set net [[$inst findITerm $pin] getNet]
      set tie [driver_of $net]
      set wanted [expr {$level eq "high" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      if {$tie eq "" || [[$tie getMaster] getName] ne $wanted || ![string match ${prefix}_tie_* [$tie getName]]} {
        fail "[$inst getName]/$pin is not on a $level tie of its cluster"
        set full 0
      }
    }

    # Outputs
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$type eq "flop"} {
        continue
      }
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
        set full 0
      }
    }
    if {$type ne "flop" && ![$inst isDoNotTouch]} {
      fail "[$inst getName] is not dont_touch"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      fail "[$inst getName] is [$inst getPlacementStatus], not FIRM"
    }
  }

  # Flop
  if {[info exists members($index,flop)]} {
    set flop $members($index,flop)
    if {[source_port [[$flop findITerm CLK] getNet]] ne "clk"} {
      fail "$prefix: the flop's clock is not from clk"
    }
    if {[source_port [[$flop findITerm SCE] getNet]] ne "scan_en"} {
      fail "$prefix: the flop's shift enable is not from scan_en"
    }
    set chain [[$flop findITerm Q] getNet]
    set scan_loads 0
    if {$chain ne "NULL"} {
      foreach iterm [$chain getITerms] {
        set load [[$iterm getInst] getMaster]
        # An antenna diode that the flow put on the chain net passes no signal
        if {[$iterm isInputSignal] && [$load getName] ne "sg13g2_antennanp"} {
          if {[[$iterm getMTerm] getName] eq "SCD" || [regexp {^sg13g2_(buf|dlygate|and2)} [$load getName]]} {
            incr scan_loads
          } else {
            fail "$prefix: the flop's Q reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName] off the chain"
          }
        }
      }
    }
    if {!$scan_loads} {
      fail "$prefix: the flop is on no scan chain"
    }
  }
  foreach inst [spare_cells] {
    if {[string match ${prefix}_tie_* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ![$net isDoNotTouch]} {
          fail "[$net getName] is not dont_touch"
        }
      }
    }
  }

  # Middle of the cluster
  set sx 0.0
  set sy 0.0
  set count 0
  foreach inst [spare_cells] {
    if {[string match ${prefix}_* [$inst getName]]} {
      set box [$inst getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$full} {
    lappend centres [list $index [expr {$sx / $count}] [expr {$sy / $count}]]
  }
}

# Spare table, compared with the base's where one is given
# A row holds each spare's name, master, place, orientation and the nets on its inputs
# but the scan ones, which the revision's new flops may take into their chains.
proc spare_rows {block} {
  set rows {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set row [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [[$iterm getMTerm] getName] ni {SCD SCE}} {
        lappend row [[$iterm getMTerm] getName]=[$net getName]
      }
    }
    lappend rows [join $row " "]
  }
  return [lsort $rows]
}

set rows [spare_rows $block]
set file [open $work/spares.tsv w]
puts $file [join $rows "\n"]
close $file
if {[info exists ::env(BASE_DATABASE)]} {
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $::env(BASE_DATABASE)
  set base_rows [spare_rows [[$base_db getChip] getBlock]]
  if {![llength $base_rows]} {
    fail "$::env(BASE_DATABASE) holds no spare"
  }
  set missing {}
  foreach row $base_rows {
    if {$row ni $rows} {
      lappend missing $row
      fail "base spare not found as it was: $row"
    }
  }
  set extra {}
  foreach row $rows {
    if {$row ni $base_rows} {
      lappend extra $row
      fail "spare differs from the base: $row"
    }
  }
  set compared "compared with the base's [llength $base_rows] spare cells: [llength $missing] missing or changed, [llength $extra] new or changed"
  puts $compared
}

# Reach
# Every other cell of the core, flow's own fill, diodes and ties aside
set logic 0
set farthest 0.0
set farthest_cell ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    continue
  }
  incr logic
  set box [$inst getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set py [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest inf
  foreach centre $centres {
    lassign $centre index x y
    set nearest [expr {min($nearest, hypot($px - $x, $py - $y))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [list [$inst getName] [expr {$px / $dbu}] [expr {$py / $dbu}]]
  }
}
set farthest [expr {$farthest / $dbu}]
if {$farthest > $reach_limit} {
  fail [format "cell %s at (%.1f, %.1f) is %.1f um from a full cluster, over %.0f um" {*}$farthest_cell $farthest $reach_limit]
}

# Pin access
# The router keeps access points only for pins on a net, so each open spare output gets
# a net of its own in this session, and the router's pin access step runs over the block.
# The holds were judged above and are lifted here, since a held cell takes no new net.
set opened 0
foreach inst [spare_cells] {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] ne "NULL"} {
      continue
    }
    $iterm connect [odb::dbNet_create $block access_[$inst getName]_[[$iterm getMTerm] getName]]
    incr opened
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $::env(THREADS)
pin_access
set access_pins 0
set no_access 0
foreach inst [spare_cells] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    incr access_pins
    if {![llength [$iterm getPrefAccessPoints]]} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] has no access point"
      incr no_access
    }
  }
}

# Report
set core [$block getCoreArea]
set report [open $work/spares.rpt w]
puts $report "database $::env(DATABASE)"
puts $report "clusters [llength $indices], full [llength $centres]"
set spare_total 0
set spare_area 0.0
puts $report [format "%-6s %-18s %6s %10s" type master count "area um2"]
foreach {type master pins} $spare_mix {
  set count [expr {[info exists type_count($type)] ? $type_count($type) : 0}]
  set area [expr {[info exists type_area($type)] ? $type_area($type) : 0.0}]
  puts $report [format "%-6s %-18s %6d %10.1f" $type $master $count $area]
  incr spare_total $count
  set spare_area [expr {$spare_area + $area}]
}
set ties [llength [lsearch -all [lmap inst [spare_cells] {$inst getName}] *_tie_*]]
puts $report [format "spare cells %d (%.1f um2), %.2f%% of %d logic cells; tie cells %d" \
  $spare_total $spare_area [expr {100.0 * $spare_total / $logic}] $logic $ties]

# Regions: thirds of the core from west to east and south to north
array set region_count {}
foreach centre $centres {
  lassign $centre index x y
  set column [lindex {west middle east} [expr {min(2, int(3 * ($x - [$core xMin]) / [$core dx]))}]]
  set row [lindex {south middle north} [expr {min(2, int(3 * ($y - [$core yMin]) / [$core dy]))}]]
  incr region_count($row-$column)
}
puts $report "full clusters by region:"
foreach row {north middle south} {
  puts $report [format "  %-6s %s" $row [join [lmap column {west middle east} {format "%s %2d" $column \
    [expr {[info exists region_count($row-$column)] ? $region_count($row-$column) : 0}]}] ", "]]
}
puts $report "clusters beside named logic (placed first):"
foreach index {0 1 2 3} region {"level select" "fetch and window addresses" "register file" "output packing"} {
  foreach centre $centres {
    if {[lindex $centre 0] == $index} {
      puts $report [format "  spare_%d  %-28s (%.1f, %.1f)" $index $region [expr {[lindex $centre 1] / $dbu}] [expr {[lindex $centre 2] / $dbu}]]
    }
  }
}
puts $report [format "largest distance from a logic cell to a full cluster: %.1f um (%s at %.1f, %.1f), limit %.0f um" \
  $farthest {*}$farthest_cell $reach_limit]
puts $report "spare pins with router access: [expr {$access_pins - $no_access}] of $access_pins ($opened open outputs given a net for the check)"
if {[info exists compared]} {
  puts $report $compared
}
puts $report "failures: [llength $failures]"
foreach failure [lrange $failures 0 49] {
  puts $report "  $failure"
}
close $report
puts [exec cat $work/spares.rpt]
if {[llength $failures]} {
  utl::error FLW 93 "Spare check: [llength $failures] failures."
}
