# Clock spine procedures: placement, protection and designed route guides
#
# The global router lowers a clock net's whole layer range once a single gcell edge on its path
# has no free track on the clock layers (FastRoute's layer assignment then takes the nearest
# lower layer with room and keeps that for every later edge and the 3D maze route). In run t15
# that gave the trunk's root net 81.5 um of M2 guides, about 60 um of them on its west half. A spine
# net therefore gets its guides from here: its pins' gcells on every layer up to the span layer,
# the east-west span on M6 along the driver's gcell row, and a vertical hop on M7 at each pin
# that lies off that row. The detailed router follows them; the global router's own route of the
# net is discarded.

# Names of the nets and cells that make the spines
# The core_clk trunk: a root buffer, one branch buffer for each pair of partitions and a tap
# buffer under each partition's clock pin. The cfg_clk root: the net from the last delay buffer
# at the port to the root buffer of cfg_clk's tree.
proc spine_trunk_nets {} {
  return {core_clk_trunk_net core_clk_trunk_west_net core_clk_trunk_east_net}
}

proc spine_cfg_root_net {} {
  set block [ord::get_db_block]
  set root [$block findInst clkbuf_0_cfg_clk]
  if {$root eq "NULL"} {
    utl::error FLW 990 "Spine: no clkbuf_0_cfg_clk, the root buffer of cfg_clk's tree"
  }
  set net [[$root findITerm A] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 991 "Spine: clkbuf_0_cfg_clk has no input net"
  }
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1} {
    utl::error FLW 989 "Spine: the cfg_clk root net [$net getName] has no delay buffer driving it"
  }
  return [$net getName]
}

proc spine_nets {} {
  set names [spine_trunk_nets]
  if {[[ord::get_db_block] findInst clkbuf_0_cfg_clk] ne "NULL"} {
    lappend names [spine_cfg_root_net]
  }
  return $names
}

# Place a cell on the site grid of the row that holds y, centred on x, and fix it there
proc spine_place {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [$inst getMaster]
  set target_y [expr {round($y * $dbu)}]
  set chosen NULL
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$target_y >= [$box yMin] && $target_y < [$box yMax]} {
      set chosen $row
      break
    }
  }
  if {$chosen eq "NULL"} {
    utl::error FLW 992 "Spine: no row at y = $y um for [$inst getName]"
  }
  lassign [$chosen getOrigin] row_x row_y
  set site_width [[$chosen getSite] getWidth]
  set width [$master getWidth]
  set left [expr {round($x * $dbu - $width / 2.0)}]
  set left [expr {$row_x + round(double($left - $row_x) / $site_width) * $site_width}]

  # Step off the row's fixed cells
  # A tap cell under the ideal spot stops detailed placement (DPL-0033, tile run t22), so the
  # cell takes the nearest free sites instead.
  set fixed {}
  foreach other [$block getInsts] {
    if {$other eq $inst || [lsearch -exact {FIRM LOCKED COVER} [$other getPlacementStatus]] < 0} {
      continue
    }
    set box [$other getBBox]
    if {[$box yMin] < $row_y + [[$chosen getSite] getHeight] && [$box yMax] > $row_y} {
      lappend fixed [list [$box xMin] [$box xMax]]
    }
  }
  set found 0
  for {set step 0} {$step <= 200 && !$found} {incr step} {
    foreach candidate [list [expr {$left - $step * $site_width}] [expr {$left + $step * $site_width}]] {
      set clear 1
      foreach span $fixed {
        if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set left $candidate
        set found 1
        break
      }
    }
  }
  if {!$found} {
    utl::error FLW 993 "Spine: no free sites near x = $x um for [$inst getName]"
  }
  $inst setOrient [$chosen getOrient]
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
}

# Keep a spine's cells and nets out of every later repair and legalisation
# The non-default rule doubles the spacing at the default width on M6 and M7: the kit's width
# table allows 0.032 um there, and its deck forbids even multiples of the minimum width.
# The cells' supply pins are tied first: global_connect leaves cells alone once they are, and
# the first run of the spine (t18) left 18 supply pins of its cells on no net.
proc spine_protect {net_names} {
  global_connect
  set block [ord::get_db_block]
  set ndr [$block findNonDefaultRule CLOCK_SPINE]
  if {$ndr eq "NULL"} {
    create_ndr -name CLOCK_SPINE -spacing {M6 0.064 M7 0.064}
    set ndr [$block findNonDefaultRule CLOCK_SPINE]
  }
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 993 "Spine: no net $name"
    }
    $net setNonDefaultRule $ndr
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus FIRM
      }
      foreach supply [$inst getITerms] {
        if {[$supply getSigType] in {POWER GROUND} && [$supply getNet] eq "NULL"} {
          utl::error FLW 988 "Spine: [$inst getName]/[[$supply getMTerm] getName] is on no supply net"
        }
      }
      $inst setDoNotTouch 1
    }
    puts "Spine: $name and its [llength [$net getITerms]] cells fixed and left alone"
  }
}

