# Top clock balancing

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

# Count the scan enable exceptions in cfg_clk cycles for its registers
# For the cfg_clk registers of chain 7, the floorplan's pair counts setup in cfg_clk cycles
# and hold in core_clk cycles, which put their hold check 5.4 ns late and stopped hold
# repair after the tree (RSZ-0060). This pair, more specific, counts both in cfg_clk cycles
# and keeps setup inside the 7,000 ps that the shift budget leaves.
set_multicycle_path -setup -end 3 -from [get_ports scan_en] -to [get_clocks cfg_clk]
set_multicycle_path -hold -end 2 -from [get_ports scan_en] -to [get_clocks cfg_clk]

source $::env(FLOW_LIB)/clock_spine.tcl
set delay_cell $::env(CLOCK_DELAY_CELL)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the partition's mean register clock arrival behind its pin
# The partition's views stage writes it at the slow corner on its routed parasitics. The
# midpoint of the timing model's earliest and latest register (298.3 ps in run b4) stood
# 30 ps under the mean that sign-off measured (328.9 ps), and the top's registers, balanced
# to the midpoint, came out after the partitions' flops.
set clock_file [open $::env(PARTITION_CLOCK_FILE)]
set clock_line [gets $clock_file]
close $clock_file
if {![regexp {^mean_register_clock_arrival ([0-9.]+) ps} $clock_line match insertion]} {
  utl::error FLW 950 "No mean register clock arrival in $::env(PARTITION_CLOCK_FILE)"
}
puts [format "Clock: partition registers %.1f ps behind the clock pin at the slow corner (%s)" \
  $insertion [file tail $::env(PARTITION_CLOCK_FILE)]]

# Balance at the slow corner, or at the only one loaded
set ::balance_corner [expr {[info exists ::env(CORNERS)] ? "slow" : ""}]

# Read the late arrival at a pin
# The property forces the arrival search at the pin, which a path walk on the vertex does not.
proc pin_arrival {pin clock} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    utl::error FLW 951 "No arrival of $clock at [get_full_name $pin]"
  }
  return $arrival
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc is_partition {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] && [lsearch -exact $::env(SRAM_MACROS) [$master getName]] < 0}]
}

proc branch_nets {net} {
  set nets {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $nets
}

proc reaches_partition {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_partition [$iterm getInst]]} {
      return 1
    }
  }
  foreach branch [branch_nets $net] {
    if {[reaches_partition $branch]} {
      return 1
    }
  }
  return 0
}

# Find the register branch below the clock root
# The tree builder gives the partitions and the registers branches of their own, and the
# register branch is the one that reaches no partition.
proc register_branch {root} {
  set net $root
  for {set level 0} {$level < 6} {incr level} {
    set branches [branch_nets $net]
    if {[llength $branches] == 1} {
      set net [lindex $branches 0]
      continue
    }
    set free [lmap branch $branches {expr {[reaches_partition $branch] ? [continue] : $branch}}]
    if {[llength $free] == 1 && [llength $branches] > 1} {
      return [lindex $free 0]
    }
    break
  }
  utl::error FLW 953 "No register branch of its own below [$root getName]"
}

# The partitions, by the names that clock_pre.tcl recorded
proc partition_cells {} {
  return [get_cells [lmap held $::partition_clock_pins {lindex $held 0}]]
}

proc partition_registers {insertion} {
  set times {}
  foreach inst [partition_cells] {
    dict set times [get_full_name $inst] [expr {[pin_arrival [get_pins [get_full_name $inst]/core_clk] core_clk] + $insertion}]
  }
  return $times
}

