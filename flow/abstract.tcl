# Partition abstract

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# Read the placed constraints without their input drivers
# write_timing_model would count the clock port's driving cell into every arc.
set placed_sdc [open $::env(RESULTS_DIR)/3_place.sdc]
set model_sdc_name $::env(OBJECTS_DIR)/abstract.sdc
set model_sdc [open $model_sdc_name w]
while {[gets $placed_sdc line] >= 0} {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $model_sdc $line
  }
}
close $placed_sdc
close $model_sdc
read_sdc $model_sdc_name
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Write the slow-corner timing model
# Clocks are still ideal here, so the model carries no insertion delay.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_slow -cell_name $::env(DESIGN_NAME) \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_slow.lib
puts "Abstract: wrote $::env(DESIGN_NAME)_slow.lib"

# Write the blocked LEF
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
puts "Abstract: wrote $::env(DESIGN_NAME).lef"
