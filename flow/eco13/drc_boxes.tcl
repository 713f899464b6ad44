# The detailed router's design-rule checker on boxes around the ECO's new wires, in a session of its own
# DRC_ODB: database; DRC_BOXES: file of boxes in database units, one "x1 y1 x2 y2" a line; DRC_REPORT: markers

read_db $::env(DRC_ODB)
set stream [open $::env(DRC_BOXES)]
set boxes [lsearch -all -inline -not -exact [split [read $stream] \n] ""]
close $stream
set report $::env(DRC_REPORT)
set out [open $report w]
close $out
set number 0
foreach box $boxes {
  incr number
  set part $report.$number
  drt::check_drc -box $box -output_file $part
  set in [open $part]
  set text [read $in]
  close $in
  set out [open $report a]
  puts -nonewline $out $text
  close $out
  file delete $part
}
set out [open $report a]
puts $out "END $number boxes"
close $out
