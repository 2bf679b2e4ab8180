# Tie-break ECO, step 1: the revised logic into the base's routed database
# The patch comes from eco/netlist_patch.py. The base's old cones are swept once nothing
# reads them, and new cells are placed globally and legalised into free sites while every
# base cell stays where it is. New flops join the nearest clock leaf with room, and are
# shared out over the scan chains of their clock.
source flow/stage.tcl
source flow/report.tcl
source flow/scan.tcl
read_views
read_db $::env(ECO_BASE)
spare_snapshot
source $::env(ECO_PATCH)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(BUILD)/reports
file mkdir $reports $::env(BUILD)/logs
remove_fillers

# Base cells as they stand
array set base_place {}
foreach inst [$block getInsts] {
  set base_place([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

# A net of the patch: new, one that a base cell drives, a port or a tie
set tie_count 0
set new_ties {}
proc patch_net {kind args} {
  set block [ord::get_db_block]
  switch $kind {
    new {
      return [eco_net [lindex $args 0]]
    }
    db {
      lassign $args name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 60 "The base has no cell $name."
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 61 "$name/$pin drives no net in the base."
      }
      return $net
    }
    port {
      # Every input port drives a buffer beside its pin, which the new cones read too.
      set net [[$block findBTerm [lindex $args 0]] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
          return [[[$iterm getInst] findITerm X] getNet]
        }
      }
      return $net
    }
    const {
      set master [expr {[lindex $args 0] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set pin [expr {[lindex $args 0] ? "L_HI" : "L_LO"}]
      set name eco_tie_$::tie_count
      incr ::tie_count
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      lappend ::new_ties $inst
      set net [odb::dbNet_create $block ${name}_net]
      [$inst findITerm $pin] connect $net
      return $net
    }
  }
}

# New cells
# Synthesis maps the new registers to plain flops; each becomes its scan twin.
set new_cells {}
set new_flops {}
foreach cell $eco_cells {
  lassign $cell name master
  if {[regexp {^sg13g2_dfrbp(q?)_([12])$} $master -> only_q drive]} {
    set master sg13g2_sdfrbp${only_q}_$drive
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 62 "Cannot create $name ($master)."
  }
  lappend new_cells $inst
  if {[string match sg13g2_sdfrbp* $master]} {
    lappend new_flops $inst
  }
}
foreach connection $eco_connections {
  lassign $connection name pin kind
  [[$block findInst $name] findITerm $pin] connect [patch_net $kind {*}[lrange $connection 3 end]]
}

# Endpoints move to the new cones. The nets they leave are where the sweep starts.
set left_nets {}
set changed_nets {}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin kind
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend left_nets $old
    lappend changed_nets [$old getName]
  }
  $iterm disconnect
  $iterm connect [patch_net $kind {*}[lrange $endpoint 3 end]]
}

# Sweep
# A base cell whose outputs nobody reads is removed, with the diodes on its nets, until
# none is left. Only the fan-in of the nets that endpoints left is looked at.
proc readers {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}

set removed {}
set queue $left_nets
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[readers $net] > 0} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isBlock] || [[$driver getMaster] isSequential]
      || [[$driver getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set dead 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [readers [$iterm getNet]] > 0} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  set inputs {}
  set outputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $other
    } else {
      lappend inputs $other
      lappend changed_nets [$other getName]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  foreach other $outputs {
    foreach iterm [$other getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $other
  }
  lappend queue {*}$inputs
}
set removed [lsort -unique $removed]
utl::info FLW 63 "ECO: [llength $new_cells] cells added, [llength $removed] base cells swept."

# Initial places
# Each new cell starts at the middle of the placed cells it connects to, nearest first,
# so that a cone grows out from the registers and pins at its ends.
proc connected_places {inst {largest 64}} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $largest} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell getPlacementStatus] ne "NONE"} {
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
  }
  return [list $xs $ys]
}

