# Naos-PPE wire parasitics for the flow's estimates, per corner
#
# The platform's per-layer values (its correlation result) are kept as the base, scaled for each
# corner from the first routed layout: against the sign-off extraction of that layout, the global
# route estimate gave nets of 60 fF and more 1.08 to 1.43 times too little capacitance (median 1.45
# over 200 fF, where the long read paths between the SRAM channels lie) and short nets about 1.4
# times too much. Sign-off then scales the extracted capacitance by 1.12 at the slow corner and
# by 0.88 at the fast one. The slow corner takes 1.3 x 1.12, so that long nets are repaired for
# what sign-off will see; the fast corner takes 0.88 alone, which keeps long nets early for hold.
# Cut resistances stay the platform's: with the kit's 20 ohm a cut, the global route estimate read
# 1.6 to 1.8 times the extracted resistance on nets of every length; with the platform's values it
# read within 0.9 to 1.3 times.

set ::rc_layers {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}
set rc_cuts {Via1 2.0E-3 Via2 2.0E-3 Via3 2.0E-3 Via4 2.0E-3 TopVia1 0.4E-3 TopVia2 0.22E-3}
set ::rc_scale {slow 1.456 fast 0.88}

# Clock nets, which carry the tree's non-default rule (twice the spacing)
# Fitted to run I's extraction of its 274 such nets of 10 fF and more: on Metal3 the platform's
# value reads 1.6 times the extraction and on Metal5 0.76 times, so the clk_cfg gate's net read
# 200 fF at global route in run H (on Metal2 and Metal3) against 117 fF at sign-off. These nets
# take sign-off's corner scales alone, without the long-net factor of the signal nets.
set ::clock_layers {
  Metal2 1.433E-04
  Metal3 1.145E-04
  Metal4 1.426E-04
  Metal5 1.132E-04
}
set ::clock_scale {slow 1.12 fast 0.88}

proc set_layer_caps {layers scales} {
  dict for {name scale} $scales {
    foreach {layer ohms farads} $::rc_layers {
      if {[dict exists $layers $layer]} {
        set farads [dict get $layers $layer]
      }
      set_layer_rc -corner $name -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
    }
  }
}

# Estimate the routed nets, clock nets with their own layer values
# The estimate takes one value for each layer and corner. Clock nets are estimated first and
# written out, the signal nets' values are set again, and the clock nets' estimate is read back.
proc estimate_routed_parasitics {} {
  set spef $::flow_dir/clock_estimate.spef
  set_layer_caps $::clock_layers $::clock_scale
  estimate_parasitics -global_routing -spef_file $spef
  set_layer_caps {} $::rc_scale
  estimate_parasitics -global_routing
  set clock_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      dict set clock_nets [$net getName] 1
    }
  }
  foreach corner [dict keys $::rc_scale] {
    set written [file rootname $spef]_$corner.spef
    set input [open $written]
    set output [open [file rootname $spef]_${corner}_clock.spef w]
    set keep 1
    while {[gets $input line] >= 0} {
      if {[string match {\*D_NET *} $line]} {
        set keep [dict exists $clock_nets [string map {\\ {}} [lindex [split $line] 1]]]
      }
      if {$keep} {
        puts $output $line
      }
    }
    close $input
    close $output
    file delete $written
    read_spef -name $corner -corner $corner [file rootname $spef]_${corner}_clock.spef
  }
  puts "Clock nets estimated with their own layer values: [dict size $clock_nets]"
}

# Estimate clock wires before routing as Metal4
# Routed clock wires have about a quarter of the resistance of the platform's clock wire. With that
# wire the tree builder took the far gates of the gated tree for up to 0.37 ns slower than they came
# out in run I, and delayed the gates near the root to match them, so after routing the near gates
# came last and the far ones first (0.570 ns of skew). Timed with Metal4's values and placement
# parasitics, run I's sinks followed their extracted arrivals within 17 ps (one standard deviation).
dict for {name scale} $::rc_scale {
  foreach {layer ohms farads} $::rc_layers {
    set_layer_rc -corner $name -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
  }
  set_wire_rc -corner $name -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
  set_wire_rc -corner $name -clock -resistance 6.31424E-04 -capacitance [expr {1.66454E-04 * $scale}]
  foreach {cut ohms} $rc_cuts {
    set_layer_rc -corner $name -via $cut -resistance $ohms
  }
}
puts "Wire parasitics: capacitance scaled by $::rc_scale, clock wires estimated as Metal4"
