# Placement
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan.tcl

load_design $build/2_floorplan.odb
run_hook place
set_placement_padding -global -left $place_pad -right $place_pad

# Hold the writer's word register at the middle of the bank pins
# Each word bit drives the write data pin of every history bank. With the
# banks in two rows the placer was free to pull the register towards one row,
# and a layout with it beside bank c0_p0 started placement 201 ps short at the
# far bank of the other row. A region at the centre of the banks' pin edges
# keeps every bank within half the spread of the rows.
if {[lsearch -exact $word_region_levels $level] >= 0} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pin_x {}
  set pin_y {}
  foreach inst [$block getInsts] {
    if {[string match *u_bank_c*_p*.u_sram.u_macro [$inst getName]]} {
      set box [$inst getBBox]
      lappend pin_x [$box xMin]
      lappend pin_y [$box yMin] [$box yMax]
    }
  }
  if {[llength $pin_x] != 8 * $::env(LANES)} {
    error "place: found [llength $pin_x] history banks, expected [expr {8 * $::env(LANES)}]"
  }
  set centre_x [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2}]
  set centre_y [expr {([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2}]

  # Size the region for the register and its clock gate
  set members {}
  set member_area 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_writer\.(w_data\\?\[|u_word_gate\.)} $name]} {
      lappend members $inst
      set master [$inst getMaster]
      set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  if {[llength $members] != 257} {
    error "place: found [llength $members] word register cells and gate, expected 257"
  }
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set side [expr {sqrt($member_area / $word_region_density)}]
  set half_width [expr {int(ceil($side / 2 / $site_width)) * $site_width}]
  set half_height [expr {int(ceil($side / 2 / $row_height)) * $row_height}]
  set core [$block getCoreArea]
  set x0 [expr {[$core xMin] + (($centre_x - $half_width - [$core xMin]) / $site_width) * $site_width}]
  set y0 [expr {[$core yMin] + (($centre_y - $half_height - [$core yMin]) / $row_height) * $row_height}]
  set region [odb::dbRegion_create $block word_register]
  odb::dbBox_create $region $x0 $y0 [expr {$x0 + 2 * $half_width}] [expr {$y0 + 2 * $half_height}]
  set group [odb::dbGroup_create $region word_register]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "place: word register region %.2f %.2f %.2f %.2f um, %d cells" \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
    [expr {double($x0 + 2 * $half_width) / $dbu}] [expr {double($y0 + 2 * $half_height) / $dbu}] [llength $members]]
}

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

# Buffer the inputs held by case analysis
# buffer_ports passes by the test controls and the scan inputs, which the
# functional constraints hold at 0 although they switch in test. Each gets its
# buffer beside its pin, kept by dont_touch because repairs remove buffers
# put in by hand.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set held_inputs [list test_mode test_scan_en]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend held_inputs "test_scan_in\[$chain\]"
}
foreach name $held_inputs {
  set bterm [$block findBTerm $name]
  set box [$bterm getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  insert_buffer -buffer_cell $port_buffer -net [$bterm getNet] -location [list $x $y] -buffer_name held_input
  set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]

  # Delay a scan input ahead of its chain's first flop
  # A scan input's hold budget counts from the register nearest the mean
  # clock arrival with nothing outside, and the chain's first flop can hang
  # on a late branch of the tree, which left a chain head short of hold in
  # shift. Every chain head therefore gets a delay cell of its own, kept like
  # the port buffer. This flow times the cell 2 to 4.6 ps slower than
  # sign-off does, which the ECO stage's hold margin of 5 ps covers.
  if {[string match test_scan_in* $name]} {
    set head_net [[$buffer findITerm Y] getNet]
    insert_buffer -buffer_cell $scan_in_delay_cell -net $head_net -buffer_name scan_in_delay -net_name scan_in_delay_net
    foreach iterm [$head_net getITerms] {
      if {[$iterm getInst] ne $buffer} {
        set_dont_touch [get_cells [[$iterm getInst] getName]]
      }
    }
  }
  set_dont_touch [get_cells [$buffer getName]]
}
puts "place: [llength $held_inputs] held inputs buffered, scan inputs delayed"

repair_design
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
detailed_placement
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement

# Rebuild logic where sizing falls short
# Sizing and buffering alone left the lanes' adder chains, ripple carries of
# some 20 cells, up to 62 ps short of the clock. A repair that may also
# rebuild their cones and swap threshold voltages met it. It runs only on a
# miss, because rebuilt cones take the equivalence check longer.
estimate_parasitics -placement
if {[worst_slack -max -corner slow] < 0} {
  repair_timing -setup
  detailed_placement
}
optimize_mirroring
check_placement -verbose
check_port_buffers {core_clk rx_clk}

estimate_parasitics -placement
report_stage 3_place
write_db $build/3_place.odb
write_def $build/3_place.def
