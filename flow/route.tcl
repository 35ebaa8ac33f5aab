# Routing
source [file join [file dirname [info script]] settings.tcl]

load_design $build/4_cts.odb 1
run_hook route
set_propagated_clock [all_clocks]

# Keep signals on M7 and below
# M8 and M9 carry only the power grid.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Route globally and judge it first
# A route with overflow stops here, before the long detailed route.
global_route -guide_file $build/5_route.guide \
  -congestion_report_file $build/5_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_global_route
write_db $build/5_global_route.odb

# Route in detail
detailed_route -output_drc $build/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations router violations"

extract_for_timing 5_route
report_stage 5_route
write_db $build/5_route.odb
write_def $build/5_route.def
# Leave a few violations to the ECO stage
# The router can end with a handful of violations that its last rounds did
# not open (one V5 cut spacing in 796,799 vias of ulrx once). The ECO stage
# routes the nets named in them again with the nets that it changes, and
# stops if any violation remains. More than route_eco_violations stop here.
if {$violations > $route_eco_violations} {
  error "route: $violations router violations remain, more than the $route_eco_violations that the ECO stage takes, see 5_route_drc.rpt"
}
