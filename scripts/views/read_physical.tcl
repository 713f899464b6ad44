# Naos-PPE read-back of the abstract, the power netlist and the timing models

source [file join [file dirname [info script]] settings.tcl]
set views $::env(VIEWS_DIR)
set abstract [expr {[info exists ::env(VIEWS_LEF)] ? $::env(VIEWS_LEF) : "$views/naos_ppe.lef"}]
set netlist [expr {[info exists ::env(VIEWS_PWR_NETLIST)] ? $::env(VIEWS_PWR_NETLIST) : "$views/naos_ppe_pwr.v"}]

# Run one read command and fail on any warning it gives
# The kit's Liberty views are left out of this session: with them loaded, the timer's netlist reader
# warns about every supply pin (STA-0201). The link's note that a cell has no Liberty view (ORD-2011)
# is therefore expected.
proc read_cleanly {args} {
  if {[catch {tee -variable messages $args} result]} {
    fail "$args: $result"
  }
  set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $messages]
  set warnings [lsearch -all -inline -not $warnings {*ORD-2011*}]
  if {[llength $warnings]} {
    fail "$args gave [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

# Read the kit's cells
read_lef $::env(STREAM_TECH_LEF)
read_lef $::env(STREAM_SC_LEF)
foreach lef $::env(STREAM_LEFS) {
  read_lef $lef
}

# Link the power netlist and count its supply connections
puts "Reading $netlist"
read_cleanly read_verilog $netlist
read_cleanly link_design naos_ppe
set block [ord::get_db_block]
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set supply_pins 0
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      incr open_supplies
    }
  }
}
note "Power netlist [file tail $netlist]: [llength [$block getInsts]] instances, [llength $ports] ports,\
$supply_pins supply pins, $open_supplies not on VDD or VSS"
if {$open_supplies || !$supply_pins} {
  fail "the power netlist has $supply_pins supply pins, $open_supplies of them not on VDD or VSS"
}

# Read the abstract
puts "Reading $abstract"
read_cleanly read_lef $abstract
set master [[ord::get_db] findMaster naos_ppe]
if {$master eq "NULL"} {
  fail "$abstract has no macro naos_ppe"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# Count the pins by layer and the supply shapes on TopMetal2
set pins {}
set pin_layers {}
set supply_shapes {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  lappend pins $name
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      dict set layers $layer 1
      if {[$mterm getSigType] in {POWER GROUND} && $layer eq "TopMetal2"} {
        dict incr supply_shapes $name
      }
    }
  }
  if {![dict size $layers]} {
    fail "pin $name of the abstract has no shape"
  }
  foreach layer [dict keys $layers] {
    dict incr pin_layers $layer
  }
}
set pins [lsort $pins]
set obstructions {}
foreach box [$master getObstructions] {
  dict incr obstructions [[$box getTechLayer] getName]
}
note [format "Abstract %s: macro naos_ppe, class %s, %.2f x %.2f um, %d pins" [file tail $abstract] \
  [$master getType] $width $height [llength $pins]]
note "  Pins by layer: [join [lmap {layer count} $pin_layers {string cat $layer " " $count}] {, }]"
note "  Supply pins on TopMetal2:\
[join [lmap {pin count} $supply_shapes {string cat $pin " " $count " rectangles"}] {, }]"
note "  Obstruction rectangles:\
[join [lmap {layer count} $obstructions {string cat $layer " " $count}] {, }]"
if {[lsort [dict keys $supply_shapes]] ne {VDD VSS}} {
  fail "the abstract has supply pins on TopMetal2 for [list [dict keys $supply_shapes]], not VDD and VSS"
}
if {![dict size $obstructions]} {
  fail "the abstract has no obstructions"
}
if {$pins ne $ports} {
  fail "the abstract's pins differ from the netlist's ports: [llength $pins] against [llength $ports]"
}

# Read each timing model and count its arcs
set arc_lists {}
foreach corner {slow fast} {
  set model $views/naos_ppe_$corner.lib
  puts "Reading $model"
  read_cleanly read_liberty $model
  set cell [get_lib_cells -quiet naos_ppe_$corner/naos_ppe]
  if {$cell eq ""} {
    fail "$model has no cell naos_ppe"
  }
  set model_pins {}
  foreach port [get_lib_pins -of_objects $cell] {
    if {![$port is_bus]} {
      lappend model_pins [get_name $port]
    }
  }
  set roles {}
  set arcs {}
  set timed {}
  foreach arc_set [$cell timing_arc_sets] {
    set to [get_name [$arc_set to]]
    set from [$arc_set from]
    set from [expr {$from eq "NULL" ? $to : [get_name $from]}]
    set role [$arc_set role]
    dict incr roles $role
    lappend arcs [list $from $to $role]
    dict set timed $from 1
    dict set timed $to 1
  }
  set untimed [lmap pin [lsort $model_pins] {
    if {[dict exists $timed $pin]} continue
    set pin
  }]
  note "Liberty [file tail $model]: cell naos_ppe, [llength $model_pins] pins, [llength $arcs] arcs\
([join [lmap {role count} $roles {string cat [string tolower $role] " " $count}] {, }])"
  set groups {}
  foreach pin $untimed {
    dict lappend groups [regsub {\[\d+\]$} $pin {}] $pin
  }
  set names [lmap {name bits} $groups {
    expr {[llength $bits] > 1 ? "$name ([llength $bits])" : [lindex $bits 0]}
  }]
  note "  Pins without an arc: [llength $untimed], [join $names {, }]"
  if {[lsort $model_pins] ne $pins} {
    fail "the pins of $model differ from the abstract's"
  }
  if {![dict exists $roles setup] || ![dict exists $roles hold]} {
    fail "$model has no setup or no hold arcs"
  }
  dict set arc_lists $corner [lsort $arcs]
}
if {[dict get $arc_lists slow] ne [dict get $arc_lists fast]} {
  fail "the slow and the fast model have different arcs"
}
