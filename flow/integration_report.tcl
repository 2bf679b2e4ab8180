# Tillite-MVR figures for the integration notes, at one corner
# Reads the final database, the sign-off run's extraction of CORNER and the SDC named by
# SDC (the hand-off SDC of a mode, which stands alone, or the project's own), with that
# corner's views alone, as the hand-off timing models are written. It prints the worst
# setup and hold path of each port group, which binds the group's budget and lets the two
# SDCs be compared, and, with the project's SDC, each clock's insertion delay over every
# register and SRAM clock pin. It judges nothing: the clock check under tests/ holds the
# skew to its bound.
source flow/corner.tcl
set corner $::env(CORNER)
read_corner_views $corner
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set groups {
  west_inputs     {luma_valid luma_data[*] luma_tag[*] bvec_valid bvec_data[*]}
  west_outputs    {luma_ready bvec_ready}
  east_inputs     {pvec_ready}
  east_outputs    {pvec_valid pvec_data[*]}
  control_inputs  {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*]
                   s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*]
                   s_axi_rready}
  control_outputs {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                   s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}
}
set listed 0
foreach {name patterns} $groups {
  set ports {}
  foreach pattern $patterns {
    set found [get_ports -quiet $pattern]
    if {[llength $found] == 0} { error "port pattern $pattern matches no port" }
    lappend ports {*}$found
  }
  incr listed [llength $ports]
  foreach check {max min} {
    if {[string match *inputs $name]} {
      set paths [find_timing_paths -from $ports -path_delay $check -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $ports -path_delay $check -group_path_count 1]
    }
    if {[llength $paths] == 0} { error "no $check path for $name" }
    foreach path $paths {
      puts [format "%-5s %-16s %-5s %3d ports  slack %7.3f ns  %s -> %s" $corner $name \
        [expr {$check eq "max" ? "setup" : "hold"}] [llength $ports] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
puts "$listed functional signal ports in the groups"

# Insertion delay, where the SDC brought sign-off's clock helper
if {[namespace exists ::clock_arrival]} {
  set latencies [::clock_arrival::latencies]
  foreach clock {clk aclk} {
    if {![dict exists $latencies $clock]} { error "$clock reaches no register" }
    set arrivals {}
    dict for {pin corners} [dict get $latencies $clock] {
      if {[dict size $corners] != 1} { error "[get_full_name $pin]: [dict size $corners] arrivals" }
      dict for {name time} $corners { lappend arrivals [sta::time_sta_ui $time] }
    }
    set least [tcl::mathfunc::min {*}$arrivals]
    set most [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "%-5s %-4s %5d sinks  insertion %.3f to %.3f ns  mean %.3f ns  spread %.3f ns" \
      $corner $clock [llength $arrivals] $least $most $mean [expr {$most - $least}]]
  }
}