# Gcell index of a coordinate along one axis of the grid
proc spine_gcell {lines value} {
  set index [lsearch -bisect -integer $lines $value]
  return [expr {$index < 0 ? 0 : $index}]
}

proc spine_gcell_box {xs ys ix0 iy0 ix1 iy1 die} {
  set x0 [lindex $xs $ix0]
  set y0 [lindex $ys $iy0]
  set x1 [expr {$ix1 + 1 < [llength $xs] ? [lindex $xs [expr {$ix1 + 1}]] : [$die xMax]}]
  set y1 [expr {$iy1 + 1 < [llength $ys] ? [lindex $ys [expr {$iy1 + 1}]] : [$die yMax]}]
  return [list $x0 $y0 $x1 $y1]
}

# Add one guide box and count its length by layer
proc spine_add_guide {net layer box lengths_name {term 0}} {
  upvar $lengths_name lengths
  lassign $box x0 y0 x1 y1
  set guide [odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0]
  if {$term} {
    $guide setIsConnectedToTerm 1
  }
  dict incr lengths [$layer getName] [expr {max($x1 - $x0, $y1 - $y0)}]
}

# Replace a spine net's guides by the designed ones
proc spine_guides {name} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 994 "Spine: no net $name"
  }
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    utl::error FLW 995 "Spine: no gcell grid, so no global route to replace"
  }
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set die [$block getDieArea]
  set row_span 1

  # Each pin's gcells, and the driver's row
  set pins {}
  set driver_row ""
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set ix0 [spine_gcell $xs [$box xMin]]
    set ix1 [spine_gcell $xs [$box xMax]]
    set iy0 [spine_gcell $ys [$box yMin]]
    set iy1 [spine_gcell $ys [$box yMax]]
    set pin_layer 1
    foreach geometry [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] {
      set tech_layer [$geometry getTechLayer]
      if {$tech_layer ne "NULL" && [$tech_layer getType] eq "ROUTING"} {
        set pin_layer [$tech_layer getRoutingLevel]
        break
      }
    }
    set centre_row [expr {($iy0 + $iy1) / 2}]
    set centre_column [expr {($ix0 + $ix1) / 2}]
    lappend pins [list $iterm $ix0 $iy0 $ix1 $iy1 $pin_layer $centre_column $centre_row]
    if {[$iterm isOutputSignal]} {
      set driver_row $centre_row
    }
  }
  if {$driver_row eq "" || [llength $pins] < 2} {
    utl::error FLW 996 "Spine: $name has no driver or no sink"
  }

  $net clearGuides
  set span_layer [$tech findRoutingLayer 6]
  set hop_layer [$tech findRoutingLayer 7]
  set lengths [dict create]
  # The east-west span on M6 along the driver's row, over every pin's column
  set columns [lmap pin $pins {lindex $pin 6}]
  set first [tcl::mathfunc::min {*}$columns]
  set last [tcl::mathfunc::max {*}$columns]
  set span_box [spine_gcell_box $xs $ys $first [expr {$driver_row - $row_span}] $last [expr {$driver_row + $row_span}] $die]
  spine_add_guide $net $span_layer $span_box lengths

  # Each pin: its gcells on every layer from its own up to M6, and an M7 hop when off the row
  foreach pin $pins {
    lassign $pin iterm ix0 iy0 ix1 iy1 pin_layer column row
    set top 6
    if {abs($row - $driver_row) > $row_span} {
      set top 7
      set low [expr {min($row, $driver_row)}]
      set high [expr {max($row, $driver_row)}]
      spine_add_guide $net $hop_layer [spine_gcell_box $xs $ys $column $low $column $high $die] lengths
    }
    set stack_box [spine_gcell_box $xs $ys $ix0 $iy0 $ix1 $iy1 $die]
    for {set level $pin_layer} {$level <= $top} {incr level} {
      spine_add_guide $net [$tech findRoutingLayer $level] $stack_box lengths [expr {$level == $pin_layer}]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set text {}
  dict for {layer length} $lengths {
    lappend text [format "%s %.1f" $layer [expr {double($length) / $dbu}]]
  }
  puts "Spine: $name guides [join $text {, }] um ([llength $pins] pins)"
}

# Report a spine net's routed wire by layer and its resistance by the platform's layer values
proc spine_wires {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts "Spine: $name has no wires yet"
    return
  }
  set dbu [$block getDbUnitsPerMicron]
  set lengths [dict create]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set geometry [$shape cget -shape]
      if {[$geometry isVia]} {
        continue
      }
      set layer [[$geometry getTechLayer] getName]
      dict incr lengths $layer [expr {max([$geometry getDX], [$geometry getDY])}]
    }
  }
  set text {}
  dict for {layer length} $lengths {
    lappend text [format "%s %.1f" $layer [expr {double($length) / $dbu}]]
  }
  puts "Spine: $name wires [join $text {, }] um"
}
