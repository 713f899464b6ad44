# Naos-PPE view settings

# Extraction corners
# The kit's extraction rules are nominal. Sign-off scales capacitance by 1.12 for the slow corner
# and by 0.88 for the fast one, and each via cut gets the kit's resistance.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set via_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set capacitance_scale {slow 1.12 fast 0.88}

# Print a result and add it to the report
proc note {line} {
  puts $line
  set stream [open $::env(VIEWS_REPORT) a]
  puts $stream $line
  close $stream
}

# Stop with a message in the log and the report
proc fail {message} {
  note "FAIL: $message"
  exit 1
}

# List what keeps an SDC text from standing alone
# Names in braces may hold a dollar sign (cfg_request_seen$_DFFE_PN0P_), so braced words are set
# aside before the search for variables.
proc standalone_problems {text} {
  set problems {}
  if {[regexp -line {(^|[;\[])\s*source\s} $text]} {
    lappend problems "a source command"
  }
  foreach word {/opt/signoff ::env clock_tree_built at_mean_arrival expr} {
    if {[string first $word $text] >= 0} {
      lappend problems "the word $word"
    }
  }
  set unbraced $text
  while {[regsub -all {\{[^{}]*\}} $unbraced {} unbraced]} {}
  if {[string first "\$" $unbraced] >= 0} {
    lappend problems "a variable"
  }
  return $problems
}
