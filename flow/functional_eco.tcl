# Functional ECO on the released layout
source [file join [file dirname [info script]] settings.tcl]

set start_db $::env(ECO_START_DB)
load_design $start_db 1 1
run_hook functional_eco
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Time the released layout on its own extracted wires
read_spef [file rootname $start_db].spef
report_stage eco_before
set setup_before [worst_slack -max -corner slow]
set hold_before [tcl::mathfunc::min {*}[lmap scene {fast shift_slow shift_fast} {worst_slack -min -scene $scene}]]

# Read the edits
set edits {}
set edit_file [open $::env(ECO_EDITS)]
foreach line [split [read $edit_file] "\n"] {
  if {[string trim $line] eq "" || [string match "#*" $line]} {
    continue
  }
  if {[llength $line] != 7} {
    error "functional_eco: cannot read the edit '$line'"
  }
  lappend edits $line
}
close $edit_file
puts "functional_eco: [llength $edits] edits from $::env(ECO_EDITS)"
if {[llength $edits] == 0} {
  error "functional_eco: no edit to make"
}

# Record the start's cells and places
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Find the nets that carry a register's Q, through buffers and inverters
# A net is kept with the number of inversions from the register's state, so
# a gate can take the nearest net of the right polarity.
proc leaf_nets {register_name} {
  set block [ord::get_db_block]
  set register [$block findInst $register_name]
  if {$register eq "NULL"} {
    error "functional_eco: the layout has no register $register_name"
  }
  set start {}
  foreach iterm [$register getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "Q"} {
        lappend start [list [$iterm getNet] 0]
      } elseif {$pin eq "QN"} {
        lappend start [list [$iterm getNet] 1]
      } else {
        error "functional_eco: register $register_name drives from pin $pin"
      }
    }
  }
  set found [dict create]
  while {[llength $start] > 0} {
    lassign [lindex $start 0] net inversions
    set start [lrange $start 1 end]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] [list $net $inversions]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set step 0
      } elseif {[regexp {^INV} $master]} {
        set step 1
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend start [list [$output getNet] [expr {($inversions + $step) % 2}]]
        }
      }
    }
  }
  return [dict values $found]
}

# Distance from a point to the nearest pin of a net
proc net_distance {net x y} {
  set best 1e30
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok pin_x pin_y
    if {$ok} {
      set best [expr {min($best, abs($pin_x - $x) + abs($pin_y - $y))}]
    }
  }
  return $best
}

# Index the fill cells by row
# New cells take the sites of fill cells only, so no start cell moves.
set fill_rows [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
foreach row_y [dict keys $fill_rows] {
  dict set fill_rows $row_y [lsort -integer -index 0 [dict get $fill_rows $row_y]]
}
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

# Find contiguous fill cells nearest a point that give a cell its width
proc free_place {x y width} {
  global fill_rows
  set best {}
  set best_distance 1e30
  foreach row_y [dict keys $fill_rows] {
    set row_distance [expr {abs($row_y - $y)}]
    if {$row_distance > $best_distance} {
      continue
    }
    set run {}
    foreach cell [dict get $fill_rows $row_y] {
      lassign $cell x_min x_max inst
      if {[llength $run] > 0 && [lindex $run end 1] != $x_min} {
        set run {}
      }
      lappend run $cell
      while {[llength $run] > 1 && [lindex $run end 1] - [lindex $run 1 0] >= $width} {
        set run [lrange $run 1 end]
      }
      if {[lindex $run end 1] - [lindex $run 0 0] >= $width} {
        set distance [expr {$row_distance + abs(([lindex $run 0 0] + [lindex $run end 1]) / 2 - $x)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $row_y $run]
        }
      }
    }
  }
  if {$best eq {}} {
    error "functional_eco: no free sites for a cell of width $width"
  }
  return $best
}

# Worst setup slack through a gate and the drivers of its input nets
# A new load on a net of the reset tree slows every path through that net,
# so those paths count as much as the gate's own.
proc edit_slack {gate} {
  set slack [get_property [get_pins [$gate getName]/Y] slack_max]
  foreach pin {A B} {
    foreach iterm [[[$gate findITerm $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slack [expr {min($slack, [get_property $driver slack_max])}]
      }
    }
  }
  return $slack
}

# Find where a gate can go on the way to an endpoint pin
# Repair buffers and inverter pairs between the enable's logic and the pin
# pass it unchanged, so a gate can stand at the pin or at the input of such a
# chain, wherever each net of the chain has one load. Each place is a net
# and the one load that the gate takes over from it.
proc insertion_points {iterm} {
  set points [list [list [$iterm getNet] $iterm]]
  set load $iterm
  set inversions 0
  while {[llength $points] < $::gate_places} {
    set net [$load getNet]
    set driver NULL
    set loads 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      } elseif {[$pin isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "NULL" || $loads != 1 || [llength [$net getBTerms]] > 0} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^INV} $master]} {
      set inversions [expr {1 - $inversions}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      break
    }
    set load NULL
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set load $pin
      }
    }
    if {$load eq "NULL"} {
      break
    }
    if {$inversions == 0} {
      lappend points [list [$load getNet] $load]
    }
  }
  return $points
}

