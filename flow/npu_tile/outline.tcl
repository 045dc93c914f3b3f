# Top outline

source $::env(FLOW_LIB)/outline.tcl
source $::env(FLOW_LIB)/macros.tcl

set block [ord::get_db_block]
set margin $::env(DIE_MARGIN)

# Measure a partition and a bank
set partition [lindex [macros_of pe_cluster 4] 0]
set bank [lindex [macros_of fakeram_256x64 8] 0]
set partition_width [macro_width $partition]
set partition_height [macro_height $partition]
puts "Outline: partition $partition_width x $partition_height um, bank [macro_width $bank] x [macro_height $bank] um"

# Fit four partitions in a row
set width [expr {4 * $partition_width + 3 * $::env(PARTITION_CHANNEL) + 2 * $margin}]

# Add the band for the banks
# The band holds a bank, its two halos and a strip of rows for the crossbar wiring.
set band [expr {[macro_height $bank] + 2 * $::env(MACRO_ROWS_HALO_Y) + $::env(BAND_STRIP)}]
set height [expr {$partition_height + $band + 2 * $margin}]
puts "Outline: band [format %.2f $band] um tall"

# Snap the die to sites, tracks and row pairs
set width [snap_up $width 0.432]
set height [snap_up $height 0.540]
set_outline $width $height $margin

# Report the band's room
set areas [scan_netlist_area $block]
set band_area [expr {($width - 2 * $margin) * $band - 8 * [macro_width $bank] * [macro_height $bank]}]
puts "Outline: [format %.0f [dict get $areas cells]] um2 of scan netlist cells in [format %.0f $band_area] um2 of band"