# Build the partitions' clock trunk
# clock_pre.tcl took the four partition clock pins off core_clk before the tree. They lie
# on the partitions' south edges at one height, 150 um apart and symmetric about the
# core_clk port. A trunk buffer above the port drives one branch buffer midway between each
# pair, and each of these a tap buffer below each pin, so that every pin sees the same three
# stages and nearly the same wire. Run t9's builder trunk, with its delay buffers, reached
# the pins at 320 to 370 ps at SS. The buffers stand fixed on the row's sites, mirrored about
# the port, and the trunk's nets and cells are left alone by every later step
# (clock_spine.tcl); the global route stage gives the root and branch nets their M6 guides.
# No net takes the name of an instance: run t10 named
# both core_clk_trunk, which stopped sign-off's netlist reader and left the nets unextracted.
proc place_clock_buffer {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 972 "No cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  spine_place $inst $x $y
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set core_net [[$block findBTerm core_clk] getNet]
set partition_pins {}
foreach held $::partition_clock_pins {
  lassign $held inst_name net_name
  set iterm [[$block findInst $inst_name] findITerm core_clk]
  lappend partition_pins [list {*}[pin_location $iterm] $iterm]
}
set partition_pins [lsort -real -index 0 $partition_pins]
set trunk_y [expr {[lindex $partition_pins 0 1] - $::env(TRUNK_DEPTH)}]
set trunk_x [expr {([lindex $partition_pins 0 0] + [lindex $partition_pins 3 0]) / 2.0}]
set trunk [place_clock_buffer $::env(TRUNK_BUFFER) core_clk_trunk $trunk_x $trunk_y]
[$trunk findITerm A] connect $core_net
set trunk_net [clock_net core_clk_trunk_net]
[$trunk findITerm Y] connect $trunk_net
foreach side {west east} pair {{0 1} {2 3}} {
  lassign $pair first second
  set x [expr {([lindex $partition_pins $first 0] + [lindex $partition_pins $second 0]) / 2.0}]
  set branch_buffer [place_clock_buffer $::env(TRUNK_BUFFER) core_clk_trunk_$side $x $trunk_y]
  [$branch_buffer findITerm A] connect $trunk_net
  set branch_net [clock_net core_clk_trunk_${side}_net]
  [$branch_buffer findITerm Y] connect $branch_net
  foreach index $pair {
    lassign [lindex $partition_pins $index] x y iterm
    set partition [[$iterm getInst] getName]
    set tap [place_clock_buffer $::env(TRUNK_TAP_BUFFER) ${partition}_clock_tap $x $trunk_y]
    [$tap findITerm A] connect $branch_net
    set tap_net [clock_net ${partition}_clock]
    [$tap findITerm Y] connect $tap_net
    $iterm connect $tap_net
  }
}
spine_protect [spine_trunk_nets]
estimate_parasitics -placement
foreach entry $partition_pins {
  set name [[[lindex $entry 2] getInst] getName]
  puts [format "Clock: %s pin at %.1f ps on the trunk" $name [pin_arrival [get_pins $name/core_clk] core_clk]]
}

# Clock each bank SRAM with the registers
# The buffer's name holds no '/': with the gate's hierarchical name, run t9's SPEF named
# its net u_bank0/u_ram/u_bank0/u_gate/..., which the flow's own SPEF reader did not find.
# A bank's gate is an ICGx1, and on its own it drives the SRAM's 25 fF clock pin with a
# 400 ps slew and 210 ps of delay. A clock buffer beside the SRAM takes that load. The
# gate then moves up its branch to the net whose arrival takes back the rest, among the
# nets driven from nearby, so that no long wire loads the upper tree.
set sram_buffer_cell $::env(SRAM_CLOCK_BUFFER)
set nearby [expr {60.0 * $::dbu}]
proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] core_clk]
    }
  }
  return ""
}

proc parent_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [$input getNet]
        }
      }
    }
  }
  return NULL
}

