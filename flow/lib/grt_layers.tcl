# Global-route layer adjustments before global routing
# GRT_LAYER_ADJUSTMENTS lists layer and share pairs. The floorplan's flat adjustment stays in
# force for routability-driven placement, which would inflate cells if it read these.
foreach {layer share} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
  puts "Route: $layer adjusted by $share"
}

# Free the hold delay cells
source $::env(FLOW_LIB)/delay_cells.tcl