set unplaced [concat $new_cells $new_ties]
while {[llength $unplaced]} {
  set placed {}
  set waiting {}
  foreach inst $unplaced {
    lassign [connected_places $inst] xs ys
    if {[llength $xs] == 0} {
      lassign [connected_places $inst 1000000] xs ys
    }
    if {[llength $xs] == 0} {
      lappend waiting $inst
      continue
    }
    lappend placed $inst [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  }
  if {[llength $placed] == 0} {
    utl::error FLW 64 "[llength $waiting] new cells connect to nothing placed."
  }
  foreach {inst x y} $placed {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}

# Base cells locked
set locked {}
foreach inst [$block getInsts] {
  if {[info exists base_place([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Pin-dense tiles closed to new cells
# The placer counts locked cells at the target density, so new cells take about half of
# the room left in every bin, however many pins the base has there. On R9's gated base
# they filled the lane array's logic beside the level select to 27 signal pins per
# 100 um2, and global route left 80 GCells overflowed. Tiles of 20 um whose base cells
# have more than 15 signal pins per 100 um2 are blocked until the new cells are legal.
set tile [expr {20 * [$block getDbUnitsPerMicron]}]
array set tile_pins {}
foreach inst $locked {
  set box [$inst getBBox]
  set key [expr {([$box xMin] + [$box xMax]) / 2 / $tile}],[expr {([$box yMin] + [$box yMax]) / 2 / $tile}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      incr tile_pins($key)
    }
  }
}
set blockages {}
foreach key [array names tile_pins] {
  if {$tile_pins($key) > 60} {
    lassign [split $key ,] i j
    lappend blockages [odb::dbBlockage_create $block [expr {$i * $tile}] [expr {$j * $tile}] \
      [expr {($i + 1) * $tile}] [expr {($j + 1) * $tile}]]
  }
}
utl::info FLW 72 "[llength $blockages] pin-dense tiles closed to new cells."

# Global placement of the new cells
# The middles above only seed it: a cone placed at its neighbours' middles stretches its
# inner cells over the span of its ends.
global_placement -skip_initial_place -density $::env(PLACE_DENSITY)

# Clock leaves
# A new flop takes the leaf net of the nearest base flop whose leaf has fewer than eight
# loads and leads back to the clock that the patched synthesis gave the flop (the free
# clock or one gate's output), and that flop's scan enable. The revision adds no gate, so
# each such clock is already in the base's tree.
proc leaf_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc unit {inst} {
  return [lindex [split [$inst getName] .] 0]
}

# The net that a clock net's buffers and inverters lead back to: a port's net, or the
# output of the first other cell, such as a clock gate
array set root_of {}
proc clock_source {net} {
  set start [$net getName]
  if {[info exists ::root_of($start)]} {
    return $::root_of($start)
  }
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set ::root_of($start) [$net getName]
  return [$net getName]
}

set base_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && [info exists base_place([$inst getName])]} {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne "NULL" && [$clock_net getSigType] eq "CLOCK"} {
      lappend base_flops $inst
    }
  }
}
# The clock that synthesis gave each new register: the free clock or a gate's output
array set register_clock {}
foreach register $eco_registers {
  lassign $register name clock
  set register_clock($name) $clock
}
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  set root $register_clock([$flop getName])
  set best ""
  foreach other $base_flops {
    set clock_net [[$other findITerm CLK] getNet]
    if {[leaf_loads $clock_net] >= 8 || [clock_source $clock_net] ne $root} {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 65 "No clock leaf of $root has room for [$flop getName]."
  }
  [$flop findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$flop findITerm SCE] connect [[$best findITerm SCE] getNet]
  utl::info FLW 66 "[$flop getName] on [[[$best findITerm CLK] getNet] getName] beside [$best getName]"
}

# Scan chains
# The tester's shift time follows the longest chain, so the new flops are shared out over
# the chains of their clock and no chain grows past an even share of that clock's flops.
# Pairs of a new flop and a chain are taken nearest first, by the distance to the chain's
# nearest base flop, and the new flop goes in just ahead of that flop. A flop whose SCD
# is on its own D net (a synchroniser's second stage) takes no new flop ahead of it, so
# that the first stage still feeds it alone.
proc scan_next {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $inst
      }
      # Hold repair leaves buffers and delay cells on some scan paths.
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return ""
}

proc chain_flops {index} {
  set flops {}
  set flop [scan_next [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]]
  while {$flop ne ""} {
    if {[info exists seen($flop)]} {
      utl::error FLW 69 "Scan chain $index loops back to [$flop getName]."
    }
    set seen($flop) 1
    lappend flops $flop
    set flop [scan_next [[$flop findITerm Q] getNet]]
  }
  return $flops
}

proc chain_lengths {} {
  set lengths {}
  for {set index 0} {[[ord::get_db_block] findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    lappend lengths [llength [chain_flops $index]]
  }
  return $lengths
}

set chains {}
set chained 0
set lengths_before {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set flops [chain_flops $index]
  lappend chains $index
  lappend lengths_before [llength $flops]
  incr chained [llength $flops]
  set chain_length($index) [llength $flops]
  set chain_clock($index) [clock_root [[lindex $flops 0] findITerm CLK]]
  set places {}
  foreach flop $flops {
    if {[[$flop findITerm SCD] getNet] ne [[$flop findITerm D] getNet]} {
      lappend places $flop {*}[$flop getLocation]
    }
  }
  set chain_places($index) $places
}
if {$chained != [llength $base_flops]} {
  utl::error FLW 69 "The base's chains hold $chained of its [llength $base_flops] scan flops."
}

set by_clock [dict create]
foreach flop $new_flops {
  dict lappend by_clock [clock_root [$flop findITerm CLK]] $flop
}
set ahead [dict create]
dict for {clock flops} $by_clock {
  set own {}
  set total [llength $flops]
  foreach index $chains {
    if {$chain_clock($index) eq $clock} {
      lappend own $index
      incr total $chain_length($index)
    }
  }
  if {[llength $own] == 0} {
    utl::error FLW 68 "No scan chain runs on $clock."
  }
  set share [expr {($total + [llength $own] - 1) / [llength $own]}]

  set pairs {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    foreach index $own {
      set nearest ""
      foreach {other ox oy} $chain_places($index) {
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $other
          set nearest_distance $distance
        }
      }
      lappend pairs [list $nearest_distance $flop $index $nearest]
    }
  }
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance flop index next
    if {[info exists chain_of($flop)] || $chain_length($index) >= $share} {
      continue
    }
    set chain_of($flop) $index
    incr chain_length($index)
    dict lappend ahead $next [list $distance $flop]
  }
}

# Farthest first, so that each run of new flops closes on the base flop it joins
dict for {next entries} $ahead {
  set chain_in [[$next findITerm SCD] getNet]
  lappend changed_nets [$chain_in getName]
  foreach entry [lsort -integer -decreasing -index 0 $entries] {
    set flop [lindex $entry 1]
    [$flop findITerm SCD] connect $chain_in
    set chain_in [[$flop findITerm Q] getNet]
  }
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect $chain_in
}

set lengths_after [chain_lengths]
if {[tcl::mathop::+ {*}$lengths_after] != $chained + [llength $new_flops]} {
  utl::error FLW 69 "The chains hold [tcl::mathop::+ {*}$lengths_after] scan flops after stitching,\
    not $chained and [llength $new_flops] new ones."
}
foreach index $chains before $lengths_before after $lengths_after {
  utl::info FLW 67 "Scan chain $index on $chain_clock($index): $before flops, [expr {$after - $before}] new, $after in all."
}

# Legal places
detailed_placement -max_displacement {500 100}
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supplies

# Nets to repair and route again: those of new cells, and those that lost a pin to the
# sweep or to an endpoint's move
set nets [dict create]
foreach name $changed_nets {
  if {[$block findNet $name] ne "NULL"} {
    dict set nets $name 1
  }
}
foreach inst [concat $new_cells $new_ties] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set nets [[$iterm getNet] getName] 1
    }
  }
}
set file [open $reports/eco_1_nets.txt w]
puts $file [join [dict keys $nets] "\n"]
close $file

set summary [open $reports/eco_1_netlist.txt w]
puts $summary "cells added [llength $new_cells]"
puts $summary "flops added [llength $new_flops]"
puts $summary "base cells swept [llength $removed]"
puts $summary "endpoints moved [llength $eco_endpoints]"
puts $summary "nets to route again [dict size $nets]"
puts $summary "scan chain lengths before [join $lengths_before { }]"
puts $summary "scan chain lengths after [join $lengths_after { }]"
close $summary
set swept [open $reports/eco_1_swept.txt w]
puts $swept [join $removed "\n"]
close $swept
save_stage eco_1_netlist
