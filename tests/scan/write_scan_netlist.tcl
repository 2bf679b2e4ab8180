# Netlist and scan chain lengths of a database, for the scan shift testbench
set database build/tillite_mvr/6_final.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
set work $::env(SCAN_WORK)
file mkdir $work

read_db $database
set block [ord::get_db_block]
write_verilog $work/netlist.v

# A buffer, inverter or delay cell passes a scan bit on, and is followed through, as does
# the gate that holds scan_out low outside test mode (scan_mode is 1 while shifting).
proc is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![$master isSequential]}]
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

# Scan flops whose SCD the net reaches, and output ports, through repeaters
proc scan_loads {net} {
  set flops {}
  set ports {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop $inst]} {
        lappend flops $inst
      } elseif {[is_repeater [$inst getMaster]] || [string match scan_out_gate_* [$inst getName]]} {
        foreach output [$inst getITerms] {
          if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $flops $ports]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}

# Chains
# Each chain is followed from its scan_in port along SCD and Q. The testbench, not this
# script, decides whether the chain works, so a chain that stops early or branches is
# written as far as it goes.
set lengths {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set ends ""
  array unset visited
  while {$net ne "NULL"} {
    lassign [scan_loads $net] flops ends
    if {[llength $flops] != 1} {
      if {[llength $flops] > 1} {
        puts "chain $index branches after $length flops into [llength $flops] scan inputs"
      }
      break
    }
    set flop [lindex $flops 0]
    if {[info exists visited([$flop getName])]} {
      puts "chain $index loops back to [$flop getName] after $length flops"
      break
    }
    set visited([$flop getName]) 1
    incr length
    set net [[$flop findITerm Q] getNet]
    set ends ""
  }
  puts "chain $index: $length flops from scan_in\[$index\] to [expr {$ends eq "" ? "no port" : [join $ends ", "]}]"
  lappend lengths $length
}

set header [open $work/chains.svh w]
puts $header "localparam int CHAIN_COUNT = [llength $lengths];"
puts $header "localparam int SCAN_FLOPS = $scan_flops;"
puts $header "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
close $header
puts "$scan_flops scan flops in $database"
