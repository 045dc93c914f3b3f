# ECO routing check

read_db $::env(ECO_RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bound the new wiring
set box_file [open $::env(ECO_RESULTS_DIR)/eco_routed_box.txt]
lassign [string trim [read $box_file]] x1 y1 x2 y2
close $box_file
set margin $dbu
set area [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
puts "ECO check: routed wiring within [lmap value $area {expr {$value / double($dbu)}}] um"

# Check the design rules around them
if {[$block getGCellGrid] == "NULL"} {
  odb::dbGCellGrid_create $block
}
set grid [$block getGCellGrid]
set die [$block getDieArea]
set step [expr {int(3 * $dbu)}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
drt::check_drc -box $area -output_file $::env(ECO_RESULTS_DIR)/eco_drc.rpt
puts "ECO check: report written"
