# Naos-PPE antenna diodes at the SRAM pins
# check_antennas judges the routed wires with the areas that the SRAM LEFs give on each pin's layer,
# Metal2; it sees neither the macro's own metal nor the layer on which a gate or driver inside the
# macro joins the pin. A driver or diode protects a gate only from the metal that joins them, so a
# net across an SRAM's edge can break the technology LEF's cumulative ratio of 200 in the GDS while
# check_antennas passes: behind an input, the SRAM's own wire takes up to 41% of the limit, and a
# gate that an SRAM output drives can carry the whole route above the layer that joins the driver.
# The sign-off command measures this on the GDS with a stricter copy of the kit's antenna deck
# ([decks] own in signoff/naos_ppe.toml).
# place_macro_diodes puts an sg13g2_antennanp on the net beside each SRAM input pin and beside each
# standard-cell input that an SRAM output drives, one diode for each such pin, on the free sites
# nearest to it and within macro_diode_reach um. The SRAM inputs but the clock pins get theirs
# before global placement; the clock pins and the gates get theirs at global route. The repair
# after routing, the hold stage and the setup stage give one to any such pin that their edits leave
# without one, and check_macro_diodes stops the global route and final stages if any such pin has
# none.

set ::macro_diode_master sg13g2_antennanp
# The SRAMs' clock pins get their diodes once the trees are built: the tree builder's latency
# balancing stops with a segmentation fault on a clock net that holds a diode.
set ::macro_diode_clock_pins {A_CLK B_CLK}
# Reach from the pin to the diode's pin, Manhattan: the rows stop 10 um from an SRAM's edge, and
# the rows beside its pins hold the registers and drivers of its nets.
set ::macro_diode_reach 40.0

# Centre of a pin's shapes, in database units
proc macro_diode_point {iterm} {
  set box [$iterm getBBox]
  list [$box xCenter] [$box yCenter]
}

# Every pin that needs a diode beside it: {net x y name kind} with x and y in database units, and
# kind input (an SRAM input), clock (an SRAM clock pin) or output (a gate that an SRAM output
# drives)
proc macro_diode_targets {} {
  set targets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set io [[$iterm getMTerm] getIoType]
      if {$io eq "INPUT"} {
        set kind [expr {[[$iterm getMTerm] getName] in $::macro_diode_clock_pins ? "clock" : "input"}]
        lappend targets [list $net {*}[macro_diode_point $iterm] \
          "[$inst getName]/[[$iterm getMTerm] getName]" $kind]
      } elseif {$io eq "OUTPUT"} {
        foreach sink [$net getITerms] {
          if {![$sink isInputSignal]} continue
          set sink_inst [$sink getInst]
          set master [$sink_inst getMaster]
          if {[$master isBlock] || [$master getName] eq $::macro_diode_master || ![$sink_inst isPlaced]} continue
          lappend targets [list $net {*}[macro_diode_point $sink] \
            "[$sink_inst getName]/[[$sink getMTerm] getName]" output]
        }
      } else {
        error "[$inst getName]/[[$iterm getMTerm] getName] is neither input nor output"
      }
    }
  }
  return $targets
}

# Distance in um from each target to a diode of its own on its net, or -1 where it has none in
# reach. A diode serves one target: the nearest pairs are taken first, and a target left without
# one then takes a diode from a target that has another in reach (augmenting paths), so that as
# many targets as possible have one. ::macro_diode_used then holds the names of the diodes that
# serve one.
proc macro_diode_assign {targets} {
  set ::macro_diode_used {}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set by_net {}
  set index 0
  foreach target $targets {
    dict lappend by_net [[lindex $target 0] getName] $index
    incr index
  }
  set distances [lrepeat [llength $targets] -1]
  dict for {name indices} $by_net {
    set net [lindex $targets [lindex $indices 0] 0]
    set diodes {}
    set names {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $::macro_diode_master} {
        lappend diodes [macro_diode_point $iterm]
        lappend names [[$iterm getInst] getName]
      }
    }
    if {![llength $diodes]} continue
    set pairs {}
    set ::macro_diode_reachable {}
    foreach i $indices {
      lassign [lindex $targets $i] - x y
      set d 0
      set near {}
      foreach point $diodes {
        lassign $point dx dy
        set distance [expr {double(abs($dx - $x) + abs($dy - $y)) / $dbu}]
        if {$distance <= $::macro_diode_reach} {
          lappend pairs [list $distance $i $d]
          lappend near [list $distance $d]
        }
        incr d
      }
      dict set ::macro_diode_reachable $i [lmap pair [lsort -real -index 0 $near] {lindex $pair 1}]
    }
    set ::macro_diode_target_of {}
    set ::macro_diode_of {}
    foreach pair [lsort -real -index 0 $pairs] {
      lassign $pair distance i d
      if {[dict exists $::macro_diode_of $i] || [dict exists $::macro_diode_target_of $d]} continue
      dict set ::macro_diode_of $i $d
      dict set ::macro_diode_target_of $d $i
    }
    foreach i $indices {
      if {[dict exists $::macro_diode_of $i]} continue
      set ::macro_diode_visited {}
      macro_diode_augment $i
    }
    dict for {i d} $::macro_diode_of {
      lassign [lindex $targets $i] - x y
      lassign [lindex $diodes $d] dx dy
      lset distances $i [expr {double(abs($dx - $x) + abs($dy - $y)) / $dbu}]
      dict set ::macro_diode_used [lindex $names $d] 1
    }
  }
  return $distances
}

