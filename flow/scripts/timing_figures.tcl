# Naos-PPE slack figures

# Report worst slack, total negative slack and failing endpoints for setup and hold at each corner
# Recovery and removal count with setup and hold. With both corners in one session, paths into and
# out of clk_cfg are off by up to 0.2 ns, because a generated clock gets one source latency for
# both corners; the one-corner reports are the ones to judge those by.
proc report_slack_figures {label {file ""} {corners {slow fast}}} {
  set lines [list "Slack $label"]
  foreach corner $corners {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0]
      set total 0.0
      foreach path $paths {
        set total [expr {$total + [$path slack]}]
      }
      set worst [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack]
      set worst_slack [expr {[llength $worst] ? [sta::time_sta_ui [[lindex $worst 0] slack]] : "none"}]
      lappend lines [format "%-5s %-5s WNS %8.3f ns  TNS %10.3f ns  failing endpoints %6d" $corner $check \
        $worst_slack [sta::time_sta_ui $total] [llength $paths]]
    }
  }
  foreach line $lines {
    puts $line
  }
  if {$file ne ""} {
    set stream [open $file w]
    puts $stream [join $lines \n]
    close $stream
  }
}