set core_mean [mean_clock_arrival core_clk $::balance_corner]
foreach held $::sram_clock_pins {
  set gate [$block findInst [lindex $held 0]]
  if {![regexp {^ICG} [[$gate getMaster] getName]]} {
    continue
  }
  set gate_clock [$gate findITerm CLK]
  set sram_clock ""
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set sram_clock [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set sram_iterm [sta::sta_to_db_pin $sram_clock]
  insert_buffer -buffer_cell $sram_buffer_cell -load_pins $sram_clock -location [pin_location $sram_iterm] \
    -buffer_name [string map {/ _} [$gate getName]]_sram_buffer
  estimate_parasitics -placement
  set late [expr {[pin_arrival $sram_clock core_clk] - $core_mean}]
  set gate_box [$gate getBBox]
  set net [$gate_clock getNet]
  set best $net
  set best_error [expr {abs($late)}]
  set here [net_arrival $net]
  for {set parent [parent_net $net]} {$parent ne "NULL"} {set parent [parent_net $parent]} {
    set there [net_arrival $parent]
    set driver [net_driver_box $parent]
    if {$there eq "" || $driver eq "NULL"} {
      break
    }
    set distance [expr {abs([$driver xMin] - [$gate_box xMin]) + abs([$driver yMin] - [$gate_box yMin])}]
    if {$distance > $nearby} {
      break
    }
    set error [expr {abs($late - ($here - $there))}]
    if {$error < $best_error} {
      set best $parent
      set best_error $error
    }
  }
  if {$best ne $net} {
    $gate_clock disconnect
    $gate_clock connect $best
    estimate_parasitics -placement
  }
  puts [format "Clock: %s on %s with a buffer at the SRAM, SRAM clock %.1f ps from the register mean, %.1f before the move" \
    [$gate getName] [$best getName] [expr {[pin_arrival $sram_clock core_clk] - $core_mean}] $late]
}

# Hold each partition's registers level with the top's
# A partition's flops arrive at its pin's arrival plus the partition's mean. The later of
# the two sets the target: the register branch is delayed up to the latest partition, and
# each earlier partition pin gets delay buffers of its own.
# The aims allow for each tree's rise from these placement parasitics to sign-off's
# extraction, as the level's settings give it: the top's register tree REGISTER_CLOCK_RISE,
# the partitions' flops behind the trunk PARTITION_CLOCK_RISE and the cfg_clk registers
# CFG_CLOCK_RISE. Run t11 aimed all three at one figure here, and its registers came out 66 ps
# after the partitions' flops and 67 ps after cfg_clk. The eco stage levels the three on the
# extracted wires; these aims bring them near each other.
set register_rise $::env(REGISTER_CLOCK_RISE)
set partition_rise $::env(PARTITION_CLOCK_RISE)
set cfg_rise $::env(CFG_CLOCK_RISE)
set core_port [$block findBTerm core_clk]
set branch [register_branch [$core_port getNet]]
set branch_name [$branch getName]
foreach iterm [$branch getITerms] {
  if {[$iterm isOutputSignal]} {
    set branch_location [pin_location $iterm]
  }
}
set core_mean [mean_clock_arrival core_clk $::balance_corner]
set latest [tcl::mathfunc::max {*}[dict values [partition_registers $insertion]]]
set target [tcl::mathfunc::max $core_mean [expr {$latest + $partition_rise - $register_rise}]]
puts [format "Clock: core_clk registers at %.1f ps on branch %s, partitions' registers up to %.1f ps, aim %.1f ps" \
  $core_mean $branch_name $latest $target]
set added 0
set step 20.0
while {$target - $core_mean > $step / 2 && $added < 30} {
  set before $core_mean
  insert_buffer -buffer_cell $delay_cell -net [get_nets $branch_name] -location $branch_location -buffer_name core_clk_register_delay$added
  incr added
  estimate_parasitics -placement
  set core_mean [mean_clock_arrival core_clk $::balance_corner]
  set step [expr {$core_mean - $before}]
}
puts [format "Clock: core_clk registers at %.1f ps after %d delay buffers" $core_mean $added]

foreach inst [partition_cells] {
  set name [get_full_name $inst]
  set pin [get_pins $name/core_clk]
  set iterm [$block findITerm $name/core_clk]
  set added 0
  set step 20.0
  while 1 {
    set arrival [pin_arrival $pin core_clk]
    if {$core_mean + $register_rise - ($arrival + $insertion + $partition_rise) <= $step / 2 || $added >= 30} {
      break
    }
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [pin_location $iterm] \
      -buffer_name ${name}_clock_delay$added
    incr added
    estimate_parasitics -placement
    set step [expr {[pin_arrival $pin core_clk] - $arrival}]
  }
  puts [format "Clock: %s pin at %.1f ps, registers at %.1f ps, %.1f ps from the top mean, %d delay buffers" \
    $name $arrival [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $core_mean}] $added]
}

