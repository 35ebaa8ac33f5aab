# Placement
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan.tcl

load_design $build/2_floorplan.odb
run_hook place
set_placement_padding -global -left $place_pad -right $place_pad

# Place once to find the flops
global_placement -density $place_density -skip_io

# Stitch the scan chains
scan_stitch $scan_chains
scan_enable_tree BUFx4_ASAP7_75t_L $scan_enable_fanout

# Place again with timing
global_placement -density $place_density -timing_driven -routability_driven

# Repair and legalize
estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
detailed_placement
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
write_db $build/3_place.odb
write_def $build/3_place.def
