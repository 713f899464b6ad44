# Naos-PPE stand-alone constraints of one mode

source [file join [file dirname [info script]] settings.tcl]
set mode $::env(VIEWS_MODE)
set views $::env(VIEWS_DIR)
set database $::env(FLOW_DIR)/final.odb
set mode_sdc constraints/naos_ppe_$mode.sdc

# Read both corners with their extracted wires
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
puts "Reading $database"
read_db $database
foreach corner {slow fast} {
  read_spef -corner $corner $views/naos_ppe_$corner.spef
}

# Read the mode's constraints with the trees built
# The port budgets then count from the register pin nearest the mean clock arrival at both corners.
puts "Reading $mode_sdc, measuring the mean clock arrivals"
set ::clock_tree_built 1
read_sdc $mode_sdc

# Write the constraints as the timer holds them
file mkdir $views/work
set written $views/work/naos_ppe_$mode.sdc
write_sdc -no_timestamp -digits 4 $written
set stream [open $written]
set text [read $stream]
close $stream

# Check that the file stands alone
set problems [standalone_problems $text]
if {[llength $problems]} {
  fail "$written contains [join $problems {, }]"
}

# Add the title line
set output $views/naos_ppe_$mode.sdc
set stream [open $output w]
puts $stream "# Naos-PPE $mode mode, written by scripts/views/write_sdc.tcl from $mode_sdc on $database"
puts -nonewline $stream $text
close $stream
set references [regexp -all -- {-reference_pin} $text]
note "SDC $mode [file tail $output]: [llength [split $text \n]] lines, $references delays from a reference pin,\
no source, variable or sign-off file"
