# Port register clock procedures

proc is_port_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

# Find the register clock pins on port paths
# Ports held constant in every mode are left out, since their fanout reaches every scan flop.
proc port_register_pins {held} {
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [is_port_register [$iterm getInst]]} {
      dict set clock_pins [[$iterm getInst] getName] $pin
    }
  }
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $held} {
      lappend inputs $port
    }
  }
  set found [dict create]
  set ends [concat [get_fanout -from $inputs -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]]
  foreach pin $ends {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set name [[$iterm getInst] getName]
    if {[dict exists $clock_pins $name]} {
      dict set found [dict get $clock_pins $name] 1
    }
  }
  return $found
}

# Measure every register's arrival and each clock's mean
# The arrivals come from the same measurement that places the port budgets, in ps, as
# {clock {corner {mean value pins {pin value}}}}.
proc register_arrivals {} {
  set result [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict set result $clock $corner pins $pin [sta::time_sta_ui $time]
      }
    }
  }
  dict for {clock corners} $result {
    dict for {corner entry} $corners {
      set values [dict values [dict get $entry pins]]
      dict set result $clock $corner mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  return $result
}

# Take the offset from the mean at whichever corner is farther off
proc worst_offset {arrivals clock pin corners} {
  set worst 0.0
  foreach corner $corners {
    set offset [expr {[dict get $arrivals $clock $corner pins $pin] - [dict get $arrivals $clock $corner mean]}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

proc pin_slew {pin corner} {
  set scenes [list [sta::find_scene $corner]]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set value [$vertex slew_scenes_string $edge $scenes max 0 3]
      if {[string is double -strict $value]} {
        set worst [expr {max($worst, $value)}]
      }
    }
  }
  return $worst
}

proc iterm_pin {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Estimate the typical-corner slew from the slow and fast ones
# In the clock buffers' tables (BUFx4 to BUFx16f, LVT and RVT) the typical slew lies 0.64
# to 0.68 of the way from the slow slew to the fast one, and a wire's share of the slew is
# the same at every corner because the kit has one set of extraction rules. Taking 0.6 of
# the way covers both parts and errs high.
proc typical_slew {pin slow fast} {
  set slow_slew [pin_slew $pin $slow]
  set fast_slew [pin_slew $pin $fast]
  return [expr {$slow_slew - 0.6 * max(0.0, $slow_slew - $fast_slew)}]
}

# Find a net's worst clock-pin slew at each corner and at the typical estimate
proc leaf_slews {net slow fast} {
  set worst [dict create $slow 0.0 $fast 0.0 typical 0.0]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [iterm_pin $iterm]
    foreach corner [list $slow $fast] {
      dict set worst $corner [expr {max([dict get $worst $corner], [pin_slew $pin $corner])}]
    }
    dict set worst typical [expr {max([dict get $worst typical], [typical_slew $pin $slow $fast])}]
  }
  return $worst
}

proc point_of {object} {
  set box [$object getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance_between {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_sinks {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

# Name the gate or port that a clock net hangs from, with its polarity
# Buffers are looked through and inverters counted, so that two leaves with the same
# source carry the same gated or free clock with the same edge.
proc clock_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      set name [expr {[llength $ports] ? [[lindex $ports 0] getName] : [$net getName]}]
      return "$name $inverted"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|CLKBUF|HB|INV|CKINV)} $master]} {
      return "[$inst getName]/[[$driver getMTerm] getName] $inverted"
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return "[$inst getName] $inverted"
    }
    set net $input
  }
  return "[$net getName] $inverted"
}

# Gather a clock's leaf nets
# Each leaf gets its source, driver location, registers, the offset of their mean arrival
# from the clock's mean at each corner, and its worst typical clock-pin slew.
proc clock_leaves {arrivals clock slow fast} {
  set block [ord::get_db_block]
  set leaves [dict create]
  dict for {pin time} [dict get $arrivals $clock $slow pins] {
    dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
  }
  set result [dict create]
  dict for {net_name pins} $leaves {
    set net [$block findNet $net_name]
    set driver [net_driver $net]
    set offsets [dict create]
    foreach corner [list $slow $fast] {
      set mean [dict get $arrivals $clock $corner mean]
      set times [lmap pin $pins {dict get $arrivals $clock $corner pins $pin}]
      dict set offsets $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
    }
    dict set result $net_name [dict create \
      source [clock_source $net] \
      location [expr {$driver eq "NULL" ? "" : [point_of [$driver getInst]]}] \
      pins $pins \
      offsets $offsets \
      slew [dict get [leaf_slews $net $slow $fast] typical]]
  }
  return $result
}