# One augmenting path from target i, over the diodes in reach of each target
proc macro_diode_augment {i} {
  foreach d [dict get $::macro_diode_reachable $i] {
    if {[dict exists $::macro_diode_visited $d]} continue
    dict set ::macro_diode_visited $d 1
    if {![dict exists $::macro_diode_target_of $d] || [macro_diode_augment [dict get $::macro_diode_target_of $d]]} {
      dict set ::macro_diode_of $i $d
      dict set ::macro_diode_target_of $d $i
      return 1
    }
  }
  return 0
}

# Free sites of every row, as a string of 0 (free) and 1 (taken) a site, keyed by the row's y
# Sites count from x = 0; every row of the core starts on that grid. Hard placement blockages
# take their sites; the soft one over the back channel does not.
proc macro_diode_free_sites {} {
  set block [ord::get_db_block]
  set site_width 0
  set width [[$block getDieArea] xMax]
  set rows {}
  foreach row [$block getRows] {
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] x y
    if {$x % $site_width} {
      error "row [$row getName] starts off the site grid"
    }
    set count [expr {$width / $site_width + 1}]
    if {![dict exists $rows $y]} {
      dict set rows $y [list [string repeat 1 $count] [$row getOrient]]
    }
    lassign [dict get $rows $y] sites orient
    set first [expr {$x / $site_width}]
    set sites [string replace $sites $first [expr {$first + [$row getSiteCount] - 1}] \
      [string repeat 0 [$row getSiteCount]]]
    dict set rows $y [list $sites $orient]
  }
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set ys [lsort -integer [dict keys $rows]]
  set height [expr {[lindex $ys 1] - [lindex $ys 0]}]
  foreach box $taken {
    lassign $box x0 y0 x1 y1
    set first [expr {$x0 / $site_width}]
    set last [expr {($x1 + $site_width - 1) / $site_width - 1}]
    set bottom [lindex $ys 0]
    for {set y [expr {$bottom + max(0, ($y0 - $bottom) / $height) * $height}]} {$y < $y1} {incr y $height} {
      if {$y + $height <= $y0 || ![dict exists $rows $y]} continue
      lassign [dict get $rows $y] sites orient
      dict set rows $y [list [string replace $sites $first $last [string repeat 1 [expr {$last - $first + 1}]]] \
        $orient]
    }
  }
  return [list $site_width $height $rows]
}

# Put a diode beside each target of the given kinds without one of its own in reach, named
# <prefix>_<n>, on the free sites nearest to the pin; returns the new cells. The cells are placed
# legally with the given status: the caller connects their supplies and routes their nets.
proc place_macro_diodes {prefix {status PLACED} {kinds {input clock output}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::macro_diode_master]
  if {$master eq "NULL"} {
    error "no $::macro_diode_master in the libraries"
  }
  set targets [macro_diode_targets]
  set needed {}
  foreach target $targets distance [macro_diode_assign $targets] {
    if {$distance < 0 && [lindex $target 4] in $kinds} {
      lappend needed $target
    }
  }

  # A repair that moves an SRAM pin to a new net, or a tie split, leaves the pin's diode beside it
  # on the old net: such a diode, serving no pin, goes back to the nearest pin in reach that has
  # none
  set grid [expr {round($::macro_diode_reach * $dbu)}]
  set spare {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::macro_diode_master || ![string match sram_diode_* [$inst getName]]
        || [dict exists $::macro_diode_used [$inst getName]]} continue
    set iterm [$inst findITerm A]
    lassign [macro_diode_point $iterm] dx dy
    dict lappend spare "[expr {$dx / $grid}] [expr {$dy / $grid}]" [list $iterm $dx $dy]
  }
  set moved 0
  set left {}
  foreach target $needed {
    lassign $target net x y name
    set best {}
    set gx [expr {$x / $grid}]
    set gy [expr {$y / $grid}]
    foreach cx [list [expr {$gx - 1}] $gx [expr {$gx + 1}]] {
      foreach cy [list [expr {$gy - 1}] $gy [expr {$gy + 1}]] {
        if {![dict exists $spare "$cx $cy"]} continue
        set k 0
        foreach entry [dict get $spare "$cx $cy"] {
          lassign $entry iterm dx dy
          set distance [expr {abs($dx - $x) + abs($dy - $y)}]
          if {$iterm ne "" && $distance <= $grid && ($best eq "" || $distance < [lindex $best 0])} {
            set best [list $distance "$cx $cy" $k $iterm]
          }
          incr k
        }
      }
    }
    if {$best eq ""} {
      lappend left $target
      continue
    }
    lassign $best - cell k iterm
    dict set spare $cell [lreplace [dict get $spare $cell] $k $k [list "" 0 0]]
    $iterm disconnect
    $iterm connect $net
    incr moved
  }
  set needed $left
  if {![llength $needed]} {
    puts "SRAM pin diodes ($prefix): [llength $targets] pins, $moved diodes moved back to their pins' nets, no new diode"
    return {}
  }
  set added [macro_diode_put $prefix $status [lmap target $needed {lrange $target 0 3}]]
  puts "SRAM pin diodes ($prefix): [llength $targets] pins, $moved diodes moved back to their pins' nets,\
    [llength $added] new diodes"
  return $added
}