# Balance cfg_clk to core_clk at the register block
# Both clocks come from one source, so every crossing between them is timed as a plain
# synchronous path. The short cfg_clk tree would otherwise clock the register block well
# ahead of the core registers that it talks to.
set port [$block findBTerm cfg_clk]
set box [$port getBBox]
set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu + 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
set core_mean [mean_clock_arrival core_clk $::balance_corner]
set added 0
set step 20.0
while 1 {
  set cfg_mean [mean_clock_arrival cfg_clk $::balance_corner]
  set late [expr {$core_mean + $register_rise - ($cfg_mean + $cfg_rise)}]
  if {$late <= $step / 2 || $added >= 40} {
    break
  }
  insert_buffer -buffer_cell $delay_cell -net [get_nets [[$port getNet] getName]] -location $location \
    -buffer_name cfg_clk_delay$added
  incr added
  estimate_parasitics -placement
  set step [expr {[mean_clock_arrival cfg_clk $::balance_corner] - $cfg_mean}]
}
puts [format "Clock: cfg_clk mean arrival %.1f ps against core_clk %.1f ps, %d delay buffers" \
  $cfg_mean $core_mean $added]

# Hold the port registers near their clock's mean
# Sign-off allows a port register 46.85 ps from its clock's mean at every corner, and 60 ps
# of clock slew at the typical corner. Placement parasitics miss the detours of the clock
# wires around the banks and through the crowded centre, which on a global route made the
# centre's port leaves 10 to 25 ps later and a few leaves four times slower, so the tree is
# judged on a global route. Port registers are held to 30 ps of the mean at the slow and
# fast corners, and the typical clock-pin slew to 54 ps, to leave room for detailed routing.
source $::env(FLOW_LIB)/port_clocks.tcl
lassign $::env(CORNERS) slow_corner fast_corner
set port_pins [port_register_pins {scan_en test_mode}]
detailed_placement
pin_access
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
set arrivals [register_arrivals]
report_port_clocks "before port balancing" $arrivals $port_pins $slow_corner $fast_corner

