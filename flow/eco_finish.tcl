# Fill, views and timing of the routed ECO
source [file join [file dirname [info script]] settings.tcl]

# Load the spliced layout
# This follows load_design, which reads a database, with the DEF in its place.
set_thread_count $threads
foreach lef $lef_files {
  read_lef $lef
}
define_corners slow fast
foreach file [corner_libs SS] {
  read_liberty -corner slow $file
}
foreach file [corner_libs FF] {
  read_liberty -corner fast $file
}
read_def $build/6_eco_spliced.def
set ::clock_tree_built 1
read_func_mode
add_shift_mode
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Check that the ECO's nets carry wires
set list_file [open $build/6_eco_rerouted.txt]
set touched [split [string trim [read $list_file]] "\n"]
close $list_file
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "eco_finish: net $name has no wires in the spliced layout"
  }
}

# Fill the sites that the new cells left
# A DEF carries no global connection rules, so they are set again for the
# new fill cells' supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set fillers {}
foreach tag $vt_tags {
  foreach size {10 6 4 2 1} {
    lappend fillers DECAPx${size}_ASAP7_75t_$tag
  }
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement -prefix ECO_FILL_ $fillers
global_connect
check_placement -verbose
set fill_added 0
foreach inst [$block getInsts] {
  if {[string match ECO_FILL_* [$inst getName]]} {
    incr fill_added
  }
}

# Time the changed layout on its extracted wires
# Extraction names every net whose metal misses a pin, which would be a
# touched net that the router left unfinished.
utl::teeStringBegin
extract_for_timing 6_final
set extraction [utl::teeStringEnd]
set open_nets [regexp -all -inline {RCX-0570\] Net (\S+) is open} $extraction]
if {[llength $open_nets] > 0} {
  error "eco_finish: [expr {[llength $open_nets] / 2}] nets are open, first [lindex $open_nets 1]"
}
read_func_mode
set_mode shift
read_sdc $shift_sdc_file
set_mode func

# Swap threshold voltages where the new wires cost setup
# Held wires send some new routes round about, and coupling to the new
# wires slows neighbouring paths too. A cell of the same footprint keeps
# every wire and place.
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set setup_routed [worst_slack -max -corner slow]
if {$setup_routed < $eco_setup_margin} {
  repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_last_gasp -setup_margin $eco_setup_margin
}
set vt_swapped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    error "eco_finish: the threshold swaps added $name"
  }
  lassign [dict get $start_cells $name] master location orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    error "eco_finish: the threshold swaps moved $name"
  }
  if {$master ne [[$inst getMaster] getName]} {
    lappend vt_swapped "$name [[$inst getMaster] getName]"
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  error "eco_finish: the threshold swaps removed cells"
}

# Write the final views
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v
write_sdc $build/6_final.sdc
report_stage 6_final
check_port_buffers
set setup_after [worst_slack -max -corner slow]
set hold_after [tcl::mathfunc::min {*}[lmap scene {fast shift_slow shift_fast} {worst_slack -min -scene $scene}]]

# Report the paths through the new cells
set list_file [open $build/6_eco_added.txt]
set added [split [string trim [read $list_file]] "\n"]
close $list_file
file delete $build/6_final_eco_paths.rpt
foreach name $added {
  report_checks -through [get_pins $name/Y] -corner slow -path_delay max -digits 1 >> $build/6_final_eco_paths.rpt
  report_checks -through [get_pins $name/Y] -corner fast -path_delay min -digits 1 >> $build/6_final_eco_paths.rpt
}

# Sum up the ECO
set lines {}
foreach file [list $build/6_eco_placed.rpt $build/6_eco_routed.rpt] {
  set report [open $file]
  lappend lines {*}[split [string trim [read $report]] "\n"]
  close $report
}
set before [lsearch -inline -glob $lines "slack before: *"]
if {![regexp {setup (-?[\d.]+) ps, hold (-?[\d.]+) ps} $before -> setup_before hold_before]} {
  error "eco_finish: no start slack in 6_eco_placed.rpt"
}
set lines [lsearch -all -inline -not -glob $lines "slack before: *"]
lappend lines "nets routed again in all: [llength $touched]"
lappend lines [format "setup after routing: %.1f ps at SS, cells swapped to a faster threshold: %d (%s)" \
  $setup_routed [llength $vt_swapped] [join $vt_swapped {, }]]
lappend lines "fill cells added in the gaps left: $fill_added"
lappend lines [format "setup %.1f to %.1f ps at SS, hold %.1f to %.1f ps" $setup_before $setup_after $hold_before $hold_after]
set summary [open $build/6_final_eco.rpt w]
foreach line $lines {
  puts "functional_eco: $line"
  puts $summary $line
}
close $summary
