# Placed design and flow settings against the floorplan and scan targets
source flow/stage.tcl
source flow/scan.tcl
read_views
read_db $::env(PLACED)
set block [ord::get_db_block]

source flow/checks.tcl
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Settings
result [expr {$::env(CORE_UTILIZATION) == 52}] "utilisation target $::env(CORE_UTILIZATION)%, planned 52%"
result [expr {$::env(CORE_ASPECT_RATIO) == 0.5}] "core height over width $::env(CORE_ASPECT_RATIO), planned 0.5"
result [expr {$::env(MACRO_HALO) >= 40}] "macro halo $::env(MACRO_HALO) um, at least 40 um"
result [expr {$::env(SCAN_CHAINS_CLK) == 7 && $::env(SCAN_CHAINS_ACLK) == 1}] \
  "scan chains set to $::env(SCAN_CHAINS_CLK) on clk and $::env(SCAN_CHAINS_ACLK) on aclk, planned 7 and 1"
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
result [expr {$::env(MIN_ROUTING_LAYER) in $signal_layers && $::env(MAX_ROUTING_LAYER) eq "Metal5"}] \
  "signal routing on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), within Metal1 to Metal5"
result [expr {$::env(SUPPLY_PIN_LAYER) eq "TopMetal1"}] "supply pins on $::env(SUPPLY_PIN_LAYER)"

# Outline and utilisation
# Utilisation is every placed cell and macro over the core. The outline was sized at the
# RTL freeze for 52%, rounded to whole sites and rows, and is fixed since. Release 1.1's
# clock gates replaced hold muxes, so the same outline now holds less, and utilisation
# may fall below 52% but not rise above it.
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
result [expr {abs($core_width / $core_height - 2) < 0.02}] \
  [format "core %.1f x %.1f um, 2:1 with the long side west to east" $core_width $core_height]
set die [$block getDieArea]
result [expr {[um [$die dx]] == 2523.84 && [um [$die dy]] == 1273.86}] \
  [format "die %.2f x %.2f um, the 2523.84 x 1273.86 um fixed at the RTL freeze" [um [$die dx]] [um [$die dy]]]
lassign [instance_areas] cell_area macro_area
set utilisation [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
result [expr {$utilisation <= 52.5}] [format "utilisation %.2f%%, at most 52%% and 0.5 points of rounding" $utilisation]

# Macros
set macros {}
set placed_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend placed_cells $inst
  }
}
result [expr {[llength $macros] == 10}] "[llength $macros] macros, 10 planned"
set halo [ord::microns_to_dbu 40]
foreach macro $macros {
  set name [$macro getName]
  set orient [$macro getOrient]
  result [expr {$orient in {R0 MX}}] "$name is $orient, only R0 or MX"

  # Pins face the core: south for R0 at the north edge, north for MX at the south edge
  set box [$macro getBBox]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set pins_north [expr {$orient eq "MX"}]
  if {[regexp {^u_win_(prev|next)_[0-2]\.} $name -> frame]} {
    set edge [expr {$frame eq "prev" ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
    set facing [expr {$frame eq "prev" ? !$pins_north : $pins_north}]
    result [expr {$edge && $facing}] "$name at the [expr {$frame eq "prev" ? "north" : "south"}] edge, pins facing the core"
  } elseif {[regexp {^u_win_(prev|next)_3\.} $name -> frame]} {
    set facing [expr {$frame eq "prev" ? $pins_north : !$pins_north}]
    result [expr {[$box xMax] == [$core xMax] && $facing}] "$name back to back at the east edge"
  } elseif {[regexp {^u_fetch\.u_vec_(even|odd)\.} $name -> parity]} {
    set facing [expr {$parity eq "even" ? $pins_north : !$pins_north}]
    result [expr {[$box xMin] == [$core xMin] && $facing}] "$name back to back at the west edge"
  } else {
    result 0 "$name has no place in the floorplan"
  }

  # Keep-out: no standard cell within the halo
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set inside 0
  foreach inst $placed_cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr inside
    }
  }
  result [expr {$inside == 0}] "$name keeps 40 um clear ($inside cells inside)"
}

