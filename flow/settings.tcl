# Flow settings

set design     ulrx
set platform   $::env(PLATFORM_DIR)
set build      $::env(BUILD_DIR)
set sdc_file   $::env(SDC_FILE)
set shift_sdc_file $::env(SHIFT_SDC_FILE)
set threads    $::env(NUM_THREADS)
set level      $::env(LEVEL)
set flow_dir   [file dirname [info script]]

# Libraries
set lib_dir    $platform/lib/NLDM
set vt_tags    {L R SL}
set macro_names {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}

set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach tag $vt_tags {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macro_names {
  lappend lef_files $platform/lef/$macro.lef
}

# The sequential libraries are read from copies in the build folder, whose
# clock gates pass the clock in shift too
source [file join $flow_dir clock_gate_arcs.tcl]

proc corner_libs {corner} {
  global lib_dir macro_names build
  set files {}
  file mkdir $build/liberty
  foreach vt {LVT RVT SLVT} {
    set seq asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    if {![file exists $build/liberty/$seq]} {
      copy_clock_gate_liberty $lib_dir/$seq $build/liberty/$seq
    }
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
                  $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
                  $build/liberty/$seq \
                  $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  # The macros have one typical view, read for both corners
  foreach macro $macro_names {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICGx*DC*}

# Floorplan
set core_utilization  0.63
set die_aspect        2.0

# Frozen cores
# Each build's core is fixed at its RTL freeze, so that a later RTL change
# moves no macro, pin or bump. The area rule above only sizes a new build.
set frozen_core [dict create ulrx {365.688 183.060} ulrx_dual {496.422 248.400}]
set core_margin       1.08
set keepout_size      80.0
set bank_channel      20.0
set macro_halo        1.0
set row_halo          2.0
set tap_cell          TAPCELL_ASAP7_75t_L
set tap_distance      25
set pin_layers        {M4 M6 M5}
set sliver_gap        14.0
set band_least        67.0

# Power grid
set bump_pitch        50.0
set bump_first        {25.0 25.0}
set bump_pad          20.0
set bump_rows         4
set m9_width          1.8
set m9_pairs          5
set m9_pair_pitch     5.6
set m8_width          2.0
set m8_pitch          6.0
set m7_width          0.640
set m7_pitch          4.0
set m6_width          0.288
set m6_pitch          5.4
set macro_m6_pitch    1.35
set m5_width          {0.504 0.120}
set m5_pitch          10.8
set rail_reach        6.0
set m6_m7_cut_pitch   0.078
set m8_m9_cut_pitch   0.114

# Scan
set scan_chains       32
set scan_enable_fanout 24
set scan_in_delay_cell HB2xp67_ASAP7_75t_L
set port_buffer       BUFx3_ASAP7_75t_SL

# Placement
set place_density     0.70
set place_pad         1
set word_region_density 0.5
set word_region_levels {ulrx_dual}

# Clock tree
set cts_root_buffer   BUFx12f_ASAP7_75t_L
set cts_buffers       {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_wire_layer    M7
set cts_max_skew      30
set cts_trim_tolerance 3
set cts_trim_slew     50
set hold_margin       5
set sram_buffer_cell  BUFx6f_ASAP7_75t_L
set sram_feed_cell    BUFx8_ASAP7_75t_L
set sram_tap_cell     BUFx8_ASAP7_75t_L
set sram_tap_reach    300
set sram_feed_span    100
set sram_clock_advance 50
set sram_clock_rounds 10
set sram_clock_tolerance 5
set sram_buffer_reach 12.0

# Routing
set signal_layers     M2-M7
set clock_layers      M4-M7
set route_adjustment  0.25
set route_eco_violations 20

# ECO on the routed database
set eco_setup_margin  5
set eco_rounds        3

# Load a saved stage
# Behind the clock tree the constraints count port budgets from the mean
# clock arrival, so they are read with clock_tree_built set.
proc load_design {db_file {tree_built 0} {shift 0}} {
  global lef_files sdc_file threads platform dont_use_cells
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
  read_db $db_file
  set ::clock_tree_built $tree_built
  if {$shift} {
    read_func_mode
    add_shift_mode
  } else {
    read_sdc $sdc_file
  }
  source $platform/setRC.tcl
  set_dont_use $dont_use_cells
}

# Read the functional constraints as a mode of their own
# The first set_mode drops the constraints read so far.
proc read_func_mode {} {
  global sdc_file
  set_mode func
  read_sdc $sdc_file
}

# Time the shift mode beside the functional one
# The shift mode gets scenes of its own, and repairs from here on see all
# four. Behind the tree only, since the shift budgets need its arrivals.
proc add_shift_mode {} {
  global shift_sdc_file
  set_mode shift
  define_scene shift_slow -mode shift -liberty [corner_libs SS]
  define_scene shift_fast -mode shift -liberty [corner_libs FF]
  read_sdc $shift_sdc_file
  set_propagated_clock [all_clocks]
  set_mode func
  set ::shift_timed 1
}

# Report timing and cells at a stage
proc report_stage {stage} {
  global build
  set wns [worst_slack -max -corner slow]
  set tns [total_negative_slack -max -corner slow]
  set hold [worst_slack -min -corner fast]
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps at SS; hold WNS %.1f ps at FF" $stage $wns $tns $hold]
  report_checks -corner slow -path_delay max -group_path_count 50 -sort_by_slack -format end > $build/${stage}_ends.rpt
  report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $build/${stage}_setup.rpt
  report_checks -corner fast -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $build/${stage}_hold.rpt

  # Shift mode, whose hold binds at the slow corner
  if {[info exists ::shift_timed]} {
    puts [format "%s: setup WNS %.1f ps at SS; hold WNS %.1f ps at SS, %.1f ps at FF in shift" $stage \
      [worst_slack -max -scene shift_slow] [worst_slack -min -scene shift_slow] [worst_slack -min -scene shift_fast]]
    report_checks -scene shift_slow -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $build/${stage}_shift_hold.rpt
    report_checks -scene shift_fast -path_delay min -group_path_count 10 -sort_by_slack -digits 1 >> $build/${stage}_shift_hold.rpt
  }

  # Count cells by threshold voltage
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "%s: %d cells, %.1f%% SLVT" $stage $cells [expr {100.0 * $slvt / max($cells, 1)}]]
  report_design_area
}

# Check that a buffer stands behind every input and before every output
# Clock inputs feed the tree's root buffer only once the tree stands, so a
# stage before it names them in skip.
proc check_port_buffers {{skip {}}} {
  set bare {}
  set ports 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $skip} {
      continue
    }
    incr ports
    foreach iterm [$net getITerms] {
      set direction [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {$direction && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend bare [$bterm getName]
        break
      }
    }
  }
  if {[llength $bare] > 0} {
    error "ports: [llength $bare] of $ports ports meet logic with no buffer: [lrange $bare 0 9]"
  }
  puts "ports: each of $ports ports has a buffer"
}

# Extract the routed wires and time with them
proc extract_for_timing {name} {
  global build platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  read_spef $build/$name.spef
}

# Run the tool hooks of a stage, where the make include names a file of them
proc run_hook {stage} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
    if {[llength [info procs hook_$stage]] > 0} {
      hook_$stage
    }
  }
}