# Keep the global router's state for the new routes
# The router's session that holds every other wire sees none of them in
# global routing, so the new routes' layers are chosen here, on the real
# occupancy, and handed over as guides.
global_route -start_incremental

# Make each edit
# The gate takes over one load of a net and drives it from a net of its own.
# Its place on the way to the pin, its threshold voltage and the leaf's net
# are chosen for the best setup slack on wires estimated from placement. The
# reset tree's nearest nets can be its slowest: in the two-lane build a
# bank's nearest net arrived 900 ps after the clock edge with a 424 ps slew.
set gate_masters [dict create and {AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL} or {OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL}]
set leaf_tries 12
set gate_places 4
set vt_gain 2.0
set touched [dict create]
set lost_pins {}
set added {}
set removed {}
set swapped {}
set index 0
estimate_parasitics -placement
foreach edit $edits {
  lassign $edit endpoint pin bit operation leaf_kind leaf inverted
  set inst [$block findInst $endpoint]
  if {$inst eq "NULL"} {
    error "functional_eco: the layout has no instance $endpoint"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $bit != 0} {
    error "functional_eco: $endpoint has no one-bit pin $pin"
  }
  if {$leaf_kind ne "reg"} {
    error "functional_eco: a gate on a $leaf_kind leaf is not implemented"
  }

  # List the leaf's nets of the right polarity
  set leaf_candidates {}
  foreach candidate [leaf_nets $leaf] {
    lassign $candidate net inversions
    if {$inversions == $inverted} {
      lappend leaf_candidates $net
    }
  }
  if {[llength $leaf_candidates] == 0} {
    error "functional_eco: no net of $leaf with polarity $inverted"
  }

  # Create the gate and its output net
  set masters [dict get $gate_masters $operation]
  set name eco_gate_$index
  set gate [odb::dbInst_create $block [$db findMaster [lindex $masters 0]] $name]
  set new_net [odb::dbNet_create $block eco_net_$index]
  [$gate findITerm Y] connect $new_net

  # Try each place and the nearest nets of the leaf
  set best {}
  set best_slack -1e30
  foreach point [insertion_points $iterm] {
    lassign $point net load
    lassign [$load getAvgXY] ok load_x load_y
    $gate setLocation [expr {int($load_x)}] [expr {int($load_y)}]
    $gate setPlacementStatus PLACED
    $load disconnect
    $load connect $new_net
    [$gate findITerm A] connect $net
    set ranked {}
    foreach candidate $leaf_candidates {
      lappend ranked [list $candidate [net_distance $candidate $load_x $load_y]]
    }
    foreach candidate [lrange [lsort -real -index 1 $ranked] 0 [expr {$leaf_tries - 1}]] {
      lassign $candidate leaf_net distance
      [$gate findITerm B] connect $leaf_net
      estimate_parasitics -placement
      set slack [edit_slack $gate]
      if {$slack > $best_slack} {
        set best_slack $slack
        set best [list $net $load $leaf_net $distance $load_x $load_y]
      }
      [$gate findITerm B] disconnect
    }
    [$gate findITerm A] disconnect
    $load disconnect
    $load connect $net
  }
  lassign $best net load leaf_net distance load_x load_y
  lappend lost_pins [list [$net getName] $load]
  $load disconnect
  $load connect $new_net
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $leaf_net
  $gate setLocation [expr {int($load_x)}] [expr {int($load_y)}]

  # Take the faster threshold voltage where it gains slack
  foreach master_name [lrange $masters 1 end] {
    set first [$gate getMaster]
    $gate swapMaster [$db findMaster $master_name]
    estimate_parasitics -placement
    set slack [edit_slack $gate]
    if {$slack > $best_slack + $vt_gain} {
      set best_slack $slack
    } else {
      $gate swapMaster $first
    }
  }

  # Swap the cells beside the gate to super-low threshold where the margin needs it
  # The driver of the gate's old input and the buffers and inverters between
  # the gate and the endpoint keep their footprints and pins under a swap,
  # so no wire changes.
  set neighbours {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend neighbours [$iterm getInst]
    }
  }
  set chain_load $load
  while {[$chain_load getInst] ne $inst && [regexp {^(BUF|INV|HB)} [[[$chain_load getInst] getMaster] getName]]} {
    set chain_inst [$chain_load getInst]
    lappend neighbours $chain_inst
    set chain_load NULL
    foreach iterm [$chain_inst getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach next [[$iterm getNet] getITerms] {
          if {[$next isInputSignal]} {
            set chain_load $next
          }
        }
      }
    }
    if {$chain_load eq "NULL"} {
      break
    }
  }
  foreach neighbour $neighbours {
    if {$best_slack >= $eco_setup_margin} {
      break
    }
    set first [$neighbour getMaster]
    if {![regsub {_(L|R)$} [$first getName] {_SL} faster]} {
      continue
    }
    set faster_master [$db findMaster $faster]
    if {$faster_master eq "NULL"} {
      continue
    }
    $neighbour swapMaster $faster_master
    estimate_parasitics -placement
    set slack [edit_slack $gate]
    if {$slack > $best_slack + $vt_gain} {
      puts [format "functional_eco: %s swapped from %s to %s, %.1f to %.1f ps estimated" \
        [$neighbour getName] [$first getName] $faster $best_slack $slack]
      set best_slack $slack
      lappend swapped [$neighbour getName]
    } else {
      $neighbour swapMaster $first
    }
  }
  estimate_parasitics -placement

  # Place the gate on fill sites beside its load
  set master [$gate getMaster]
  lassign [free_place $load_x $load_y [$master getWidth]] row_y run
  set x [lindex $run 0 0]
  foreach cell $run {
    set fill [lindex $cell 2]
    lappend removed [$fill getName]
    dict set fill_rows $row_y [lsearch -all -inline -not -exact -index 0 [dict get $fill_rows $row_y] [lindex $cell 0]]
    odb::dbInst_destroy $fill
  }
  $gate setOrient [dict get $row_orient $row_y]
  $gate setLocation $x $row_y
  $gate setPlacementStatus FIRM
  lappend added $name
  foreach touched_net [list $net $leaf_net $new_net] {
    dict set touched [$touched_net getName] $touched_net
  }
  set place [expr {[$load getInst] eq $inst ? "at the pin" : "before [[$load getInst] getName]"}]
  puts [format "functional_eco: %s/%s: %s %s %s, with %s of %s (%.1f um away), %.1f ps estimated, at (%.2f, %.2f)" \
    $endpoint $pin [$master getName] $name $place [$leaf_net getName] $leaf [expr {$distance / double($dbu)}] \
    $best_slack [expr {$x / double($dbu)}] [expr {$row_y / double($dbu)}]]
  incr index
}