set aim 30.0
set slew_limit 54.0
set reach 25.0
set added 0
set renames {}
for {set round 1} {$round <= 6} {incr round} {
  set leaves [dict create]
  dict for {clock corners} $arrivals {
    dict set leaves $clock [clock_leaves $arrivals $clock $slow_corner $fast_corner]
  }

  # Find slow leaves
  # Sign-off limits the slew at every register clock pin, so every leaf is held to it, not
  # only those of port registers. A compact leaf gets a stronger driver and a wide one is
  # split at its widest gap.
  set upsize {}
  set split {}
  dict for {clock clock_leaves} $leaves {
    dict for {net_name leaf} $clock_leaves {
      if {[dict get $leaf slew] <= $slew_limit} {
        continue
      }
      set net [$block findNet $net_name]
      set xs [lmap iterm [net_sinks $net] {lindex [point_of $iterm] 0}]
      set ys [lmap iterm [net_sinks $net] {lindex [point_of $iterm] 1}]
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {$span > 20.0} {
        lappend split [list $net_name [dict get $leaf slew] $span]
      } else {
        lappend upsize [list $net_name [dict get $leaf slew] $span]
      }
    }
  }

  # Find port registers off the mean
  # A late one goes to the best leaf of its own source within reach whose registers sit
  # within half the aim at both corners. Early ones are gathered by leaf for a delay buffer.
  set moves {}
  set early [dict create]
  set early_clock [dict create]
  set stranded_leaves [dict create]
  if {[llength $upsize] + [llength $split] == 0} {
    dict for {clock clock_leaves} $leaves {
      set taken [dict create]
      set stranded {}
      foreach pin [dict keys [dict get $arrivals $clock $slow_corner pins]] {
        if {![dict exists $port_pins $pin]} {
          continue
        }
        set offset [worst_offset $arrivals $clock $pin [list $slow_corner $fast_corner]]
        if {abs($offset) <= $aim} {
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set home [[$iterm getNet] getName]
        if {$offset < 0} {
          dict lappend early $home $pin
          dict set early_clock $home $clock
          continue
        }
        set here [point_of $iterm]
        set source [dict get $clock_leaves $home source]
        set best ""
        dict for {net_name leaf} $clock_leaves {
          if {$net_name eq $home || [dict get $leaf source] ne $source || [dict get $leaf location] eq ""} {
            continue
          }
          set distance [distance_between $here [dict get $leaf location]]
          set miss [tcl::mathfunc::max {*}[lmap value [dict values [dict get $leaf offsets]] {expr {abs($value)}}]]
          if {$distance > $reach || $miss > $aim / 2 || [dict get $leaf slew] > $slew_limit - 10.0} {
            continue
          }
          set load [expr {[llength [net_sinks [$block findNet $net_name]]] + ([dict exists $taken $net_name] ? [dict get $taken $net_name] : 0)}]
          if {$load >= 16} {
            continue
          }
          set score [expr {$miss + 0.5 * $distance}]
          if {$best eq "" || $score < $best_score} {
            set best $net_name
            set best_score $score
            set best_distance $distance
          }
        }
        if {$best eq ""} {
          lappend stranded $offset
          if {![dict exists $stranded_leaves $home] || [lindex [dict get $stranded_leaves $home] 0] < $offset} {
            dict set stranded_leaves $home [list $offset $clock]
          }
          continue
        }
        dict incr taken $best
        lappend moves [list $pin $home $offset $best [dict get $clock_leaves $best offsets $slow_corner] $best_distance]
      }
      if {[llength $stranded] > 0} {
        puts [format "Clock: %d late %s port registers have no earlier leaf within %.0f um, worst %+.1f ps" \
          [llength $stranded] $clock $reach [tcl::mathfunc::max {*}$stranded]]
      }
    }
  }

  # Hang the stranded leaves on earlier branches
  # A leaf whose port registers are late with no earlier leaf within reach is late as a
  # whole: in run t10 the tree builder hung the leaves of the output queue, at x = 320 um,
  # on a branch driven from the bank pin channel at x = 351 um across bank 4, and the global
  # route took that branch round the bank, 80 ps late. The leaf's buffer moves to the clock
  # net within reparent_reach whose driver's output arrives nearest its present input
  # arrival less the lateness, if that gains at least 10 ps and leaves the leaf within the aim.
  # Only branch nets, which drive clock buffers, with fewer than 16 loads are taken. In the
  # first run of the M6 trunk, the only branch within reach was the register branch's root
  # net above its delay buffers, 267 ps earlier, and nine leaves that stood 38 ps late went
  # there and came out 91 ps early.
  set reparent {}
  set reparent_reach 40.0
  set branch_nets [dict create]
  if {[dict size $stranded_leaves] > 0} {
    foreach net [$block getNets] {
      set name [$net getName]
      if {[$net getSigType] ne "CLOCK" || ![regexp {^clknet_.*_(core_clk|cfg_clk)$} $name match clock] || \
          [string match *leaf* $name]} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set sinks [net_sinks $net]
      if {[llength $sinks] >= 16} {
        continue
      }
      dict lappend branch_nets $clock [list $net [point_of $driver] [pin_arrival [iterm_pin $driver] $clock]]
    }
    dict for {leaf_name entry} $stranded_leaves {
      lassign $entry offset clock
      if {![dict exists $branch_nets $clock]} {
        continue
      }
      set leaf_net [$block findNet $leaf_name]
      set leaf_driver [net_driver $leaf_net]
      if {$leaf_driver eq "NULL"} {
        continue
      }
      set leaf_input [[$leaf_driver getInst] findITerm A]
      if {$leaf_input eq "NULL" || [$leaf_input getNet] eq "NULL"} {
        continue
      }
      set parent [$leaf_input getNet]
      set here [point_of $leaf_input]
      set present [pin_arrival [iterm_pin $leaf_input] $clock]
      set best ""
      foreach entry [dict get $branch_nets $clock] {
        lassign $entry net location arrival
        if {$net eq $parent || [distance_between $here $location] > $reparent_reach} {
          continue
        }
        set gain [expr {$present - $arrival}]
        set error [expr {abs($gain - $offset)}]
        if {$gain < 10.0 || $error > $aim} {
          continue
        }
        if {$best eq "" || $error < $best_error} {
          set best $net
          set best_error $error
          set best_gain $gain
          set best_distance [distance_between $here $location]
        }
      }
      if {$best ne ""} {
        lappend reparent [list $leaf_input $parent $best $offset $best_gain $best_distance]
      }
    }
  }

  if {[llength $upsize] + [llength $split] + [llength $moves] + [dict size $early] + [llength $reparent] == 0} {
    break
  }

  # Edit inside an incremental global route
  # Resizing and buffer insertion come before the connection edits, because they stop with
  # EST-0104 once an edit outside the resizer has left parasitics pending.
  global_route -start_incremental
  estimate_parasitics -placement
  foreach entry $upsize {
    lassign $entry net_name slew span
    set change [upsize_leaf_driver [$block findNet $net_name]]
    puts [format "Clock: %s at %.1f ps of typical slew over %.0f um, %s" $net_name $slew $span \
      [expr {$change eq "" ? "left as it is" : $change}]]
  }
  dict for {net_name pins} $early {
    set clock [dict get $early_clock $net_name]
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [point_of [sta::sta_to_db_pin $pin]] px py
      set x [expr {$x + $px / [llength $pins]}]
      set y [expr {$y + $py / [llength $pins]}]
    }
    set offsets [lmap pin $pins {worst_offset $arrivals $clock $pin [list $slow_corner $fast_corner]}]
    set buffer_name ${clock}_port_delay$added
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $delay_cell -load_pins $pins \
      -location [list $x $y] -buffer_name $buffer_name -net_name ${clock}_port_clock$added]]
    lappend renames [list $buffer $buffer_name ${clock}_port_clock$added]
    puts [format "Clock: %d port registers on %s from %+.1f to %+.1f ps behind %s" [llength $pins] $net_name \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $buffer_name]
    incr added
  }
  foreach entry $split {
    lassign $entry net_name slew span
    set change [split_leaf [$block findNet $net_name]]
    puts [format "Clock: %s at %.1f ps of typical slew over %.0f um, %s" $net_name $slew $span \
      [expr {$change eq "" ? "left as it is" : $change}]]
  }
  foreach entry $reparent {
    lassign $entry leaf_input parent best offset gain distance
    $leaf_input disconnect
    $leaf_input connect $best
    puts [format "Clock: leaf buffer %s (port registers up to %+.1f ps) moved from %s to %s, %.1f ps earlier at its input, %.1f um away" \
      [[$leaf_input getInst] getName] $offset [$parent getName] [$best getName] $gain $distance]
  }
  foreach entry $moves {
    lassign $entry pin home offset best best_offset distance
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect [$block findNet $best]
    puts [format "Clock: %s moved from %s (%+.1f ps) to %s (%+.1f ps at the slow corner), %.1f um away" \
      [get_full_name $pin] $home $offset $best $best_offset $distance]
  }

  # Route the changed nets again and measure
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  set arrivals [register_arrivals]
}
report_port_clocks "after port balancing" $arrivals $port_pins $slow_corner $fast_corner

