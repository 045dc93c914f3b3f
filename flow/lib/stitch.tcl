# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set ::stitch_freed_nets {}
set ::stitch_removed_ties 0

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follow a net back through buffers, inverters and clock gates to an input port
# The result is the port name, empty if some other cell drives the net, and the inverter count.
proc trace_to_port {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^INV} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" $inversions]
}

# Follow a net back through buffers to its input port or the pin that drives it
# The result is the port's name, INSTANCE/PIN, or empty for a net without a driver.
proc link_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Follow a net forward through buffers and inverters to the pins that it feeds
proc net_sinks {net} {
  set sinks {}
  if {[llength [$net getBTerms]] > 0} {
    lappend sinks port
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend sinks {*}[net_sinks [$output getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Disconnect a pin and remember its old net for the sweep
proc detach {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend ::stitch_freed_nets $net
    $iterm disconnect
  }
}

proc connect_to {iterm net} {
  if {[$iterm getNet] ne $net} {
    detach $iterm
    $iterm connect $net
  }
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Take the net behind the input buffer of a port
proc buffered_port_net {bterm} {
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Order units in rows of about their own spacing, alternating in x
# A unit is {x y flop...}.
proc serpentine {units minimum_band upward} {
  if {[llength $units] == 0} {
    return {}
  }
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1)}]
  set band [expr {max($minimum_band, sqrt(double($width) * $height / [llength $units]))}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set row [expr {int(($y - $bottom) / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 [expr {$upward ? "-increasing" : "-decreasing"}] $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

# Cut units into vertical strips of about equal flop counts
proc strips {units count} {
  set units [lsort -integer -index 0 $units]
  set total 0
  foreach unit $units {
    incr total [expr {[llength $unit] - 2}]
  }
  set result {}
  set strip {}
  set taken 0
  foreach unit $units {
    lappend strip $unit
    incr taken [expr {[llength $unit] - 2}]
    if {[llength $result] < $count - 1 && $taken * $count >= $total * ([llength $result] + 1)} {
      lappend result $strip
      set strip {}
    }
  }
  lappend result $strip
  while {[llength $result] < $count} {
    lappend result {}
  }
  return $result
}

# Walk up the west half of a strip and back down the east half
# Chains then start and end near the south edge, where the scan pins are.
proc strip_order {units minimum_band} {
  set units [lsort -integer -index 0 $units]
  set half [expr {[llength $units] / 2}]
  set order [concat \
    [serpentine [lrange $units 0 [expr {$half - 1}]] $minimum_band 1] \
    [serpentine [lrange $units $half end] $minimum_band 0]]
  set flops {}
  foreach unit $order {
    lappend flops {*}[lrange $unit 2 end]
  }
  return $flops
}

# Drive scan_out[k] from a net through a buffer
# A tie cell on the port is removed, and a port buffer is kept and fed from the chain.
proc drive_scan_out {block chain net location buffer_master} {
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [net_driver $port_net]
  set buffer NULL
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE} $master] && [llength [$port_net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      incr ::stitch_removed_ties
    } elseif {[regexp {^BUF} $master]} {
      set buffer $inst
    } else {
      utl::error FLW 921 "scan_out\[$chain\] is already driven by [$inst getName] ($master)"
    }
  }
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out${chain}_buffer"]
    if {$buffer eq "NULL"} {
      utl::error FLW 922 "Cannot create the buffer of scan_out\[$chain\]"
    }
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $port_net
  }
  connect_to [$buffer findITerm A] $net
  return [$buffer getName]
}

# Find the scan ports
set enable_port [$block findBTerm scan_en]
set test_port [$block findBTerm test_mode]
if {$enable_port eq "NULL" || $test_port eq "NULL"} {
  utl::error FLW 923 "No scan_en or test_mode port"
}
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  if {[$block findBTerm "scan_out\[$chain_count\]"] eq "NULL"} {
    utl::error FLW 924 "scan_in\[$chain_count\] has no scan_out\[$chain_count\]"
  }
  incr chain_count
}
if {$chain_count == 0} {
  utl::error FLW 925 "No scan_in ports"
}
set enable_net [buffered_port_net $enable_port]
set test_net [buffered_port_net $test_port]
puts "Stitch: [$block getName] has $chain_count chains, scan enable on [$enable_net getName], test mode on [$test_net getName]"

# Collect scan flops, clock gates and hardened blocks
set flops {}
set gates {}
set blocks {}
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^SDFH} $name]} {
    lappend flops $inst
  } elseif {[regexp {^ICG} $name]} {
    lappend gates $inst
  } elseif {[$master isBlock] && [$master findMTerm "scan_in\[0\]"] ne "NULL"} {
    lappend blocks $inst
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
    lappend plain $inst
  }
}
set blocks [lmap item [lsort -dictionary -index 0 [lmap part $blocks {list [$part getName] $part}]] {lindex $item 1}]
puts "Stitch: [llength $flops] scan flops, [llength $gates] clock gates, [llength $blocks] hardened blocks"
if {[llength $plain] > 0} {
  utl::error FLW 926 "[llength $plain] flops have no scan, first [[lindex $plain 0] getName]"
}