# Split scan-enable nets beyond the floorplan check's fanout
# Timing repair in the released one-lane layout left one net of the tree
# with 100 pins against 96. A buffer of the driver's size takes over the
# half of its loads on the far side from the driver.
set enable_limit [expr {4 * $scan_enable_fanout}]
set queue [list [[$block findBTerm test_scan_en] getNet]]
set split_index 0
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok load_x load_y
      lappend loads [list $iterm $load_x $load_y]
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength [$net getITerms]] <= $enable_limit} {
    continue
  }
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "functional_eco: scan-enable net [$net getName] has [llength [$net getITerms]] pins and no buffer to copy"
  }

  # Take the far half along the loads' longer side
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  lassign [$driver getAvgXY] ok driver_x driver_y
  set driver_at [expr {$axis == 1 ? $driver_x : $driver_y}]
  set half [expr {[llength $sorted] / 2}]
  if {$driver_at > [lindex $sorted $half $axis]} {
    set moved [lrange $sorted 0 [expr {$half - 1}]]
  } else {
    set moved [lrange $sorted end-[expr {$half - 1}] end]
  }
  set sum_x 0
  set sum_y 0
  foreach load $moved {
    set sum_x [expr {$sum_x + [lindex $load 1]}]
    set sum_y [expr {$sum_y + [lindex $load 2]}]
  }
  set center_x [expr {int($sum_x / [llength $moved])}]
  set center_y [expr {int($sum_y / [llength $moved])}]

  # Buffer the far half
  set master [[$driver getInst] getMaster]
  set name eco_enable_buffer_$split_index
  set buffer [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block eco_enable_net_$split_index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  foreach load $moved {
    set iterm [lindex $load 0]
    set load_inst [$iterm getInst]
    set held [$load_inst isDoNotTouch]
    $load_inst setDoNotTouch 0
    lappend lost_pins [list [$net getName] $iterm]
    $iterm disconnect
    $iterm connect $new_net
    $load_inst setDoNotTouch $held
  }
  lassign [free_place $center_x $center_y [$master getWidth]] row_y run
  set x [lindex $run 0 0]
  foreach cell $run {
    set fill [lindex $cell 2]
    lappend removed [$fill getName]
    dict set fill_rows $row_y [lsearch -all -inline -not -exact -index 0 [dict get $fill_rows $row_y] [lindex $cell 0]]
    odb::dbInst_destroy $fill
  }
  $buffer setOrient [dict get $row_orient $row_y]
  $buffer setLocation $x $row_y
  $buffer setPlacementStatus FIRM
  lappend added $name
  foreach touched_net [list $net $new_net] {
    dict set touched [$touched_net getName] $touched_net
  }
  puts [format "functional_eco: %s: %s %s takes %d of %d loads, at (%.2f, %.2f)" \
    [$net getName] [$master getName] $name [llength $moved] [llength $loads] \
    [expr {$x / double($dbu)}] [expr {$row_y / double($dbu)}]]
  incr split_index
}
global_connect

