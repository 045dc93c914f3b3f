# Clock tree procedures

# Load the arrival measurement behind the port budgets
# A database read with a written SDC has no copy of it, since only the level's SDC sources it.
if {[info commands ::clock_arrival::latencies] eq ""} {
  source /opt/signoff/sdc.tcl
}

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}

proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV|CLKBUF)} [[$inst getMaster] getName]]
}

# Find the tree's nets below a root that clock registers directly
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[is_register_clock $iterm]} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver_box {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getBBox]
    }
  }
  return NULL
}

proc nearest_leaf {root box} {
  set best NULL
  set best_distance 0
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach net [leaf_nets $root] {
    set driver [net_driver_box $net]
    if {$driver eq "NULL"} {
      continue
    }
    set distance [expr {abs(([$driver xMin] + [$driver xMax]) / 2 - $x) + abs(([$driver yMin] + [$driver yMax]) / 2 - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Report insertion delay, spread and the SRAMs' arrivals at each corner
# The latencies come from the same measurement that places the port budgets.
proc report_tree {label} {
  set times [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner [sta::time_sta_ui $time]
      }
    }
  }
  dict for {corner values} $times {
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "Clock: %s, %s corner, %d flops, insertion min %.1f mean %.1f max %.1f ps" \
      $label $corner [llength $values] [lindex $values 0] $mean [lindex $values end]]
    puts [format "Clock: %s, %s corner, setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  foreach pin [all_registers -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict for {corner time} $corners {
        puts [format "Clock: %s, %s corner, SRAM %s at %.1f ps" $label $corner [get_full_name $pin] \
          [sta::time_sta_ui $time]]
      }
    }
  }
}