# Tie every scan enable to scan_en
set rewired 0
foreach flop $flops {
  set iterm [$flop findITerm SE]
  if {[trace_to_port [$iterm getNet]] ne {scan_en 0}} {
    connect_to $iterm $enable_net
    incr rewired
  }
}
puts "Stitch: $rewired flop scan enables moved to scan_en"

# Tie every clock gate's test enable to test_mode
set rewired 0
foreach gate $gates {
  set iterm [$gate findITerm SE]
  if {[trace_to_port [$iterm getNet]] ne {test_mode 0}} {
    connect_to $iterm $test_net
    incr rewired
  }
}
puts "Stitch: $rewired clock gate test enables moved to test_mode"

# Check the blocks' scan enable and test mode pins
# The RTL ties them to the ports of the same names. They are checked and never moved, because a
# moved pin makes the netlist differ from the synthesized one.
foreach part $blocks {
  foreach pin {scan_en test_mode} {
    set iterm [$part findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 927 "[$part getName] has no pin $pin"
    }
    if {[trace_to_port [$iterm getNet]] ne [list $pin 0]} {
      utl::error FLW 935 "[$part getName]/$pin is not driven from the port $pin"
    }
  }
}
puts "Stitch: scan_en and test_mode reach their pins on [llength $blocks] hardened blocks"

# Sort flops by the clock port behind their clock pin
set clock_of_net [dict create]
set domains [dict create]
foreach flop $flops {
  set net [[$flop findITerm CLK] getNet]
  if {![dict exists $clock_of_net $net]} {
    dict set clock_of_net $net [trace_to_port $net]
  }
  lassign [dict get $clock_of_net $net] clock inversions
  if {$clock eq "" || $inversions % 2} {
    utl::error FLW 928 "No rising clock port behind [$flop getName]"
  }
  dict lappend domains $clock $flop
}
dict for {clock members} $domains {
  puts "Stitch: [llength $members] flops on $clock"
}

# Find the blocks' clock
set block_chains 0
set block_clock ""
if {[llength $blocks] > 0} {
  set part_master [[lindex $blocks 0] getMaster]
  while {[$part_master findMTerm "scan_in\[$block_chains\]"] ne "NULL"} {
    incr block_chains
  }
  set part_clocks {}
  foreach part $blocks {
    if {[$part getMaster] ne $part_master} {
      utl::error FLW 929 "Hardened blocks of more than one master"
    }
    foreach iterm [$part getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lassign [trace_to_port [$iterm getNet]] port inversions
        if {[dict exists $domains $port]} {
          lappend part_clocks $port
        }
      }
    }
  }
  set part_clocks [lsort -unique $part_clocks]
  if {[llength $part_clocks] != 1} {
    utl::error FLW 930 "The hardened blocks see clocks '$part_clocks', not exactly one"
  }
  set block_clock [lindex $part_clocks 0]
  puts "Stitch: chains 0 to [expr {$block_chains - 1}] pass [llength $blocks] [$part_master getName] blocks on $block_clock"
}

# Share the other chains among the clocks
# Each clock gets one chain, and the rest go one at a time to the clock with the longest chains.
set own_chains [expr {$chain_count - $block_chains}]
set clocks {}
dict for {clock members} $domains {
  lappend clocks [list $clock [llength $members]]
}
set clocks [lmap item [lsort -integer -decreasing -index 1 $clocks] {lindex $item 0}]
if {$own_chains < [llength $clocks]} {
  utl::error FLW 931 "$own_chains chains left for [llength $clocks] clocks"
}
set shares [dict create]
foreach clock $clocks {
  dict set shares $clock 1
}
for {set spare [expr {$own_chains - [llength $clocks]}]} {$spare > 0} {incr spare -1} {
  set longest [lindex $clocks 0]
  foreach clock $clocks {
    set load [expr {double([llength [dict get $domains $clock]]) / [dict get $shares $clock]}]
    set best [expr {double([llength [dict get $domains $longest]]) / [dict get $shares $longest]}]
    if {$load > $best} {
      set longest $clock
    }
  }
  dict incr shares $longest
}

