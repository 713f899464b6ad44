# Power of every cell in one activity window

source [file join [file dirname [info script]] power_window.tcl]

set scene [sta::cmd_scene]
set block [ord::get_db_block]

# Drop the escapes that the database keeps in instance names
proc plain_name {name} {
  string map {\\ {}} $name
}

# Write the power of every leaf instance
set out [open $::env(POWER_INSTANCES) w]
set count 0
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  lassign [sta::instance_power $inst $scene] internal switching leakage
  puts $out [format "%s\t%s\t%.6e\t%.6e\t%.6e" [plain_name [$db_inst getName]] \
    [[$db_inst getMaster] getName] $internal $switching $leakage]
  incr count
}
close $out
puts "POWER_INSTANCES $count"

# Describe the design once, in the first window's session
if {[info exists ::env(POWER_STRUCTURE)]} {
  # Write the connections, pin loads, net loads and clock edges
  # Nets come from the database, which is flat, and each net's loads are read from STA through its
  # driver pin, so that wire and pin capacitance are those of the whole net.
  set out [open $::env(POWER_STRUCTURE) w]
  foreach inst [sta::network_leaf_instances] {
    set db_inst [sta::sta_to_db_inst $inst]
    set name [plain_name [$db_inst getName]]
    puts $out "I\t$name\t[[$db_inst getMaster] getName]\t[[$db_inst getMaster] isBlock]"
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      set port [$pin liberty_port]
      if {$port eq "NULL" || [$port is_pwr_gnd]} continue
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net_name -
      } else {
        set net_name [$net getName]
      }
      set direction [expr {[$pin is_driver] ? "out" : "in"}]

      # Read the edge at the clock pins too
      set edge -
      if {$direction eq "in" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set edge [format %.4e [get_property $pin slew_max]]
      }
      puts $out [format "P\t%s\t%s\t%s\t%.6e\t%s\t%s" $name [[$iterm getMTerm] getName] $direction \
        [$port capacitance $scene max] $net_name $edge]
      if {$direction eq "out" && $net ne "NULL"} {
        set sta_net [$pin net]
        if {$sta_net ne "NULL"} {
          puts $out [format "N\t%s\t%s\t%.6e\t%.6e" $net_name [$net getSigType] \
            [$sta_net wire_capacitance $scene max] [$sta_net pin_capacitance $scene max]]
        }
      }
    }
    $pins finish
  }

  # Write the ports
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    puts $out "B\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
  }

  # Write the register and SRAM clock pins
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    puts $out "R\t[plain_name [[$iterm getInst] getName]]\t[[$iterm getMTerm] getName]"
  }

  close $out
}

puts "POWER_BREAKDOWN_DONE"
