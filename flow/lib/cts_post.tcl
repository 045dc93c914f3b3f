# Clock tree repair

source $::env(FLOW_LIB)/clock_tree.tcl

# Hang each SRAM on the nearest leaf of its register tree
set block [ord::get_db_block]
foreach held $::sram_clock_pins {
  lassign $held inst_name mterm root_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm [$mterm getName]]
  set leaf [nearest_leaf [$block findNet $root_name] [$iterm getBBox]]
  if {$leaf eq "NULL"} {
    utl::error FLW 940 "No register leaf below $root_name for $inst_name"
  }
  $iterm connect $leaf
  puts "Clock: $inst_name on [$leaf getName]"
}

# Balance the level's own clocks
if {[info exists ::env(CLOCK_TCL)]} {
  source $::env(CLOCK_TCL)
}

# Time the port budgets against the built tree
# The SDC is read again here because at_mean_arrival gives the reference pin only once clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# Order the scan chains on the tree
if {[info exists ::env(SCAN_ORDER_TCL)]} {
  source $::env(SCAN_ORDER_TCL)
}

# Add the flow's own hold budgets
# They are harder than sign-off's and reach the later stages through the stage's written SDC.
if {[info exists ::env(HOLD_BUDGET_SDC)]} {
  read_sdc $::env(HOLD_BUDGET_SDC)
}
estimate_parasitics -placement
report_tree "before repair"

# Repair setup and hold at both corners
source $::env(FLOW_LIB)/delay_cells.tcl
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose

# Report the repaired tree
estimate_parasitics -placement
report_tree "after repair"
report_clock_skew -digits 1