# Pair each synchronizer's first stage with its second
# A first stage samples an input port and feeds exactly one other flop. The pair stays together and in order, so no chain ends on a first stage.
set second_of [dict create]
set is_second [dict create]
foreach flop $flops {
  lassign [trace_to_port [[$flop findITerm D] getNet]] port inversions
  set qn [[$flop findITerm QN] getNet]
  if {$port eq "" || [dict exists $domains $port] || $qn eq "NULL"} {
    continue
  }
  set targets {}
  foreach sink [net_sinks $qn] {
    if {$sink eq "port"} {
      set targets {}
      break
    }
    if {[$sink getInst] ne $flop} {
      lappend targets $sink
    }
  }
  if {[llength $targets] != 1} {
    continue
  }
  set next [[lindex $targets 0] getInst]
  if {![regexp {^SDFH} [[$next getMaster] getName]] || [[[lindex $targets 0] getMTerm] getName] ne "D"} {
    continue
  }
  if {[dict get $clock_of_net [[$flop findITerm CLK] getNet]] ne [dict get $clock_of_net [[$next findITerm CLK] getNet]]} {
    continue
  }
  dict set second_of $flop $next
  dict set is_second $next 1
  puts "Stitch: synchronizer [$flop getName] then [$next getName]"
}

# Build placement units
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set units [dict create]
foreach flop $flops {
  if {[dict exists $is_second $flop]} {
    continue
  }
  set members [list $flop]
  while {[dict exists $second_of [lindex $members end]]} {
    lappend members [dict get $second_of [lindex $members end]]
  }
  set clock [lindex [dict get $clock_of_net [[$flop findITerm CLK] getNet]] 0]
  dict lappend units $clock [list {*}[centre [$flop getBBox]] {*}$members]
}

# Order each clock's flops into its chains
# A clock's chains take vertical strips, assigned in the order of their scan_in pins along x.
set chains [dict create]
set chain_clock [dict create]
set next_chain $block_chains
foreach clock $clocks {
  set indices {}
  for {set i 0} {$i < [dict get $shares $clock]} {incr i} {
    set index [expr {$next_chain + $i}]
    lappend indices [list $index [[[$block findBTerm "scan_in\[$index\]"] getBBox] xMin]]
  }
  incr next_chain [dict get $shares $clock]
  set indices [lmap item [lsort -integer -index 1 $indices] {lindex $item 0}]
  foreach index $indices strip [strips [dict get $units $clock] [llength $indices]] {
    dict set chains $index [strip_order $strip $row_height]
    dict set chain_clock $index $clock
  }
}

# Pick the scan_out buffer
set first_master [[[lindex $flops 0] getMaster] getName]
regexp {_ASAP7_75t_(\w+)$} $first_master -> vt
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$vt]
if {$buffer_master eq "NULL"} {
  utl::error FLW 932 "No BUFx2_ASAP7_75t_$vt in the libraries"
}

