# Hand-off views

set design $::env(DESIGN_NAME)
set views_dir $::env(WORK_HOME)/views
file mkdir $views_dir

# Write the constraints of one sign-off mode
# Each mode reads the files that sign-off reads for it, at the slow corner with the routed
# parasitics, so that the budgets that count from the mean clock arrival are resolved.
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  set constraints [file join [file dirname [file dirname $::env(FLOW_LIB)]] constraints]
  set mode_files [dict create \
    func [list $constraints/func.sdc $::env(LEVEL_SDC)] \
    shift [list $constraints/shift.sdc $::env(LEVEL_SDC) $constraints/${design}_shift.sdc]]
  foreach lib_file $::env(SLOW_LIB_FILES) {
    read_liberty $lib_file
  }
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set ::clock_tree_built 1
  foreach sdc_file [dict get $mode_files $mode] {
    read_sdc $sdc_file
  }
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
  puts "Views: wrote ${design}_$mode.sdc"
  exit
}

set corner $::env(VIEW_CORNER)
puts "Views: $design at the $corner corner"

# Read one corner
# Each corner gets a session of its own, because with several loaded every model takes the slow clock-to-output.
foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib_file
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Read the constraints without the input drivers
# write_timing_model would count the clock port's driving cell into every arc.
set level_sdc [open $::env(LEVEL_SDC)]
set model_sdc_name $::env(OBJECTS_DIR)/views_$corner.sdc
set model_sdc [open $model_sdc_name w]
while {[gets $level_sdc line] >= 0} {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $model_sdc $line
  }
}
close $level_sdc
close $model_sdc
set ::clock_tree_built 1
read_sdc $model_sdc_name
set_propagated_clock [all_clocks]

# Write the registers' mean clock arrival
# The top balances its registers against the partition's flops, whose mean arrival behind
# the clock pin the timing model does not carry: it gives only the earliest and the latest.
if {$corner eq "slow"} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    utl::error FLW 980 "No register clock arrivals in $design"
  }
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
  set clock_file [open $views_dir/${design}_slow_clock.txt w]
  puts $clock_file [format "mean_register_clock_arrival %.1f ps over %d register clock pins, min %.1f, max %.1f, slow corner" \
    $mean [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  close $clock_file
  puts "Views: wrote ${design}_slow_clock.txt, mean register clock arrival [format %.1f $mean] ps"
}

# Write the timing model
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
puts "Views: wrote ${design}_$corner.lib"

# Keep the corner's parasitics
# The kit has one set of extraction rules, so every corner carries the same SPEF.
file copy -force $::env(RESULTS_DIR)/6_final.spef $views_dir/${design}_$corner.spef
puts "Views: wrote ${design}_$corner.spef"

# Write the abstract, netlist and layout once
# The flow's own SDC stays out of the views, since its exceptions serve the flow only.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  file copy -force $::env(RESULTS_DIR)/6_final.v $views_dir/$design.v
  file copy -force $::env(RESULTS_DIR)/6_final.gds $views_dir/$design.gds
  puts "Views: wrote $design.lef, $design.v and $design.gds"
}
