# ECO routing check

read_db $::env(ECO_RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bound the nets that were routed
set routed_file [open $::env(ECO_RESULTS_DIR)/eco_routed_nets.txt]
set names [split [string trim [read $routed_file]] "\n"]
close $routed_file
set x1 1e12
set y1 1e12
set x2 -1e12
set y2 -1e12
foreach name $names {
  set net [$block findNet $name]
  if {$net == "NULL" || [$net getWire] == "NULL"} {
    utl::error FLW 990 "ECO check: net $name has no wire"
  }
  set box [[$net getWire] getBBox]
  set x1 [expr {min($x1, [$box xMin])}]
  set y1 [expr {min($y1, [$box yMin])}]
  set x2 [expr {max($x2, [$box xMax])}]
  set y2 [expr {max($y2, [$box yMax])}]
}
set margin [expr {$dbu}]
set area [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
puts "ECO check: [llength $names] routed nets within [lmap value $area {expr {$value / double($dbu)}}] um"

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
