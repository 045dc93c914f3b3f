# ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
set start_time [clock seconds]

# Check the inputs
foreach name {NUM_CORES CORNERS RCX_RULES FILL_CELLS DETAILED_ROUTE_END_ITERATION ECO_EDITS_TCL} {
  if {![env_var_exists_and_non_empty $name]} {
    utl::error FLW 960 "ECO: $name is not set"
  }
}
set_thread_count $::env(NUM_CORES)
load_design 6_1_fill.odb 6_1_fill.sdc
if {![design_is_routed]} {
  utl::error FLW 962 "ECO: 6_1_fill.odb has unrouted nets"
}
set block [ord::get_db_block]
puts "ECO: $::env(DESIGN_NAME) on $::env(NUM_CORES) threads"

# Time the functional mode
# The flow's SDC leaves scan_en and test_mode free. Held at 0 here, the repair works on the
# paths that sign-off times in mode func, whose hold paths also cover mode shift.
read_sdc [file join [file dirname [file dirname $::env(FLOW_LIB)]] constraints func.sdc]
set_propagated_clock [all_clocks]

# Extract the routed wires
proc extract_wires {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OBJECTS_DIR)/$name.spef
  }
}

# Report limits and slack by corner
proc report_eco {label} {
  sta::find_timing
  set slew_count [sta::max_slew_violation_count]
  set cap_count [sta::max_capacitance_violation_count]
  puts "ECO: $label: $slew_count slew and $cap_count capacitance violations"
  set slack {}
  foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    dict set slack $corner [list $setup $hold]
    puts [format "ECO: %s: %s corner setup WNS %.1f ps, hold WNS %.1f ps" $label $corner $setup $hold]
  }
  report_checks -path_delay max > $::env(REPORTS_DIR)/6_1_eco_$label.rpt
  report_checks -path_delay min >> $::env(REPORTS_DIR)/6_1_eco_$label.rpt
  return [dict create slew $slew_count cap $cap_count slack $slack]
}

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_1_eco_before.spef
}
set before [report_eco before]

# Name a cell's master and place
proc cell_place {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# List a net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Sign a net's wires by their entry count, data length and wire length
proc wire_sign {wire} {
  return [list [$wire count] [$wire length] [$wire getLength]]
}

# Record cells and connections
remove_fillers
set old_places [dict create]
foreach inst [$block getInsts] {
  dict set old_places [$inst getName] [cell_place $inst]
}
set old_pins [dict create]
set old_wires [dict create]
foreach net [$block getNets] {
  dict set old_pins [$net getName] [net_pins $net]
  if {[$net getWire] ne "NULL"} {
    dict set old_wires [$net getName] [wire_sign [$net getWire]]
  }
}

# Make the level's edits
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
}
if {[env_var_exists_and_non_empty GRT_LAYER_ADJUSTMENTS]} {
  source $::env(FLOW_LIB)/grt_layers.tcl
}
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ECO_EDITS_TCL)
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $old_places]}] cells added"

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_places $name]
      && [lindex [dict get $old_places $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Destroy the wires of nets whose pins changed or moved
set changed_nets 0
set rerouted [dict create]
set moved_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_places $name] || [dict get $old_places $name] ne [cell_place $inst]} {
    lappend moved_boxes [$inst getBBox]
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  set changed [expr {![dict exists $old_pins $name] || [dict get $old_pins $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$changed} {
      break
    }
    set inst [$iterm getInst]
    set changed [expr {![dict exists $old_places [$inst getName]]
                       || [dict get $old_places [$inst getName]] ne [cell_place $inst]}]
  }
  if {$changed} {
    dict set rerouted $name 1
    incr changed_nets
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "ECO: $changed_nets nets to reroute"

# Destroy the wires of the neighbours' nets
# A new or moved cell can take the only access point of a pin beside it, and the router then
# stops with DRT-1231 on a net that kept its wires. Nets of every cell that abuts a changed
# cell in its row are rerouted as well, except nets left alone (a level's clock spines).
set reach [expr {[$block getDbUnitsPerMicron] / 2}]
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
}
set neighbour_nets 0
foreach box $moved_boxes {
  if {![dict exists $rows [$box yMin]]} {
    continue
  }
  foreach inst [dict get $rows [$box yMin]] {
    set other [$inst getBBox]
    if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch] || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      dict set rerouted [$net getName] 1
      incr neighbour_nets
    }
  }
}
puts "ECO: $neighbour_nets neighbouring nets to reroute"