# Count what changed against the start
set cells_added 0
set cells_resized 0
set cells_moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr cells_added
    continue
  }
  lassign [dict get $start_cells $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    incr cells_resized
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr cells_moved
  }
}
set cells_removed 0
foreach name [dict keys $start_cells] {
  if {[$block findInst $name] eq "NULL"} {
    incr cells_removed
  }
}
if {$cells_added != [llength $added] || $cells_moved > 0 || $cells_resized != [llength $swapped] || $cells_removed != [llength $removed]} {
  error "functional_eco: start cells were moved, resized or removed"
}

# Keep the touched nets' old wires for the router
# A touched net keeps its wires but for those on the pins it lost, which
# scripts/def_trim.py takes off the DEF, and the router only completes it.
# Routed again from nothing among held wires, a 75 um run that the released
# layout has on M6 came back on M4, 15 ps slower.
set lost_file [open $build/6_eco_lost_pins.txt w]
foreach lost $lost_pins {
  lassign $lost name iterm
  set box [$iterm getBBox]
  set layers {}
  foreach pin [[$iterm getMTerm] getMPins] {
    foreach geometry [$pin getGeometry] {
      set layer [$geometry getTechLayer]
      if {$layer ne "NULL" && [$layer getName] ni $layers} {
        lappend layers [$layer getName]
      }
    }
  }
  foreach layer $layers {
    puts $lost_file "$name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $lost_file

# Write the placed change for the router
set summary [open $build/6_eco_placed.rpt w]
foreach line [list \
  "cells added: $cells_added ([join $added {, }])" \
  "fill cells removed for them: [llength $removed]" \
  "start cells removed: $cells_removed, resized: $cells_resized ([join $swapped {, }]), moved: $cells_moved" \
  "nets routed again: [dict size $touched] ([join [dict keys $touched] {, }])" \
  "pins taken off their nets: [llength $lost_pins]" \
  [format "slack before: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]] {
  puts "functional_eco: $line"
  puts $summary $line
}
close $summary
set list_file [open $build/6_eco_touched.txt w]
puts $list_file [join [dict keys $touched] "\n"]
close $list_file
set list_file [open $build/6_eco_added.txt w]
puts $list_file [join $added "\n"]
close $list_file
write_def $build/6_eco_kept.def

# Take the touched nets' wires off for the global router
# Their shapes are kept to widen the guides below.
set old_shapes [dict create]
set shape [odb::dbShape]
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [list [$via getBottomLayer] [$via getTopLayer]]
    } else {
      set layers [list [$shape getTechLayer]]
    }
    foreach layer $layers {
      dict lappend old_shapes [$net getName] "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [$layer getName]"
    }
  }
  odb::dbWire_destroy $wire
}

# Route the new nets globally for their guides
# The global router also takes wires off neighbouring nets where the new
# routes crowd them, so the DEF above is written first and keeps them.
global_route -end_incremental
write_guides $build/6_eco_route.guide

# Widen each net's guides by its released wires
# The global router plans on moving neighbours that the router's session
# holds, so a net can find its guide shut. Its old tracks are free there: a
# 75 um run on M6 whose guide was full came back on M4, 15 ps slower.
set guide_file [open $build/6_eco_route.guide]
set guides [split [read $guide_file] "\n"]
close $guide_file
set guide_file [open $build/6_eco_route.guide w]
set current ""
foreach line $guides {
  if {$line eq ")" && [dict exists $old_shapes $current]} {
    puts $guide_file [join [dict get $old_shapes $current] "\n"]
  }
  if {[llength $line] == 1 && $line ni {( )}} {
    set current $line
  }
  if {$line ne "" || $current ne ""} {
    puts $guide_file $line
  }
}
close $guide_file