# Report the port registers' arrivals and their leaves' worst clock-pin slew
proc report_port_clocks {label arrivals ports slow fast} {
  set block [ord::get_db_block]
  dict for {clock corners} $arrivals {
    set leaves [dict create]
    foreach pin [dict keys [dict get $corners $slow pins]] {
      if {[dict exists $ports $pin]} {
        dict set leaves [[[sta::sta_to_db_pin $pin] getNet] getName] 1
      }
    }
    if {[dict size $leaves] == 0} {
      continue
    }
    set slews [dict create $slow 0.0 $fast 0.0 typical 0.0]
    foreach net_name [dict keys $leaves] {
      dict for {corner slew} [leaf_slews [$block findNet $net_name] $slow $fast] {
        dict set slews $corner [expr {max([dict get $slews $corner], $slew)}]
      }
    }
    foreach corner [list $slow $fast] {
      set mean [dict get $corners $corner mean]
      set times [lsort -real [lmap {pin time} [dict get $corners $corner pins] {
        expr {[dict exists $ports $pin] ? $time : [continue]}
      }]]
      set low [lindex $times 0]
      set high [lindex $times end]
      puts [format "Clock: %s, %s at the %s corner, register mean %.1f ps, %d port registers mean %.1f, min %.1f (%+.1f), max %.1f (%+.1f) ps, worst leaf slew %.1f ps" \
        $label $clock $corner $mean [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        $low [expr {$low - $mean}] $high [expr {$high - $mean}] [dict get $slews $corner]]
    }
    set all_leaves [dict create]
    foreach pin [dict keys [dict get $corners $slow pins]] {
      dict set all_leaves [[[sta::sta_to_db_pin $pin] getNet] getName] 1
    }
    set every 0.0
    foreach net_name [dict keys $all_leaves] {
      set every [expr {max($every, [dict get [leaf_slews [$block findNet $net_name] $slow $fast] typical])}]
    }
    puts [format "Clock: %s, %s typical slew estimate, worst %.1f ps on %d port leaves, %.1f ps on all leaves" \
      $label $clock [dict get $slews typical] [dict size $leaves] $every]
  }
}

# Drive a leaf harder, one size up in its own family and threshold voltage
proc upsize_leaf_driver {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUFx|ICGx)([0-9]+f?)(_ASAP7_75t_[LRS])$} $master -> family size flavor]} {
    return ""
  }
  set sizes [dict get {BUFx {2 3 4 8 12f 16f 24} ICGx {1 2 3 4 5}} $family]
  set next [lsearch -exact $sizes $size]
  if {$next < 0 || $next == [llength $sizes] - 1} {
    return ""
  }
  set cell $family[lindex $sizes $next+1]$flavor
  replace_cell [$inst getName] $cell
  return "[$inst getName] from $master to $cell"
}

# Split a leaf at its widest gap and drive the far group from a copy of its driver
proc split_leaf {net} {
  set block [ord::get_db_block]
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  set sinks [net_sinks $net]
  if {![regexp {^BUF} [[$inst getMaster] getName]] || [llength $sinks] < 4} {
    return ""
  }

  # Cut the sinks at the widest gap along the longer side, and take the group away from the driver
  set xs [lmap iterm $sinks {lindex [point_of $iterm] 0}]
  set ys [lmap iterm $sinks {lindex [point_of $iterm] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set ranked [lsort -real -index 0 [lmap iterm $sinks {list [lindex [point_of $iterm] $axis] $iterm}]]
  set cut 1
  set widest 0.0
  for {set index 1} {$index < [llength $ranked]} {incr index} {
    set gap [expr {[lindex $ranked $index 0] - [lindex $ranked $index-1 0]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  set low [lrange $ranked 0 $cut-1]
  set high [lrange $ranked $cut end]
  set origin [lindex [point_of $inst] $axis]
  set middle [expr {([lindex $low end 0] + [lindex $high 0 0]) / 2.0}]
  set far [lmap entry [expr {$origin < $middle ? $high : $low}] {lindex $entry 1}]
  set x 0.0
  set y 0.0
  foreach iterm $far {
    lassign [point_of $iterm] px py
    set x [expr {$x + $px / [llength $far]}]
    set y [expr {$y + $py / [llength $far]}]
  }

  # Drive them from a copy of the driver at their centre
  set input NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input $iterm
    }
  }
  set suffix _split
  for {set count 2} {[$block findInst [$inst getName]$suffix] ne "NULL" || [$block findNet [$net getName]$suffix] ne "NULL"} {incr count} {
    set suffix _split$count
  }
  set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]$suffix]
  set dbu [$block getDbUnitsPerMicron]
  $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $copy setPlacementStatus PLACED
  set branch [odb::dbNet_create $block [$net getName]$suffix]
  $branch setSigType CLOCK
  [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
  [$copy findITerm [[$driver getMTerm] getName]] connect $branch
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $branch
  }
  return [format "%d of %d sinks to %s at (%.1f, %.1f)" [llength $far] [llength $sinks] [$copy getName] $x $y]
}
