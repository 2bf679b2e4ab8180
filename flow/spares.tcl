# Spare cell clusters
# Each cluster holds one of every spare type, with its inputs on tie cells of its own, so
# that a late fix can be wired in metal alone. The flop is a scan flop on the chains, and
# its clock comes from the nearest small clock gate, whose flops it joins:
# - Behind a spare clock gate with its enable tied low, the timer saw a register with no
#   clock in the functional mode, and the chain paths through it went unconstrained.
# - On the free clock, in start 6 of run R13, the 71 spare flops took the base's power on
#   its workload from release 1.1's 77.33 mW to 79.47 mW, over the goal of 78.1: 0.37 mW
#   at their own clock pins, and most of the rest in the leaf buffers and dummy loads
#   that the tree builder added to reach and balance these lone sinks. On the same
#   placement with the flops on small gates, the tree stage had 471 leaf buffers and 435
#   dummy loads, against 505 and 506.
# A gate that clocks at most eight flops drives them without a tree (flow/cts.tcl), so
# the spare flop costs only its pin and a short wire, and only while the gate is open.
# scan_mode holds every gate open, so the chains shift through it. Gates inside the level
# select are left out, since the tie-break ECO changes that logic.
#
# The flop is never dont_touch, because repair must be free to buffer its chain nets and
# to delay its scan input for hold, and a held cell takes no new connection. It is the
# largest scan flop of its kind, so that repair cannot size it up: in run R13 setup repair
# upsized two spare flops of drive 1, and legalisation could not move them back into
# their rows.

# Type, master and the tie of each input
set spare_mix {
  inv   sg13g2_inv_2      {A high}
  buf   sg13g2_buf_2      {A high}
  nand2 sg13g2_nand2_1    {A high B high}
  nor2  sg13g2_nor2_1     {A low B low}
  and2  sg13g2_and2_1     {A high B high}
  or2   sg13g2_or2_1      {A low B low}
  xor2  sg13g2_xor2_1     {A low B low}
  mux2  sg13g2_mux2_1     {A0 low A1 low S low}
  flop  sg13g2_sdfrbpq_2  {D low RESET_B high}
}

# Free sites: points along the middle of every row, one each step, so that any cell that a
# later step places (the tree, timing repair, antenna diodes, an ECO's cells) lies within
# half a step of one
proc free_site_points {step_um} {
  set block [ord::get_db_block]
  set step [expr {round($step_um * [$block getDbUnitsPerMicron])}]
  set points {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
      lappend points [list $x $y]
    }
  }
  return $points
}

proc macro_boxes {halo} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  return $boxes
}

proc box_holding {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return ""
}

# A place over a macro moves to the nearest edge of it that is clear of every macro and
# inside the core, so that the logic along the macro's edge stays covered.
proc clear_of_macros {x y boxes core} {
  set box [box_holding $boxes $x $y]
  if {$box eq ""} {
    return [list $x $y]
  }
  lassign $box x0 y0 x1 y1
  set best ""
  foreach candidate [list [list [expr {$x0 - 1}] $y] [list [expr {$x1 + 1}] $y] \
      [list $x [expr {$y0 - 1}]] [list $x [expr {$y1 + 1}]]] {
    lassign $candidate cx cy
    if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax]
        || [box_holding $boxes $cx $cy] ne ""} {
      continue
    }
    set move [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $move < [lindex $best 0]} {
      set best [list $move $cx $cy]
    }
  }
  if {$best eq ""} {
    return ""
  }
  return [lrange $best 1 2]
}

# Middle of the placed flops whose names match a pattern
proc register_middle {pattern} {
  set sx 0
  set sy 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      incr sx $x
      incr sy $y
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 90 "No placed register matches $pattern."
  }
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# Cluster places
# The named regions get a cluster at the middle of their registers first. The rest start
# on a staggered grid of 240 by 200 um, whose farthest point is 136 um from a node, with
# nodes over a macro moved to its nearest clear edge. Then, while a free site lies more
# than the reach from every cluster, the farthest one gets a cluster of its own. The
# sites, not the cells placed so far, are covered, since the tree, repair and an ECO
# place cells after the clusters are fixed and may use any free site. Sites are taken
# every 5 um along each row, so that no site lies more than 2.5 um beyond the reach.
proc spare_places {regions reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set sites [free_site_points 5]
  set places {}
  foreach pattern $regions {
    lappend places [register_middle $pattern]
  }
  set boxes [macro_boxes [expr {10 * $dbu}]]
  set pitch_x [expr {240 * $dbu}]
  set pitch_y [expr {200 * $dbu}]
  set row 0
  for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
    set offset [expr {$row % 2 ? $pitch_x / 2 : 0}]
    for {set x [expr {[$core xMin] + $pitch_x / 4 + $offset}]} {$x < [$core xMax]} {incr x $pitch_x} {
      set place [clear_of_macros $x $y $boxes $core]
      if {$place ne ""} {
        lappend places $place
      }
    }
    incr row
  }

  set distances {}
  foreach point $sites {
    lassign $point px py
    set nearest inf
    foreach place $places {
      lassign $place x y
      set nearest [expr {min($nearest, hypot($px - $x, $py - $y))}]
    }
    lappend distances $nearest
  }
  set limit [expr {$reach * $dbu}]
  while 1 {
    set farthest 0
    set index -1
    set i 0
    foreach distance $distances {
      if {$distance > $farthest} {
        set farthest $distance
        set index $i
      }
      incr i
    }
    if {$farthest <= $limit} {
      break
    }
    lassign [lindex $sites $index] x y
    lappend places [list $x $y]
    set updated {}
    foreach point $sites distance $distances {
      lassign $point px py
      lappend updated [expr {min($distance, hypot($px - $x, $py - $y))}]
    }
    set distances $updated
  }
  return $places
}