# Put a diode on each {net x y name} of points, on the free sites nearest to (x, y) in database
# units and within reach of it, named <prefix>_<n>, with the given placement status; returns the
# new cells
proc macro_diode_put {prefix status points} {
  if {![llength $points]} {
    return {}
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::macro_diode_master]
  if {$master eq "NULL"} {
    error "no $::macro_diode_master in the libraries"
  }
  lassign [macro_diode_free_sites] site_width height rows
  set ys [lsort -integer [dict keys $rows]]
  set span [expr {[$master getWidth] / $site_width}]
  set free [string repeat 0 $span]
  # The search measures to the diode's centre, and the check to its pin, up to 1 um away
  set reach [expr {round(($::macro_diode_reach - 2.0) * $dbu)}]
  set added {}
  set index 0
  foreach point $points {
    lassign $point net x y name
    # Nearest run of free sites, with the diode's centre taken as its pin
    set best {}
    foreach row_y $ys {
      set dy [expr {abs($row_y + $height / 2 - $y)}]
      if {$dy > $reach} continue
      set sites [lindex [dict get $rows $row_y] 0]
      set centre [expr {($x - [$master getWidth] / 2) / $site_width}]
      foreach site [list [string first $free $sites [expr {max(0, $centre)}]] \
          [string last $free $sites [expr {$centre + $span - 1}]]] {
        if {$site < 0} continue
        set dx [expr {abs($site * $site_width + [$master getWidth] / 2 - $x)}]
        if {$dx + $dy <= $reach && ($best eq "" || $dx + $dy < [lindex $best 0])} {
          set best [list [expr {$dx + $dy}] $row_y $site]
        }
      }
    }
    if {$best eq ""} {
      error "no free sites within $::macro_diode_reach um of $name for its diode"
    }
    lassign $best - row_y site
    lassign [dict get $rows $row_y] sites orient
    dict set rows $row_y [list [string replace $sites $site [expr {$site + $span - 1}] \
      [string repeat 1 $span]] $orient]
    while {[$block findInst ${prefix}_[incr index]] ne "NULL"} {}
    set inst [odb::dbInst_create $block $master ${prefix}_$index]
    if {$inst eq "NULL"} {
      error "cannot make ${prefix}_$index"
    }
    $inst setOrient $orient
    $inst setLocation [expr {$site * $site_width}] $row_y
    $inst setPlacementStatus $status
    [$inst findITerm A] connect $net
    lappend added $inst
  }
  return $added
}

# Report every target's nearest diode, and stop if one has none in reach
proc check_macro_diodes {report} {
  set stream [open $report w]
  puts $stream "# pin\tnet\tdistance to its own diode on the net (um), reach $::macro_diode_reach um"
  set missing {}
  set worst 0.0
  set targets [macro_diode_targets]
  foreach target $targets distance [macro_diode_assign $targets] {
    lassign $target net x y name
    puts $stream [format "%s\t%s\t%s" $name [$net getName] \
      [expr {$distance < 0 ? "none" : [format %.2f $distance]}]]
    if {$distance < 0} {
      lappend missing $name
    } elseif {$distance > $worst} {
      set worst $distance
    }
  }
  close $stream
  puts [format "SRAM pin diodes: %d pins, %d without a diode in reach, farthest diode in reach %.2f um" \
    [llength $targets] [llength $missing] $worst]
  if {[llength $missing]} {
    error "[llength $missing] SRAM pins or gates that an SRAM drives have no diode within\
      $::macro_diode_reach um, first [lrange $missing 0 4]; see $report"
  }
}
