# Synthesis of ulrx

set top       $::env(DESIGN)
set build     $::env(BUILD_DIR)
set lib_dir   $::env(PLATFORM_DIR)/lib/NLDM
set sdc_file  $::env(SDC_FILE)
set rtl_files $::env(RTL_FILES)

set_thread_count $::env(NUM_THREADS)

# Read the slow corner, LVT first
# The first library fixes the units and gives the flops, so LVT leads and
# RVT and SLVT follow for sizing.
foreach vt {LVT RVT SLVT} {
  foreach kind {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib
                SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $kind $vt]
  }
}

# Read the macros last
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# Bar cells without a scan twin
# Every inferred flop must be a DFFHQNx1 to x3, which the scan step swaps for
# the SDFHx1 to x3 of the same drive. Scan flops, clock gates and latches come
# only from the wrappers, and the tiny xp cells crowd the pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQN*}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep registers as written
# Constant and equal registers stay, and each stores the value of the source,
# so the sign-off register check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units apart for a count by unit
# Logic is still optimized across the borders, and the cells are grouped into
# the modules, so each name begins with its unit. The flow's own netlist is
# flat; this count comes from a separate run.
set by_unit [expr {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)}]
if {$by_unit} {
  set_keep_hierarchy -all -across
}

read_rtl -top $top -define ULRX_LANES=$::env(LANES) {*}$rtl_files

# Keep the clock gates and synchronizer cells that the wrappers place
set placed_cells [get_cells -hierarchical -quiet -filter {ref_name =~ ICG* || ref_name =~ DFFASRHQN*}]
if {[llength $placed_cells] > 0} {
  set_dont_touch $placed_cells
}
puts "synth: [llength $placed_cells] placed clock gates and synchronizer cells kept"

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort $::env(SYNTH_EFFORT) -goal $::env(SYNTH_GOAL) -stages $build/1_synth_stages
write_hints $build/1_synth_hints

report_results > $build/1_synth_results.txt
report_cell_usage -flat > $build/1_synth_cells.txt
report_estimate -path_count 4 > $build/1_synth_estimate.txt
report_checks -path_count 20 > $build/1_synth_paths.txt

# Count cells and registers by top-level instance
array set unit_cells {}
array set unit_registers {}
array set unit_area {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [lindex [split $name ./] 0]
  if {$unit eq $name || [string match _* $unit]} {
    set unit (top)
  }
  if {![info exists unit_cells($unit)]} {
    set unit_cells($unit) 0
    set unit_registers($unit) 0
    set unit_area($unit) 0.0
  }
  incr unit_cells($unit)
  if {[string match {*$_*} $name]} {
    incr unit_registers($unit)
  }
  set unit_area($unit) [expr {$unit_area($unit) + [get_property $cell area]}]
}
set out [open $build/1_synth_units.txt w]
set total 0
puts $out [format "%-24s %8s %10s %12s" unit cells registers area_um2]
foreach unit [lsort [array names unit_cells]] {
  puts $out [format "%-24s %8d %10d %12.1f" $unit $unit_cells($unit) $unit_registers($unit) $unit_area($unit)]
  incr total $unit_cells($unit)
}
puts $out [format "%-24s %8d" total $total]
close $out
puts "synth: $total cells"

if {$by_unit} {
  write_netlist -flat -paths $build/1_synth.v
} else {
  write_netlist $build/1_synth.v
}
