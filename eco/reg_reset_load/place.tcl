# ECO placement

set prefix eco_reg_reset_load_
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]

# Apply the netlist edits
source $::env(ECO_PATCH_DIR)/edits.tcl
set new_insts {}
foreach inst [$block getInsts] {
  if {[string match "${prefix}*" [$inst getName]]} {
    lappend new_insts $inst
  }
}
puts "ECO: [llength $new_insts] new cells"

# Seed each new cell at the mean of the placed cells that it connects to
# A cell that meets only other new cells waits for their seeds, hence the passes.
set seeded [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_insts {
    if {[dict exists $seeded [$inst getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net isSpecial] || [$net getSigType] != "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {$owner == $inst} {
          continue
        }
        if {[$owner isPlaced] || [dict exists $seeded [$owner getName]]} {
          set box [$owner getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set seeded [$inst getName] [list $x $y]
  }
}
if {[dict size $seeded] != [llength $new_insts]} {
  error "ECO: only [dict size $seeded] of [llength $new_insts] new cells have a seed"
}

# Clear fill around each seed
# Only fill and decap cells go, so every start cell keeps its place.
set dbu [$block getDbUnitsPerMicron]
set half_width [expr {int(3.0 * $dbu)}]
set half_height [expr {int(0.27 * 2.5 * $dbu)}]
set cleared 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  foreach {name seed} $seeded {
    lassign $seed x y
    if {[$box xMax] > $x - $half_width && [$box xMin] < $x + $half_width &&
        [$box yMax] > $y - $half_height && [$box yMin] < $y + $half_height} {
      odb::dbInst_destroy $inst
      incr cleared
      break
    }
  }
}
puts "ECO: removed $cleared fill cells around the seeds"

# Lock every start cell
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst isPlaced]} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}

# Legalize the new cells
detailed_placement
foreach inst $new_insts {
  set seed [dict get $seeded [$inst getName]]
  set location [$inst getLocation]
  set moved [expr {(abs([lindex $location 0] - [lindex $seed 0]) + abs([lindex $location 1] - [lindex $seed 1])) / double($dbu)}]
  puts [format "ECO: %s %s at (%.3f, %.3f), %.2f um from its seed" [$inst getName] [[$inst getMaster] getName] \
    [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] $moved]
}

# Unlock the start cells
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# Fill the gaps again
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(ECO_RESULTS_DIR)/eco_placed.odb
write_def $::env(ECO_RESULTS_DIR)/eco_placed.def
puts "ECO: placed database written"
