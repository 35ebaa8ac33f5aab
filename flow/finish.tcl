# Fill and final views
source [file join [file dirname [info script]] settings.tcl]

load_design $build/5_eco.odb 1 1
run_hook finish
set_propagated_clock [all_clocks]

# Fill the rows, decoupling cells first
# The placer takes the widest cell that fits a gap, so every gap of four
# sites or more gets a decoupling cell and only the narrow rest gets plain
# fillers. Each threshold voltage needs cells of its own implant.
set fillers {}
foreach tag $vt_tags {
  foreach size {10 6 4 2 1} {
    lappend fillers DECAPx${size}_ASAP7_75t_$tag
  }
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers

# Count the decoupling cells and their area
set decaps 0
set decap_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match DECAP* [$master getName]]} {
    incr decaps
    set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "fill: %d decoupling cells, %.1f um2" $decaps $decap_area]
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

# Read the constraints again on the extracted wires
# The port budgets' reference registers are then picked as sign-off picks
# them.
read_func_mode
set_mode shift
read_sdc $shift_sdc_file
set_mode func
report_stage 6_final
check_port_buffers
