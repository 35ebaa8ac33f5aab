# Kept round of the ECO
source [file join [file dirname [info script]] settings.tcl]

set restore [open $build/5_eco_restore.txt]
set round [string trim [read $restore]]
close $restore
load_design $build/5_eco_round$round.odb 1 1
run_hook eco
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_for_timing 5_eco

# Read the constraints again on the extracted wires
read_func_mode
set_mode shift
read_sdc $shift_sdc_file
set_mode func
report_stage 5_eco
write_db $build/5_eco.odb
file delete $build/5_eco_round$round.odb
puts "eco: round $round restored"
