# Scan chain order on the clock tree

# Chains stitched at global placement follow placement strips, so a hop often joins flops on
# different leaves, and where the capture flop's clock comes later than the launch flop's, hold
# repair hangs buffers on the hop. Each chain keeps its flops and ports; its flops are ordered by
# leaf, the leaves from the latest fast-corner clock arrival to the earliest.
set block [ord::get_db_block]
set band [expr {[info exists ::env(SCAN_ARRIVAL_BAND)] ? $::env(SCAN_ARRIVAL_BAND) : 2.0}]

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_is_flop {inst} {
  return [regexp {^SDFH} [[$inst getMaster] getName]]
}

# Follow a net forward through buffers to the scan inputs and ports that it reaches
# The result holds {flop iterm} pairs and port names.
proc scan_sinks {net} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        foreach sink [scan_sinks [$output getNet]] {
          lappend sinks $sink
        }
      }
    } elseif {[scan_is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend sinks [list si $iterm]
    }
  }
  return $sinks
}

# Follow a net back through buffers to an input port
proc scan_input_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Follow a net forward through buffers and inverters to the pins that it feeds
proc scan_loads {net} {
  set loads {}
  if {[llength [$net getBTerms]] > 0} {
    lappend loads port
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend loads {*}[scan_loads [$output getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Order units from a start point, always to the nearest one left
# A unit is {x y flop...}.
proc scan_nearest_path {units start} {
  set order {}
  set here $start
  while {[llength $units] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach unit $units {
      set distance [scan_distance $here [lrange $unit 0 1]]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $units $best]
    lappend order $unit
    set here [scan_centre [lindex $unit end]]
    set units [lreplace $units $best $best]
  }
  return $order
}

# Measure the fast-corner clock arrival of every register
estimate_parasitics -placement
set arrival [dict create]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    if {[dict exists $corners fast]} {
      set iterm [sta::sta_to_db_pin $pin]
      dict set arrival [[$iterm getInst] getName] [sta::time_sta_ui [dict get $corners fast]]
    }
  }
}
if {[dict size $arrival] == 0} {
  utl::error FLW 990 "Scan order: no fast-corner clock arrivals"
}

# Read the chains from the database
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set chains [dict create]
set order_lines {}
set summary {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head NULL
  set tail NULL
  set block_chain 0
  while {1} {
    set sinks [scan_sinks $net]
    set next {}
    foreach sink $sinks {
      lassign $sink kind item
      if {$kind eq "si"} {
        lappend next $item
      } elseif {$item eq "scan_out\[$chain\]"} {
        set tail $net
      }
    }
    if {$tail ne "NULL"} {
      break
    }
    if {[llength $next] != 1} {
      set block_chain 1
      break
    }
    set si [lindex $next 0]
    if {$head eq "NULL"} {
      set head [$si getNet]
    }
    set flop [$si getInst]
    if {[llength $members] > 20000 || [lsearch -exact $members $flop] >= 0} {
      utl::error FLW 991 "Scan order: chain $chain loops at [$flop getName]"
    }
    lappend members $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 992 "Scan order: [$flop getName] in chain $chain has no QN net"
    }
  }
  if {$block_chain} {
    if {[llength $members] > 0} {
      utl::error FLW 993 "Scan order: chain $chain leaves its flops after [[lindex $members end] getName]"
    }
    puts "Scan order: chain $chain passes hardened blocks and keeps its order"
    continue
  }
  if {[llength $members] == 0} {
    utl::error FLW 994 "Scan order: chain $chain holds no flops"
  }
  foreach flop $members {
    if {![dict exists $arrival [$flop getName]]} {
      utl::error FLW 995 "Scan order: [$flop getName] has no fast-corner clock arrival"
    }
  }
  dict set chains $chain [list $members $head $tail]
}

# Keep each input stage with the flop that it feeds
# Stitching keeps these pairs together and in order, so that no chain ends on a first stage.
set second_of [dict create]
set is_second [dict create]
set chain_of [dict create]
dict for {chain entry} $chains {
  foreach flop [lindex $entry 0] {
    dict set chain_of $flop $chain
  }
}
dict for {chain entry} $chains {
  foreach flop [lindex $entry 0] {
    set port [scan_input_port [[$flop findITerm D] getNet]]
    set qn [[$flop findITerm QN] getNet]
    if {$port eq "" || [string match *clk* $port]} {
      continue
    }
    set targets {}
    foreach load [scan_loads $qn] {
      if {$load eq "port"} {
        set targets {}
        break
      }
      if {[$load getInst] ne $flop && [[$load getMTerm] getName] ne "SI"} {
        lappend targets $load
      }
    }
    if {[llength $targets] != 1} {
      continue
    }
    set next [[lindex $targets 0] getInst]
    if {![scan_is_flop $next] || [[[lindex $targets 0] getMTerm] getName] ne "D"} {
      continue
    }
    if {![dict exists $chain_of $next] || [dict get $chain_of $next] != $chain || [dict exists $is_second $next]} {
      continue
    }
    dict set second_of $flop $next
    dict set is_second $next 1
  }
}
puts "Scan order: [dict size $second_of] input-stage pairs kept together"

# Order each chain by leaf and clock arrival
# Leaves are taken from the latest arrival down, in bands of SCAN_ARRIVAL_BAND ps; inside a band
# the nearest leaf comes next, and inside a leaf the nearest flop.
set dbu [$block getDbUnitsPerMicron]
dict for {chain entry} $chains {
  lassign $entry members head tail
  set old_members $members

  # Measure the old order
  set start [scan_centre [lindex $members 0]]
  set old_wire 0
  set old_cross 0
  set old_late 0
  set previous ""
  foreach flop $members {
    if {$previous ne ""} {
      set old_wire [expr {$old_wire + [scan_distance [scan_centre $previous] [scan_centre $flop]]}]
      if {[[$previous findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
        incr old_cross
        if {[dict get $arrival [$flop getName]] > [dict get $arrival [$previous getName]] + 5.0} {
          incr old_late
        }
      }
    }
    set previous $flop
  }

  # Group the units by leaf
  # The chain's first and last units stay at its ends: stitching put them beside the scan ports,
  # and a far first or last flop costs the ports' setup budgets more than two hops of hold.
  set units {}
  foreach flop $members {
    if {[dict exists $is_second $flop]} {
      continue
    }
    set unit [list {*}[scan_centre $flop] $flop]
    set last $flop
    while {[dict exists $second_of $last]} {
      set last [dict get $second_of $last]
      lappend unit $last
    }
    lappend units $unit
  }
  set first_unit [lindex $units 0]
  set last_unit {}
  if {[llength $units] > 1} {
    set last_unit [lindex $units end]
    set units [lrange $units 1 end-1]
  } else {
    set units {}
  }
  set leaves [dict create]
  foreach unit $units {
    dict lappend leaves [[[lindex $unit 2] findITerm CLK] getNet] $unit
  }
  set ranked {}
  dict for {leaf units} $leaves {
    set total 0.0
    set x 0
    set y 0
    foreach unit $units {
      set total [expr {$total + [dict get $arrival [[lindex $unit 2] getName]]}]
      incr x [lindex $unit 0]
      incr y [lindex $unit 1]
    }
    set count [llength $units]
    lappend ranked [list [expr {$total / $count}] [expr {$x / $count}] [expr {$y / $count}] $leaf]
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]

  # Walk the bands
  set ordered [lrange $first_unit 2 end]
  set here [scan_centre [lindex $ordered end]]
  while {[llength $ranked] > 0} {
    set top [lindex $ranked 0 0]
    set in_band {}
    set rest {}
    foreach leaf $ranked {
      if {[lindex $leaf 0] >= $top - $band} {
        lappend in_band $leaf
      } else {
        lappend rest $leaf
      }
    }
    set ranked $rest
    while {[llength $in_band] > 0} {
      set best 0
      set best_distance -1
      set index 0
      foreach leaf $in_band {
        set distance [scan_distance $here [lrange $leaf 1 2]]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set leaf [lindex $in_band $best 3]
      set in_band [lreplace $in_band $best $best]
      foreach unit [scan_nearest_path [dict get $leaves $leaf] $here] {
        lappend ordered {*}[lrange $unit 2 end]
        set here [scan_centre [lindex $unit end]]
      }
    }
  }
  lappend ordered {*}[lrange $last_unit 2 end]
  if {[llength $ordered] != [llength $members] || [lsort $ordered] ne [lsort $members]} {
    utl::error FLW 996 "Scan order: chain $chain lost flops in ordering ([llength $ordered] of [llength $members])"
  }

  # Rewire the scan inputs and the chain's end
  set previous $head
  foreach flop $ordered {
    set si [$flop findITerm SI]
    if {[$si getNet] ne $previous} {
      $si disconnect
      $si connect $previous
    }
    set previous [[$flop findITerm QN] getNet]
  }
  set end_pins {}
  foreach iterm [$tail getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      foreach sink [scan_sinks [[[$iterm getInst] findITerm Y] getNet]] {
        if {[lindex $sink 1] eq "scan_out\[$chain\]"} {
          lappend end_pins $iterm
        }
      }
    }
  }
  if {[llength $end_pins] != 1} {
    utl::error FLW 997 "Scan order: chain $chain reaches scan_out\[$chain\] through [llength $end_pins] buffers, not one"
  }
  set end_pin [lindex $end_pins 0]
  if {$tail ne $previous} {
    $end_pin disconnect
    $end_pin connect $previous
  }

  # Measure the new order
  set new_wire 0
  set new_cross 0
  set new_late 0
  set previous ""
  set position 0
  foreach flop $ordered {
    if {$previous ne ""} {
      set new_wire [expr {$new_wire + [scan_distance [scan_centre $previous] [scan_centre $flop]]}]
      if {[[$previous findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
        incr new_cross
        if {[dict get $arrival [$flop getName]] > [dict get $arrival [$previous getName]] + 5.0} {
          incr new_late
        }
      }
    }
    set previous $flop
    lappend order_lines "$chain $position [$flop getName]"
    incr position
  }
  set new_wire_um [expr {round(double($new_wire) / $dbu)}]
  puts [format "Scan order: chain %d, %d flops, %d leaves, hops between leaves %d -> %d, of them capture over 5 ps later %d -> %d, flop-to-flop distance %d -> %d um" \
    $chain [llength $ordered] [dict size $leaves] $old_cross $new_cross $old_late $new_late \
    [expr {round(double($old_wire) / $dbu)}] $new_wire_um]

  # Verify the rewired chain
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set walked {}
  while {1} {
    set next {}
    set ends 0
    foreach sink [scan_sinks $net] {
      if {[lindex $sink 0] eq "si"} {
        lappend next [[lindex $sink 1] getInst]
      } elseif {[lindex $sink 1] eq "scan_out\[$chain\]"} {
        incr ends
      }
    }
    if {$ends > 0 || [llength $next] != 1 || [llength $walked] > [llength $ordered]} {
      break
    }
    lappend walked [lindex $next 0]
    set net [[lindex $next 0] findITerm QN]
    set net [$net getNet]
  }
  if {$walked ne $ordered} {
    utl::error FLW 998 "Scan order: chain $chain walks [llength $walked] flops after rewiring, not the [llength $ordered] ordered"
  }

  set length [llength $ordered]
  set polarity [expr {$length % 2 ? "inverted" : "true"}]
  lappend summary [list $chain "flops $length blocks - polarity $polarity wire_um $new_wire_um first [[lindex $ordered 0] getName] last [[lindex $ordered end] getName]"]
}

# Rewrite the chain reports from the new order
# Block chains and the clock of each chain are taken over from the reports of global placement.
set report_name $::env(REPORTS_DIR)/scan_chains.txt
set old_report [open $report_name]
set old_lines [split [read $old_report] "\n"]
close $old_report
set report [open $report_name w]
puts $report "# Scan chains of [$block getName] ordered on the clock tree"
puts $report "# Every stage feeds its QN to the next SI, so each stage inverts."
puts $report "# scan_out\[k\] repeats scan_in\[k\] after as many cycles as the chain holds flops,"
puts $report "# inverted when that count is odd. A chain through blocks adds each block's chain k."
foreach line $old_lines {
  if {![regexp {^chain (\d+) clock (\S+) } $line -> chain clock]} {
    continue
  }
  if {[dict exists $chains $chain]} {
    foreach item $summary {
      if {[lindex $item 0] == $chain} {
        puts $report "chain $chain clock $clock [lindex $item 1]"
      }
    }
  } else {
    puts $report $line
  }
}
close $report
set order_name $::env(REPORTS_DIR)/scan_chain_order.txt
set old_order [open $order_name]
set kept {}
foreach line [lrange [split [read $old_order] "\n"] 1 end] {
  if {[regexp {^(\d+) } $line -> chain] && ![dict exists $chains $chain]} {
    lappend kept $line
  }
}
close $old_order
set order [open $order_name w]
puts $order "# chain position instance (a block adds its master and chain)"
puts $order [join [concat $kept $order_lines] "\n"]
close $order
puts "Scan order: chains written to $report_name and scan_chain_order.txt"
