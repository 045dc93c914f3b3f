# Partition floorplan

source $::env(FLOW_LIB)/pins.tcl
source $::env(FLOW_LIB)/macros.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set halo $::env(MACRO_ROWS_HALO_X)

# Place the clock pin mid-south
place_edge_pins south M5 [expr {$middle - 0.05}] [expr {$middle + 0.05}] core_clk

# Place crossbar and column pins east
set crossbar_pins [ports_matching xb_*]
set column_pins [ports_matching col_*]
set east_from [expr {$middle + 1.0}]
set east_to [expr {$core_x1 - 1.0}]
set share [expr {double([llength $crossbar_pins]) / ([llength $crossbar_pins] + [llength $column_pins])}]
set split [expr {$east_from + $share * ($east_to - $east_from)}]
place_edge_pins south M5 $east_from $split $crossbar_pins
place_edge_pins south M5 [expr {$split + 0.2}] $east_to $column_pins

# Place the other pins west
set other_pins [ports_matching {seq_* sts_* rst_n scan_* test_mode}]
set west_from [expr {$middle - 1.0 - 0.288 * [llength $other_pins]}]
place_edge_pins south M5 $west_from [expr {$middle - 1.0}] $other_pins

# Find the SRAMs
set filter_srams [macros_of fakeram_256x64 1]
set correction_srams [macros_of fakeram7_256x32 1]
set lane_srams [macros_of fakeram7_64x28 2]

# Place the filter SRAM west
# It is mirrored so that its pins face the array. place_macro moves each SRAM by up to
# 24 nm from the row, so that its M4 pins lie on tracks.
set filter [lindex $filter_srams 0]
set height [macro_height $filter]
set y [snap_to_row [expr {$core_y0 + ($core_y1 - $core_y0 - $height) / 2.0}] $core_y0]
place_macro -macro_name [$filter getName] -location [list $core_x0 $y] -orientation MY

# Place the lane SRAMs north-east
set top $core_y1
foreach lane $lane_srams {
  set y [snap_to_row [expr {$top - [macro_height $lane]}] $core_y0 down]
  place_macro -macro_name [$lane getName] -location [list [expr {$core_x1 - [macro_width $lane]}] $y] \
    -orientation R0
  set placed_y [expr {double([lindex [$lane getLocation] 1]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set top [expr {$placed_y - 2 * $halo}]
}

# Place the correction SRAM below
set correction [lindex $correction_srams 0]
set y [snap_to_row [expr {$top - [macro_height $correction]}] $core_y0 down]
place_macro -macro_name [$correction getName] \
  -location [list [expr {$core_x1 - [macro_width $correction]}] $y] -orientation R0

# Set the SRAM halos
foreach sram [concat $filter_srams $lane_srams $correction_srams] {
  set_macro_halo -macro_name [$sram getName] -halo [list $halo $halo]
}