# Route the changed nets
# A pin that still has no access point stops the router with DRT-1231. Its net loses its
# wires too and the route starts again, at most ECO_ROUTE_ATTEMPTS times.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_1_eco_congestion.rpt
set route_args {}
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args OR_SEED -or_seed 1
set attempts [expr {[info exists ::env(ECO_ROUTE_ATTEMPTS)] ? $::env(ECO_ROUTE_ATTEMPTS) : 3}]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_1_eco_drc.rpt \
                 -droute_end_iter [expr {min($::env(DETAILED_ROUTE_END_ITERATION), 20)}] -verbose 1 {*}$route_args} message]} {
    break
  }
  # The router's Tcl error can hold only its message id, so the pin is then taken from the log.
  if {![regexp {Pin (\S+) does not have access point} $message match pin_name] && $message eq "DRT-1231"} {
    set log_name [file join $::env(LOG_DIR) eco.log]
    if {[file exists $log_name]} {
      set log_file [open $log_name]
      set log_text [read $log_file]
      close $log_file
      set named [regexp -all -inline {Pin (\S+) does not have access point} $log_text]
      if {[llength $named] > 0} {
        set pin_name [lindex $named end]
        set message "Pin $pin_name does not have access point"
      }
    }
  }
  if {$attempt >= $attempts || ![regexp {Pin (\S+) does not have access point} $message match pin_name]} {
    utl::error FLW 965 "ECO: detailed route stopped on attempt $attempt: $message"
  }
  # The database holds some names with the router's escapes and some without.
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    set pin_name [string map {\\ {}} $pin_name]
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 966 "ECO: no cell for pin $pin_name named by the router"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
  set net [$iterm getNet]
  puts "ECO: attempt $attempt stopped at $pin_name; rerouting [$net getName] and its cell's nets"
  foreach other [$inst getITerms] {
    set other_net [$other getNet]
    if {$other_net ne "NULL" && ![$other_net isSpecial] && ![$other_net isDoNotTouch] && [$other_net getWire] ne "NULL"} {
      dict set rerouted [$other_net getName] 1
      odb::dbWire_destroy [$other_net getWire]
    }
  }
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_1_eco_congestion.rpt
}

# Reroute the nets that the router's markers name
# New cells and rerouted nets can meet wires of nets that kept their routes, which the router
# does not rip up: in run t23 it stayed at 1,737 markers for 64 iterations, between new nets
# and kept ones. Every net that a marker names loses its wires, and the route runs again, at
# most twice. Each route stops after 20 iterations, since the markers that stay after those
# are the ones that the next round takes up.
for {set round 1} {[detailed_route_num_drvs] > 0 && $round <= 2} {incr round} {
  set report_file [open $::env(REPORTS_DIR)/6_1_eco_drc.rpt]
  set report_text [read $report_file]
  close $report_file
  set marker_nets [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $report_text] {
    dict set marker_nets $name 1
  }
  set destroyed 0
  foreach name [dict keys $marker_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    dict set rerouted [$net getName] 1
    incr destroyed
  }
  puts "ECO: marker round $round, [detailed_route_num_drvs] violations, $destroyed of the [dict size $marker_nets] nets that they name rerouted"
  if {$destroyed == 0} {
    break
  }
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_1_eco_congestion.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/6_1_eco_drc.rpt -droute_end_iter 20 -verbose 1 {*}$route_args
}
set drc_count [detailed_route_num_drvs]

# Count the nets whose wires changed beyond those that were rerouted
set kept 0
set rewired {}
dict for {name sign} $old_wires {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  if {[dict exists $rerouted $name]} {
    continue
  }
  if {[wire_sign [$net getWire]] eq $sign} {
    incr kept
  } else {
    lappend rewired $name
  }
}
# The router writes every net back, so this counts what it changed, not what it was given.
puts "ECO: $kept other nets kept their wires, [llength $rewired] were written back changed: [lrange $rewired 0 9]"

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the repaired database before extracting
# Extraction drops the router's patch wires from the database in memory: run t9's and run
# t12's trial copies, written after it, lost every patch and failed sign-off's routing check
# with thousands of minimum-area and corner-spacing markers.
write_db $::env(RESULTS_DIR)/6_1_eco.odb

# Compare with the routed database
extract_wires 6_1_eco_after
set after [report_eco after]
set failures {}
if {$drc_count > 0} {
  lappend failures "$drc_count routing violations left"
}
if {![design_is_routed]} {
  lappend failures "unrouted nets left"
}
dict for {corner slack} [dict get $after slack] {
  foreach check {setup hold} old [dict get $before slack $corner] new $slack {
    puts [format "ECO: %s corner %s WNS %.1f -> %.1f ps" $corner $check $old $new]
  }
}
if {[llength $failures] > 0} {
  file rename -force $::env(RESULTS_DIR)/6_1_eco.odb $::env(RESULTS_DIR)/6_1_eco-failed.odb
  utl::error FLW 964 "ECO: [join $failures {; }] (database in 6_1_eco-failed.odb)"
}

# Put the repaired database in place of the routed one
file rename -force $::env(RESULTS_DIR)/6_1_eco.odb $::env(RESULTS_DIR)/6_1_fill.odb
puts "ECO: wrote 6_1_fill.odb in [expr {([clock seconds] - $start_time) / 60}] minutes"