# Back-to-back pairs stand one row apart: abutted, the SRAMs' own NWell and Metal2
# shapes at the shared edge break the kit's NW.b and M2.b rules (make macro-joints judges
# the GDS itself).
foreach {upper_pattern lower_pattern} {{^u_win_prev_3\.} {^u_win_next_3\.} {^u_fetch\.u_vec_even\.} {^u_fetch\.u_vec_odd\.}} {
  set upper ""
  set lower ""
  foreach macro $macros {
    if {[regexp $upper_pattern [$macro getName]]} {
      set upper $macro
    } elseif {[regexp $lower_pattern [$macro getName]]} {
      set lower $macro
    }
  }
  if {$upper eq "" || $lower eq ""} {
    result 0 "pair $upper_pattern over $lower_pattern: a macro is missing"
    continue
  }
  set pair_gap [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
  result [expr {abs($pair_gap - 3.78) < 0.001}] \
    [format "%s over %s %.3f um apart, one row (3.78 um) planned" [$upper getName] [$lower getName] $pair_gap]
}

# Pin sides
set die [$block getDieArea]
set north_row_west [$core xMax]
foreach macro $macros {
  if {[regexp {^u_win_prev_[0-2]\.} [$macro getName]]} {
    set north_row_west [expr {min($north_row_west, [[$macro getBBox] xMin])}]
  }
}
set misplaced {}
set high {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(luma|bvec)_} $name]} {
    set side west
  } elseif {[regexp {^pvec_} $name]} {
    set side east
  } elseif {[regexp {^(s_axi_|scan_|clk$|aclk$|rst_n$|aresetn$)} $name]} {
    set side north
  } else {
    set side none
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $signal_layers} {
        lappend high "$name on $layer"
      }
      set on [expr {$side eq "west" ? [$box xMin] == [$die xMin]
        : $side eq "east" ? [$box xMax] == [$die xMax]
        : $side eq "north" ? [$box yMax] == [$die yMax] && [$box xMax] < $north_row_west - $halo : 0}]
      if {!$on} {
        lappend misplaced "$name ($side)"
      }
    }
  }
}
result [expr {[llength $misplaced] == 0}] "pins on their interface's side: [llength $misplaced] misplaced [lrange $misplaced 0 4]"
result [expr {[llength $high] == 0}] "signal pins within Metal1 to Metal5: [llength $high] above [lrange $high 0 4]"

# Supply layers
set top_metal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      if {[[$wire getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
result [expr {$top_metal2 == 0}] "no supply shape on TopMetal2 ($top_metal2 found)"
foreach supply {VDD VSS} {
  set layers {}
  foreach pin [[$block findBTerm $supply] getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  result [expr {[lsort -unique $layers] eq "TopMetal1"}] "$supply block pins on [lsort -unique $layers]"
}

# Scan chains
# Each chain runs from scan_in[k] through SCD and Q to scan_out[k], on one clock, and
# ends on no flop whose Q otherwise feeds a single D pin (a synchroniser's first stage).
set scan_flops {}
foreach inst $placed_cells {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set enable [[$block findBTerm scan_en] getNet]
set off_enable 0
foreach inst $scan_flops {
  if {[[$inst findITerm SCE] getNet] ne $enable} {
    incr off_enable
  }
}
result [expr {$off_enable == 0}] "every scan flop shifts on scan_en ($off_enable do not)"

set chained 0
set chains 0
for {set index 0} {$index < 8} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set output [$block findBTerm "scan_out\[$index\]"]
  set length 0
  set roots {}
  set last ""
  while {$net ne "NULL" && $length <= [llength $scan_flops]} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    incr length
    set last $next
    lappend roots [clock_root [$next findITerm CLK]]
    set net [[$next findITerm Q] getNet]
  }
  # The chain's last Q reaches its port through the gate that scan_mode opens.
  set gate [$block findInst "scan_out_gate_$index"]
  if {$net ne "NULL" && $gate ne "NULL" && [[$gate findITerm A] getNet] eq $net} {
    set net [[$gate findITerm X] getNet]
  }
  set ends [expr {$net ne "NULL" && [lsearch [$net getBTerms] $output] >= 0}]
  set domain [expr {$index < 7 ? "clk" : "aclk"}]
  set roots [lsort -unique $roots]
  set single_d 0
  if {$last ne ""} {
    set loads {}
    foreach iterm [[[$last findITerm Q] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getMTerm] getName]
      }
    }
    set single_d [expr {$loads eq "D"}]
  }
  set ok [expr {$ends && $length > 0 && $roots eq $domain && !$single_d}]
  result $ok "chain $index: $length flops on $roots, ends at scan_out\[$index\]: $ends, ends on a first stage: $single_d"
  incr chained $length
  incr chains $ok
}
result [expr {$chains == 8}] "$chains chains of 8"
result [expr {$chained == [llength $scan_flops]}] "$chained of [llength $scan_flops] scan flops are on a chain"

finish_checks
