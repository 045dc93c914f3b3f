# Macro procedures

# Find the instances of one master, as many as the floorplan expects
proc macros_of {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 902 "Expected $count instances of $master_name, found [llength $found]"
  }
  set by_name {}
  foreach inst $found {
    dict set by_name [$inst getName] $inst
  }
  return [lmap name [lsort -dictionary [dict keys $by_name]] {dict get $by_name $name}]
}

proc macro_width {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc macro_height {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Snap to the row grid
proc snap_to_row {value origin {direction up}} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [expr {double([$site getHeight]) / [$block getDbUnitsPerMicron]}]
  set rows [expr {($value - $origin) / $row_height}]
  if {$direction eq "down"} {
    set rows [expr {floor($rows + 1e-9)}]
  } else {
    set rows [expr {ceil($rows - 1e-9)}]
  }
  return [format %.3f [expr {$origin + $rows * $row_height}]]
}

# Snap to the site grid
proc snap_to_site {value origin} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [expr {double([$site getWidth]) / [$block getDbUnitsPerMicron]}]
  return [format %.3f [expr {$origin + round(($value - $origin) / $site_width) * $site_width}]]
}
