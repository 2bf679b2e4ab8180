# Distance from each clock gate to the middle of the flops that it clocks, on a database
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Flops below a net, through the tree's buffers and inverters
proc flops_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set output [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[flops_below [$output getNet]]
      }
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

set distances {}
foreach gate [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} {
    continue
  }
  set flops [flops_below [[$gate findITerm GCLK] getNet]]
  if {![llength $flops]} {
    puts "[$gate getName]: clocks no flop"
    continue
  }
  set sx 0
  set sy 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    incr sx $x
    incr sy $y
  }
  lassign [$gate getLocation] gx gy
  set distance [ord::dbu_to_microns [expr {abs($gx - $sx / [llength $flops]) + abs($gy - $sy / [llength $flops])}]]
  lappend distances [list $distance [$gate getName] [llength $flops]]
}
set distances [lsort -real -index 0 $distances]
foreach entry [lrange $distances end-7 end] {
  puts [format "  %.1f um  %s  %d flops" {*}$entry]
}
set count [llength $distances]
puts [format "%d gates; distance to the middle of their flops: median %.1f um, largest %.1f um (%s, %d flops)" \
  $count [lindex $distances [expr {$count / 2}] 0] [lindex $distances end 0] [lindex $distances end 1] [lindex $distances end 2]]
