# Pin placement procedures

# List the signal ports matching any pattern, bus bits in order
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spread pins over the layer's tracks between two points of one die edge
proc place_edge_pins {edge layer from to names} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set die [$block getDieArea]
  set depth [expr {4.0 * [$tech_layer getWidth] / $dbu}]
  set width [expr {double([$tech_layer getWidth]) / $dbu}]

  # Collect the tracks in the span
  if {$edge in {south north}} {
    set positions [$grid getGridX]
  } else {
    set positions [$grid getGridY]
  }
  set tracks {}
  foreach position $positions {
    set position [expr {double($position) / $dbu}]
    if {$position >= $from && $position <= $to} {
      lappend tracks $position
    }
  }
  set count [llength $names]
  if {$count == 0} {
    return
  }
  if {[llength $tracks] < $count} {
    utl::error FLW 901 "$count pins do not fit on the [llength $tracks] $layer tracks between $from and $to um"
  }

  # Place each pin on its track
  set step [expr {double([llength $tracks] - 1) / max($count - 1, 1)}]
  if {$count == 1} {
    set step 0
    set first [expr {[llength $tracks] / 2}]
  } else {
    set first 0
  }
  set index 0
  foreach name $names {
    set along [lindex $tracks [expr {$first + int(round($index * $step))}]]
    switch $edge {
      south {
        set location [list $along [expr {[$die yMin] / double($dbu) + $depth / 2}]]
        set size [list $width $depth]
      }
      north {
        set location [list $along [expr {[$die yMax] / double($dbu) - $depth / 2}]]
        set size [list $width $depth]
      }
      west {
        set location [list [expr {[$die xMin] / double($dbu) + $depth / 2}] $along]
        set size [list $depth $width]
      }
      east {
        set location [list [expr {[$die xMax] / double($dbu) - $depth / 2}] $along]
        set size [list $depth $width]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts "Pins: $count on $layer along the $edge edge from [format %.2f $from] to [format %.2f $to] um"
}
