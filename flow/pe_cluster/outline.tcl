# Partition outline

source $::env(FLOW_LIB)/outline.tcl

# Count the netlist as placed
# Timing-driven placement strips the synthesis buffers first, so they are left out.
set areas [scan_netlist_area [ord::get_db_block]]
set cell_area [expr {[dict get $areas cells] - [dict get $areas buffers]}]
set macro_area [dict get $areas macros]
puts "Outline: scan netlist [format %.1f $cell_area] um2 of cells without buffers,\
  [format %.1f $macro_area] um2 of macros"

# Size the core
set placed_area [expr {$cell_area * $::env(PLACED_AREA_RATIO) + $macro_area}]
set core_area [expr {$placed_area / ($::env(PLACED_UTILIZATION) / 100.0)}]
set margin $::env(DIE_MARGIN)
set aspect $::env(OUTLINE_ASPECT)

# Solve for the die height
# The core is (aspect * height - 2 margin) by (height - 2 margin).
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set width [expr {$aspect * $height}]

# Snap the die to sites, tracks and row pairs
set width [snap_up $width 0.432]
set height [snap_up $height 0.540]
set_outline $width $height $margin
