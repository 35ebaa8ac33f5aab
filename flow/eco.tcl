# ECO on the routed database
source [file join [file dirname [info script]] settings.tcl]

load_design $build/5_route.odb 1 1
run_hook eco
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_for_timing 5_eco_before

# Read the constraints again on the extracted wires
# A port budget counts from the register nearest the mean clock arrival,
# picked when the constraints are read. Picked on unextracted wires, it stood
# up to 11 ps later than the one sign-off picks, and hid hold misses at the
# scan chain heads.
read_func_mode
set_mode shift
read_sdc $shift_sdc_file
set_mode func
report_stage 5_eco_before

# Mend what the extracted wires show
# Hold is judged in both modes, with the tree stage's margin. This flow still
# reads hold about 2 ps better than sign-off between registers and up to 5 ps
# better at the scan chain heads, so ends that only just meet are padded too.
# Only new and resized cells move.
# Nets whose pins changed lose their wires and are routed again from the
# incremental global route.
set block [ord::get_db_block]
proc eco_round {round} {
  global block build eco_setup_margin hold_margin
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental

  # Repair slew and load on the extracted wires
  # The scan enable tree hangs below a port that the functional constraints
  # hold at 0, so its nets are repaired only with -case_ports.
  repair_design -case_ports

  # Repair setup with a little in hand
  # The fill and the final extraction cost up to about 2 ps.
  if {[worst_slack -max -corner slow] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_cell_moves
  }
  set hold [tcl::mathfunc::min {*}[lmap scene {fast shift_slow shift_fast} {worst_slack -min -scene $scene}]]
  if {$hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin -skip_cell_moves

    # Repair slew again with the test pins free
    # The test enable nets are constant under the case analysis of both modes,
    # so the repair does not see their slew, while sign-off judges it: one of
    # them left a clock gate's SE pin at 337 ps against its 320 ps limit. The
    # case analysis is lifted for this repair and read again after it.
    unset_case_analysis [get_ports {test_mode test_scan_en}]
    repair_design -case_ports -slew_margin 10
    read_func_mode
  }

  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }

  # Route the nets of the routing stage's last violations again
  if {$round == 1} {
    set route_drc [open $build/5_route_drc.rpt]
    set drc_nets 0
    foreach line [split [read $route_drc] "\n"] {
      if {[regexp {^\s*srcs:} $line]} {
        foreach source [regexp -all -inline {net:\S+} $line] {
          set net [$block findNet [string range $source 4 end]]
          if {$net eq "NULL"} {
            error "eco: 5_route_drc.rpt names $source, which the design does not have"
          }
          if {![$net isSpecial]} {
            dict set touched [$net getName] $net
            incr drc_nets
          }
        }
      }
    }
    close $route_drc
    puts "eco: $drc_nets nets of the routing stage's violations routed again"
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "eco: round $round, [dict size $touched] nets routed again"

  detailed_route -output_drc $build/5_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  set violations [detailed_route_num_drvs]
  puts "eco: round $round, $violations router violations"
  extract_for_timing 5_eco
  return $violations
}

# Repeat the round on the new wires
# The hold buffers of a round and the nets routed again change the wires of
# setup paths: in the two-lane build the first round left setup at +4.9 ps
# before its hold repair and at -5.4 ps once routed again. A further round
# repairs on the extracted wires of the last, until setup keeps its margin,
# up to eco_rounds rounds.
# Each round's database is saved, and the best clean round is kept. A repair
# that changes nothing in the end still strips the wires of the nets it
# tried, and one such round took the two-lane build from +2.8 to -1.1 ps
# once those nets were routed again.
file delete $build/5_eco_restore.txt
set best_round 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set violations [eco_round $round]
  set setup [worst_slack -max -corner slow]
  set hold [tcl::mathfunc::min {*}[lmap scene {fast shift_slow shift_fast} {worst_slack -min -scene $scene}]]
  puts [format "eco: round %d, setup %.1f ps at SS, hold %.1f ps" $round $setup $hold]
  write_db $build/5_eco_round$round.odb
  if {$violations == 0 && $hold >= 0 && ($best_round == 0 || $setup > $best_setup)} {
    set best_round $round
    set best_setup $setup
  }
  if {$violations > 0 || ($setup >= $eco_setup_margin && $hold >= 0)} {
    break
  }
}
set last_round [expr {min($round, $eco_rounds)}]

# Hand a better earlier round to the restore step
if {$best_round > 0 && $best_round != $last_round} {
  puts [format "eco: round %d kept, setup %.1f ps at SS" $best_round $best_setup]
  set restore [open $build/5_eco_restore.txt w]
  puts $restore $best_round
  close $restore
  for {set round 1} {$round <= $last_round} {incr round} {
    if {$round != $best_round} {
      file delete $build/5_eco_round$round.odb
    }
  }
  exit
}
report_stage 5_eco
write_db $build/5_eco.odb
for {set round 1} {$round <= $last_round} {incr round} {
  file delete $build/5_eco_round$round.odb
}
if {$violations > 0} {
  error "eco: $violations router violations remain, see 5_eco_drc.rpt"
}