# Level the partitions and cfg_clk with the registers on the global route
# Placement parasitics put the top's registers 35 ps earlier than the global route did in
# run t9, and sign-off's extraction another 32 ps later (702.5 to 734.5 ps). On a trial of
# this trunk on run t9's placement, the global route put the east partition pins 45 ps
# after the west ones and cfg_clk 36 ps before core_clk. So each partition pin and the
# cfg_clk root are measured again here and get delay buffers, each about CLOCK_DELAY_STEP
# on the global route, to the nearest step of their aims: a partition's flops
# PARTITION_CLOCK_LEAD past the registers' mean and the cfg_clk registers CFG_CLOCK_LEAD past
# it. The leads are the changes from global route to sign-off's extraction that the level's
# settings give. The partitions are only reported here (ROUTE_LEVEL_PARTITIONS = 0): the
# trunk's global-route delay did not repeat from route to route in runs t11 to t17, and from
# the global route stage on the trunk's guides are replaced (route_spine.tcl), so this
# estimate is not the trunk that is built. The eco stage levels the partitions.
set level_partitions $::env(ROUTE_LEVEL_PARTITIONS)
set lead $::env(PARTITION_CLOCK_LEAD)
set cfg_lead $::env(CFG_CLOCK_LEAD)
set step $::env(CLOCK_DELAY_STEP)
set cfg_port [$block findBTerm cfg_clk]
set cfg_box [$cfg_port getBBox]
set cfg_location [list [expr {([$cfg_box xMin] + [$cfg_box xMax]) / 2.0 / $::dbu + 2.0}] \
  [expr {([$cfg_box yMin] + [$cfg_box yMax]) / 2.0 / $::dbu}]]