# Stitch the own chains
# SI takes the QN of the stage before, so every stage inverts. scan_out[k] repeats scan_in[k] after as many cycles as the chain has flops, inverted when that count is odd.
set summary {}
set order_lines {}
set created 0
for {set chain $block_chains} {$chain < $chain_count} {incr chain} {
  set members [dict get $chains $chain]
  if {[llength $members] == 0} {
    utl::error FLW 933 "Chain $chain has no flops"
  }
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  set here [centre [[$block findBTerm "scan_in\[$chain\]"] getBBox]]
  set wire 0
  foreach flop $members {
    set there [centre [$flop getBBox]]
    set wire [expr {$wire + abs([lindex $there 0] - [lindex $here 0]) + abs([lindex $there 1] - [lindex $here 1])}]
    set here $there
    connect_to [$flop findITerm SI] $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      $output connect $previous
      incr created
    }
    lappend order_lines "$chain $position [$flop getName]"
    incr position
  }
  set last [lindex $members end]
  set buffer [drive_scan_out $block $chain $previous [$last getLocation] $buffer_master]
  set there [centre [[$block findBTerm "scan_out\[$chain\]"] getBBox]]
  set wire [expr {$wire + abs([lindex $there 0] - [lindex $here 0]) + abs([lindex $there 1] - [lindex $here 1])}]
  set wire [expr {round(double($wire) / [$block getDbUnitsPerMicron])}]
  set length [llength $members]
  set polarity [expr {$length % 2 ? "inverted" : "true"}]
  lappend summary "chain $chain clock [dict get $chain_clock $chain] flops $length blocks - polarity $polarity wire_um $wire first [[lindex $members 0] getName] last [$last getName]"
  puts "Stitch: chain $chain on [dict get $chain_clock $chain], $length flops, scan_out\[$chain\] $polarity through $buffer, about $wire um of wire"
}
if {$created > 0} {
  puts "Stitch: $created unused QN pins given a net"
}

# Check the block chains
# The RTL passes each block chain k from scan_in[k] through the blocks in name order to scan_out[k]. Each
# link is checked and never rewired, because a rewired block pin makes the netlist differ from the synthesized one.
for {set chain 0} {$chain < $block_chains} {incr chain} {
  set expected "scan_in\[$chain\]"
  set names {}
  foreach part $blocks {
    set source [link_source [[$part findITerm "scan_in\[$chain\]"] getNet]]
    if {$source ne $expected} {
      utl::error FLW 936 "[$part getName]/scan_in\[$chain\] is driven from '$source', not from '$expected'"
    }
    set expected "[$part getName]/scan_out\[$chain\]"
    lappend order_lines "$chain [llength $names] [$part getName] [[$part getMaster] getName] $chain"
    lappend names "[$part getName]:[[$part getMaster] getName]:$chain"
  }
  set source [link_source [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {$source ne $expected} {
    utl::error FLW 936 "scan_out\[$chain\] is driven from '$source', not from '$expected'"
  }

  # Give the last block's output a net of its own for the port buffer
  set last [lindex $blocks end]
  set output [$last findITerm "scan_out\[$chain\]"]
  set previous [$output getNet]
  if {[llength [$previous getBTerms]] > 0} {
    $output disconnect
    set previous [odb::dbNet_create $block "[$last getName]_scan_out$chain"]
    if {$previous eq "NULL"} {
      utl::error FLW 934 "Cannot create the net [$last getName]_scan_out$chain"
    }
    $output connect $previous
  }
  set buffer [drive_scan_out $block $chain $previous [centre [$output getBBox]] $buffer_master]
  lappend summary "chain $chain clock $block_clock flops 0 blocks [join $names ,] polarity - wire_um - first [[lindex $blocks 0] getName] last [$last getName]"
  puts "Stitch: chain $chain on $block_clock passes [join [lmap part $blocks {$part getName}] {, }] to scan_out\[$chain\] through $buffer"
}

# Remove tie cells left without loads
set removed $::stitch_removed_ties
foreach net [lsort -unique $::stitch_freed_nets] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set pins [$net getITerms]
  if {[llength $pins] == 1 && [regexp {^TIE} [[[[lindex $pins 0] getInst] getMaster] getName]]} {
    odb::dbInst_destroy [[lindex $pins 0] getInst]
    odb::dbNet_destroy $net
    incr removed
  } elseif {[llength $pins] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "Stitch: $removed tie cells removed"

# Connect the new buffers' supplies
global_connect

# Write the chain report and the order
set report_dir $::env(REPORTS_DIR)
file mkdir $report_dir
set report [open $report_dir/scan_chains.txt w]
puts $report "# Scan chains of [$block getName] after global placement"
puts $report "# Every stage feeds its QN to the next SI, so each stage inverts."
puts $report "# scan_out\[k\] repeats scan_in\[k\] after as many cycles as the chain holds flops,"
puts $report "# inverted when that count is odd. A chain through blocks adds each block's chain k."
foreach line [lsort -dictionary $summary] {
  puts $report $line
}
close $report
set order [open $report_dir/scan_chain_order.txt w]
puts $order "# chain position instance (a block adds its master and chain)"
puts $order [join $order_lines "\n"]
close $order
puts "Stitch: chains written to $report_dir/scan_chains.txt and scan_chain_order.txt"
