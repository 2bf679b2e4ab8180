# The instance under each antenna marker, with its input pins and their nets
read_db $::env(DATABASE)
set block [ord::get_db_block]

set file [open $::env(MARKERS)]
set markers {}
foreach line [split [string trim [read $file]] "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "marker"} {
    continue
  }
  lappend markers [lindex $fields 0] [ord::microns_to_dbu [lindex $fields 4]] [ord::microns_to_dbu [lindex $fields 5]]
}
close $file

# Fill holds no gate, so it never carries a marker
set found [dict create]
set cells [open $::env(CELLS) w]
puts $cells "marker\tinstance\tmaster\torient\tx\ty\twidth\theight\tpin\tnet"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill_* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach {marker x y} $markers {
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    dict lappend found $marker [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      puts $cells [join [list $marker [$inst getName] [$master getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
        [[$iterm getMTerm] getName] [$net getName]] "\t"]
    }
  }
}
close $cells

foreach {marker x y} $markers {
  if {![dict exists $found $marker]} {
    utl::error FLW 110 "Marker $marker lies in no instance."
  }
  if {[llength [dict get $found $marker]] > 1} {
    utl::error FLW 111 "Marker $marker lies in several instances: [dict get $found $marker]"
  }
}
utl::info FLW 112 "[dict size $found] markers placed on their instances."
