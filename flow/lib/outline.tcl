# Outline procedures

# Sum the cell, buffer and macro area
# Each DFFHQN is counted as the SDFH that will replace it.
proc scan_netlist_area {block} {
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set buffers 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
      set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
      if {[string match BUF* [$master getName]]} {
        set buffers [expr {$buffers + $area}]
      }
    }
  }
  return [dict create cells $cells buffers $buffers macros $macros]
}

proc snap_up {value step} {
  return [format %.3f [expr {ceil($value / $step - 1e-9) * $step}]]
}

# Hand the die and core to the stock floorplan
proc set_outline {width height margin} {
  set ::env(DIE_AREA) "0 0 $width $height"
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$width - $margin}] [expr {$height - $margin}]]
  puts "Outline: die $width x $height um, core $::env(CORE_AREA)"
}