# The clock net of the clock gate nearest to a place that clocks fewer than eight flops,
# outside the level select
proc small_gate_clock {x y} {
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
        || [string match u_select.* [$inst getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set loads 0
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads >= 8} {
      continue
    }
    lassign [$inst getLocation] gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $gated]
    }
  }
  if {$best eq ""} {
    utl::error FLW 94 "No small clock gate for the spare flop at ($x, $y)."
  }
  return [lindex $best 1]
}

# Inserted after global placement, so that the clusters go between placed logic, and
# before the chains are stitched, which take the spare flops in by location.
proc insert_spares {regions reach} {
  global spare_mix
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [scan_port_net $block scan_en]
  set clusters 0
  set held {}
  set held_nets {}
  foreach place [spare_places $regions $reach] {
    lassign $place x y
    set prefix spare_$clusters

    # Ties: one high, and low ones of at most TIE_MAX_FANOUT pins each
    set ties {}
    set high [odb::dbNet_create $block ${prefix}_high]
    set tie_nets [list $high]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${prefix}_tie_high]
    [$tie findITerm L_HI] connect $high
    lappend ties $tie
    set low ""
    set low_pins $::env(TIE_MAX_FANOUT)
    set low_count 0
    set cells $ties
    foreach {type master pins} $spare_mix {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$type]
      foreach {pin level} $pins {
        if {$level eq "high"} {
          set net $high
        } else {
          if {$low_pins == $::env(TIE_MAX_FANOUT)} {
            set low [odb::dbNet_create $block ${prefix}_low_$low_count]
            lappend tie_nets $low
            set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${prefix}_tie_low_$low_count]
            [$tie findITerm L_LO] connect $low
            lappend cells $tie
            incr low_count
            set low_pins 0
          }
          set net $low
          incr low_pins
        }
        [$inst findITerm $pin] connect $net
      }
      lappend cells $inst
    }
    if {[llength [$high getITerms]] > $::env(TIE_MAX_FANOUT) + 1} {
      utl::error FLW 91 "$prefix: its high tie drives more than $::env(TIE_MAX_FANOUT) pins."
    }

    # Flop
    set flop [$block findInst ${prefix}_flop]
    [$flop findITerm CLK] connect [small_gate_clock $x $y]
    [$flop findITerm SCE] connect $scan_enable

    # Two rows about the cluster's place, the flop above the rest, so that the middle of the
    # cells' centres, from which the reach is measured, falls on the place; the legaliser
    # then finds them sites
    set row_height [[$flop getMaster] getHeight]
    set centres 0
    set width 0
    set lower 0
    foreach inst $cells {
      if {$inst ne $flop} {
        set cell_width [[$inst getMaster] getWidth]
        incr centres [expr {$width + $cell_width / 2}]
        incr width $cell_width
        incr lower
      }
    }
    set cx [expr {$x - $centres / $lower}]
    set cy [expr {$y - $row_height / 2}]
    foreach inst $cells {
      if {$inst eq $flop} {
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$cy + $row_height}]
      } else {
        $inst setLocation $cx $cy
        incr cx [[$inst getMaster] getWidth]
      }
      $inst setPlacementStatus PLACED
    }

    foreach inst $cells {
      if {$inst ne $flop} {
        lappend held $inst
      }
    }
    lappend held_nets {*}$tie_nets
    incr clusters
  }

  # Repair leaves the spare logic and ties alone. Supplies go on first, since a held cell
  # takes no new connection.
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  foreach net $held_nets {
    $net setDoNotTouch 1
  }
  utl::info FLW 92 "Spares: $clusters clusters of [expr {[llength $spare_mix] / 3}] cells."
}

# Every spare cell, by name
proc spare_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Fixed from legalisation on
proc fix_spares {} {
  foreach inst [spare_cells] {
    $inst setPlacementStatus FIRM
  }
}
