# Fill and final views
source [file join [file dirname [info script]] settings.tcl]

load_design $build/5_eco.odb 1 1
run_hook finish
set_propagated_clock [all_clocks]

# Fill the rows
# Each threshold voltage needs fillers of its own implant.
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

# Check that every supply shape reaches a pad
check_power_grid -net VDD
check_power_grid -net VSS

# Write the final views
# The DEF and netlist are written before extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v
write_sdc $build/6_final.sdc

extract_for_timing 6_final
report_stage 6_final
check_port_buffers