for {set round 1} {$round <= 4} {incr round} {
  set core_mean [mean_clock_arrival core_clk $::balance_corner]
  set short {}
  foreach inst [partition_cells] {
    set name [get_full_name $inst]
    set arrival [pin_arrival [get_pins $name/core_clk] core_clk]
    set gap [expr {$core_mean + $lead - ($arrival + $insertion)}]
    puts [format "Clock: global route round %d, %s pin at %.1f ps, registers at %.1f ps, %+.1f ps from the top mean" \
      $round $name $arrival [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $core_mean}]]
    set count [expr {int(floor($gap / $step + 0.5))}]
    if {$level_partitions && $count > 0} {
      lappend short [list $name $count]
    }
  }
  set cfg_mean [mean_clock_arrival cfg_clk $::balance_corner]
  set cfg_count [expr {int(floor(($core_mean + $cfg_lead - $cfg_mean) / $step + 0.5))}]
  puts [format "Clock: global route round %d, core_clk registers at %.1f ps, cfg_clk registers at %.1f ps" \
    $round $core_mean $cfg_mean]
  if {([llength $short] == 0 && $cfg_count <= 0) || $round == 4} {
    break
  }
  global_route -start_incremental
  estimate_parasitics -placement
  foreach entry $short {
    lassign $entry name count
    set iterm [$block findITerm $name/core_clk]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name/core_clk] \
        -location [pin_location $iterm] -buffer_name ${name}_route_delay${round}_$index
    }
    puts "Clock: $name pin gets $count delay buffers"
  }
  for {set index 0} {$index < $cfg_count} {incr index} {
    insert_buffer -buffer_cell $delay_cell -net [get_nets [[$cfg_port getNet] getName]] \
      -location $cfg_location -buffer_name cfg_clk_route_delay${round}_$index
  }
  if {$cfg_count > 0} {
    puts "Clock: cfg_clk root gets $cfg_count delay buffers"
  }
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}

# Drop the number that insert_buffer appends to each name
# This waits until routing is done, because the router's pin access keeps the old names.
foreach entry $renames {
  lassign $entry buffer buffer_name net_name
  $buffer rename $buffer_name
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getNet] rename $net_name
    }
  }
}

# Fix the cfg_clk root
# Its delay chain stands at the port, about 100 um from the root buffer of its tree, which the
# global router took over M4 and M5 in run t15. That net gets the spine's treatment: its cells
# fixed, its net left alone and, at the global route stage, guides on M6 and M7.
spine_protect [list [spine_cfg_root_net]]

# Drop the scan enable's setup checks from the flow's repair
# Mode func holds scan_en and test_mode at 0, and mode shift times both trees against the
# 10 ns shift clock, so their setup at the functional period is never judged, while their
# 10,800-sink trees in each partition otherwise take the top's worst slack and most of its
# repair. This also overrides the floorplan's multicycle pairs on scan_en from here on.
# Hold checks stay. The exception stays in the flow's own SDC, which the views leave out.
set_false_path -setup -from [get_ports {scan_en test_mode}]
