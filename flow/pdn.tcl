# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Place the straps from the bump map
# Bumps sit on a 50 um pitch from (25, 25) in rows of VDD and VSS by turns.
# M8 carries VDD and VSS pairs densely, so several straps of a row's net lie
# under each pad and spread its current along the row. M9 pairs fill the gap
# between the pad columns, 1 um clear of the pads, and cross the keep-out,
# which M5 to M7 avoid.
lassign $bump_first bump_x bump_y
set pair_gap 1.0
set m8_offset [expr {$bump_y - $core_margin - $m8_width - $pair_gap / 2.0}]
while {$m8_offset - $m8_pitch > 0} {
  set m8_offset [expr {$m8_offset - $m8_pitch}]
}
set m9_span [expr {$m9_pairs * $m9_pair_pitch - ($m9_pair_pitch - 2 * $m9_width - $pair_gap)}]
if {$m9_span + 2 * $pair_gap > $bump_pitch - $bump_pad} {
  error "pdn: $m9_pairs M9 pairs take $m9_span um, more than the gap between the pads allows"
}

set m9_first [expr {$bump_x + $bump_pitch / 2.0 - $m9_span / 2.0}]
while {$m9_first - $bump_pitch > 0} {
  set m9_first [expr {$m9_first - $bump_pitch}]
}

# Count the gaps between pad columns that hold a whole set of M9 pairs
set m9_gaps [expr {int(floor(($x1 - $m9_first - $m9_span) / $bump_pitch)) + 1}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width [lindex $m5_width 1] -spacing 0.48 -pitch $m5_pitch -offset 2.0
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.32 -pitch $m6_pitch -offset 1.0
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.64 -pitch $m7_pitch -offset 3.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $pair_gap -pitch $m8_pitch -offset $m8_offset

# Lay the M9 pairs one gap a call
# The grid generator drops a strap that stands near a strap of the other net
# laid by an earlier call (1.0 and 1.4 um apart both went), but checks the
# straps of one call against each other by the spacing rule alone. With a
# call for each pair it kept only the first pair whole in every gap, so each
# gap's pairs are one call.
for {set gap 0} {$gap < $m9_gaps} {incr gap} {
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $pair_gap -pitch $m9_pair_pitch \
    -offset [expr {$m9_first + $m9_width / 2.0 - $core_margin + $gap * $bump_pitch}] -number_of_straps $m9_pairs
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Strengthen M5 over the macros
# The banks and delay lines connect through their M4 pins. Over them M5 needs
# no signal tracks, so its straps are wider and denser there than in the
# channels and the band.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lrange $macro_names 0 end-1] \
  -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_stripe -grid macros -layer M5 -width [lindex $m5_width 0] -spacing 0.48 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Double M6 over the register files
# A register file draws its power from a small area, so M6 is doubled over
# it to carry the current out to the M7 straps.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells [lindex $macro_names end] \
  -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_stripe -grid regfiles -layer M5 -width [lindex $m5_width 0] -spacing 0.48 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid regfiles -layer M6 -width $m6_width -spacing 0.32 -pitch $macro_m6_pitch -offset 1.0
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

# Count the M9 straps of each net
set m9_layer [$tech findLayer M9]
foreach net_name {VDD VSS} {
  set count 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9_layer && [$box getDY] > [$box getDX]} {
        incr count
      }
    }
  }
  set m9_straps($net_name) $count
}
puts "pdn: M9 carries $m9_straps(VDD) VDD and $m9_straps(VSS) VSS straps in $m9_gaps gaps"
if {$m9_straps(VDD) != $m9_gaps * $m9_pairs || $m9_straps(VSS) != $m9_gaps * $m9_pairs} {
  error "pdn: M9 wants $m9_pairs straps of each net in each of $m9_gaps gaps"
}

# Feed every rail from a via stack close by
# The M5 straps stand 10.8 um apart in the channels and the band. A rail that
# ends beside a macro can miss the nearest strap by less than a micron or lose
# it to the macro's halo, and in run r16 such rails fed a clock buffer over
# 11 um of thin rail (16.8 mV). A rail end beside a macro edge without signal
# pins is therefore drawn on to a strap of its net that ends within 1.6 um
# beyond it, or else gets a short strap of 0.12 um if no via stack lies within
# 6 um of it. Ends at a pin edge are left alone, because a column of stacks
# there narrowed the pins' M3 and M4 access and doubled the global router's
# congested edges in the channels. A gap of over 12 um between the stacks of
# one rail gets short straps too, with a stack on each rail they cross.
# The stack takes the smallest via of each level that the grid uses, since
# the macros' wider M4 to M5 via would overhang a 0.12 um strap.
proc grid_via {bottom top} {
  set found {}
  set found_area {}
  foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] && [$box getBlockVia] ne "NULL"} {
          set via [$box getBlockVia]
          set area [expr {double([$box getDX]) * [$box getDY]}]
          if {[[$via getBottomLayer] getName] eq $bottom && [[$via getTopLayer] getName] eq $top && ($found eq {} || $area < $found_area)} {
            set found $via
            set found_area $area
          }
        }
      }
    }
  }
  if {$found eq {}} {
    error "pdn: the grid has no via from $bottom to $top"
  }
  return $found
}
set stack [list [grid_via M2 M3] [grid_via M3 M4] [grid_via M4 M5]]

# Cover the metal that two vias of a stack share with one rectangle
# The M3 parts of the M2 to M3 and M3 to M4 vias cross, and M3 allows only
# rectangles, so each stack gets the bounding box of the shared metal as the
# grid generator's own stacks do.
set stack_patches {}
foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
  set layer [$lower getTopLayer]
  set box {}
  foreach via [list $lower $upper] {
    foreach shape [$via getBoxes] {
      if {[$shape getTechLayer] eq $layer} {
        set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {$box eq {}} {
          set box $corners
        } else {
          set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
                        [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
        }
      }
    }
  }
  lappend stack_patches [list $layer {*}$box]
}
proc put_stack {swire x y} {
  global stack stack_patches
  foreach via $stack {
    odb::dbSBox_create $swire $via $x $y STRIPE
  }
  foreach patch $stack_patches {
    lassign $patch layer x0 y0 x1 y1
    odb::dbSBox_create $swire $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] DRCFILL
  }
}
set m2_layer [$tech findLayer M2]
set m5_layer [$tech findLayer M5]
set feed_reach [expr {round(1.6 * $dbu)}]
set feed_distance [expr {round($rail_reach * $dbu)}]
set feed_inset [expr {round(0.35 * $dbu)}]
set pair_offset [expr {round(0.6 * $dbu)}]
set short_width [expr {round([lindex $m5_width 1] * $dbu)}]
set core_low [[$block getCoreArea] xMin]
set core_high [[$block getCoreArea] xMax]
set edge_slack [expr {round(0.5 * $dbu)}]
set edge_inset [expr {round($rail_reach / 2.0 * $dbu)}]
set m5_clearance [expr {round(0.1 * $dbu)}]

# Collect the M5 shapes that a short strap must keep clear of
set m5_blocks {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m5_layer} {
        lappend m5_blocks [list {} [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5_layer} {
        lappend m5_blocks [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
proc strap_clear {net_name x bottom top} {
  global m5_blocks short_width m5_clearance
  set left [expr {$x - $short_width / 2 - $m5_clearance}]
  set right [expr {$x + $short_width / 2 + $m5_clearance}]
  foreach shape $m5_blocks {
    lassign $shape owner x0 y0 x1 y1
    if {$owner ne $net_name && $x1 > $left && $x0 < $right && $y1 > $bottom - $m5_clearance && $y0 < $top + $m5_clearance} {
      return 0
    }
  }
  return 1
}

# Find the edges of the macros that carry no signal pins
set open_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin_sum 0.0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set pin [$iterm getBBox]
      set pin_sum [expr {$pin_sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
      incr pin_count
    }
  }
  set pin_side [expr {$pin_count && $pin_sum / $pin_count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
  lappend open_edges [list [expr {$pin_side eq "west" ? "east" : "west"}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set near_macro [expr {round(3.0 * $dbu)}]
proc open_end {side end y} {
  global open_edges near_macro
  foreach edge $open_edges {
    lassign $edge open_side x0 y0 x1 y1
    if {$y < $y0 || $y > $y1} {
      continue
    }
    if {$side eq "west" && $open_side eq "east" && $end >= $x1 && $end - $x1 <= $near_macro} {
      return 1
    }
    if {$side eq "east" && $open_side eq "west" && $end <= $x0 && $x0 - $end <= $near_macro} {
      return 1
    }
  }
  return 0
}

set stitched 0
set short_straps 0
set unfed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set offset [expr {$net_name eq "VDD" ? 0 : $pair_offset}]

  # Gather the rails, the via stacks on them and the straps
  set pieces [dict create]
  set feeds [dict create]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [$via getBottomLayer] eq $m2_layer} {
          dict lappend feeds [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      } elseif {[$box getTechLayer] eq $m2_layer && [$box getWireShapeType] eq "FOLLOWPIN"} {
        dict lappend pieces [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] $swire]
      } elseif {[$box getTechLayer] eq $m5_layer && [$box getDY] > [$box getDX]} {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }

  # Find the points of each rail that no stack reaches
  set wanted [dict create]
  dict for {y rail_pieces} $pieces {
    set runs {}
    foreach piece [lsort -integer -index 0 $rail_pieces] {
      if {[llength $runs] && [lindex $piece 0] <= [lindex $runs end 1]} {
        lset runs end 1 [expr {max([lindex $runs end 1], [lindex $piece 1])}]
      } else {
        lappend runs $piece
      }
    }
    set rail_feeds [expr {[dict exists $feeds $y] ? [lsort -integer [dict get $feeds $y]] : {}}]
    foreach run $runs {
      lassign $run west east low high swire
      set here [lmap x $rail_feeds {expr {$x >= $west && $x <= $east ? $x : [continue]}}]

      # Draw the ends on to a strap just beyond them
      set open_west [open_end west $west $y]
      set open_east [open_end east $east $y]
      foreach side {west east} {
        set end [set $side]
        if {![set open_$side] || [llength $here] && ($side eq "west" ? [lindex $here 0] - $end : $end - [lindex $here end]) <= $feed_distance} {
          continue
        }
        foreach strap $straps {
          lassign $strap left right bottom top
          if {$y < $bottom || $y > $top} {
            continue
          }
          if {$side eq "west" && $right <= $end && $left >= $end - $feed_reach} {
            odb::dbSBox_create $swire $m2_layer [expr {$left - 50}] $low $end $high STRIPE
          } elseif {$side eq "east" && $left >= $end && $right <= $end + $feed_reach} {
            odb::dbSBox_create $swire $m2_layer $end $low [expr {$right + 50}] $high STRIPE
          } else {
            continue
          }
          set x [expr {($left + $right) / 2}]
          put_stack $swire $x $y
          set here [lsort -integer [concat $here $x]]
          incr stitched
          break
        }
      }

      # Place short straps where the rail is still out of reach
      # A rail that ends at the core's west or east edge more than
      # rail_reach beyond its last stack gets a strap half that distance
      # inside the edge. The regular straps leave up to 8 um of rail beyond
      # the last pair at the east edge, where the egress pins' output buffers
      # stand, and in the two-lane build they dropped VSS 2.48 % there. A
      # strap 3 um inside leaves the pins' M4 and M6 access at the edge clear.
      set spots {}
      if {[llength $here] && $west - $core_low <= $edge_slack && [lindex $here 0] - $west > $feed_distance} {
        lappend spots [expr {$west + $edge_inset}]
      }
      if {[llength $here] && $core_high - $east <= $edge_slack && $east - [lindex $here end] > $feed_distance} {
        lappend spots [expr {$east - $edge_inset - 2 * $offset}]
      }
      if {![llength $here]} {
        set count [expr {max(1, int(ceil(double($east - $west) / (2 * $feed_distance))))}]
        for {set index 0} {$index < $count} {incr index} {
          lappend spots [expr {$west + ($east - $west) * (2 * $index + 1) / (2 * $count)}]
        }
      } else {
        if {$open_west && [lindex $here 0] - $west > $feed_distance} {
          lappend spots [expr {$west + $feed_inset}]
        }
        if {$open_east && $east - [lindex $here end] > $feed_distance} {
          lappend spots [expr {$east - $feed_inset - 2 * $offset}]
        }
        foreach left [lrange $here 0 end-1] right [lrange $here 1 end] {
          set count [expr {int(ceil(double($right - $left) / (2 * $feed_distance))) - 1}]
          for {set index 1} {$index <= $count} {incr index} {
            lappend spots [expr {$left + ($right - $left) * $index / ($count + 1)}]
          }
        }
      }
      foreach x $spots {
        set x [expr {(($x + $offset) / 24) * 24}]
        dict lappend wanted $x [list $y $swire]
      }
    }
  }

  # Join the spots of neighbouring rails into straps
  dict for {x spots} $wanted {
    set spots [lsort -integer -index 0 $spots]
    set group {}
    foreach spot [concat $spots [list {{} {}}]] {
      set y [lindex $spot 0]
      if {$y ne {} && [llength $group] && $y - [lindex $group end 0] <= 600} {
        lappend group $spot
        continue
      }
      if {[llength $group]} {
        set bottom [expr {[lindex $group 0 0] - 100}]
        set top [expr {[lindex $group end 0] + 100}]
        if {[strap_clear $net_name $x $bottom $top]} {
          set swire [lindex $group 0 1]
          odb::dbSBox_create $swire $m5_layer [expr {$x - $short_width / 2}] $bottom [expr {$x + $short_width / 2}] $top STRIPE
          lappend m5_blocks [list $net_name [expr {$x - $short_width / 2}] $bottom [expr {$x + $short_width / 2}] $top]
          foreach member $group {
            put_stack $swire $x [lindex $member 0]
          }
          incr short_straps
        } else {
          incr unfed [llength $group]
        }
      }
      set group [expr {$y eq {} ? {} : [list $spot]}]
    }
  }
}
puts "pdn: $stitched rail ends drawn on to a strap, $short_straps short straps added, $unfed rail spots left beyond 6 um"

# Draw the bump pads
# M9 may be at most 2 um wide, so each bump lands on a slotted pad of upright
# M9 stripes that fill its square. Every stripe joins each M8 strap of its
# own net below by the grid's own M8 to M9 via, and through them the M9 straps.
set m8_layer [$tech findLayer M8]
set pad_via {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] && $pad_via eq {}} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M8"} {
          set pad_via $via
        }
      }
    }
  }
}
if {$pad_via eq {}} {
  error "pdn: no M8 to M9 via in the grid"
}
set via_width [expr {[[$pad_via getBBox] xMax] - [[$pad_via getBBox] xMin]}]
set stripe_width 2.0
set stripe_gap 1.0
set stripe_count [expr {int(($bump_pad + $stripe_gap) / ($stripe_width + $stripe_gap))}]
if {round($stripe_width * $dbu) < $via_width} {
  error "pdn: the M8 to M9 via is wider than a pad stripe"
}
proc pad_stripes {x y} {
  global bump_pad stripe_width stripe_gap stripe_count
  set span [expr {$stripe_count * $stripe_width + ($stripe_count - 1) * $stripe_gap}]
  set stripes {}
  for {set index 0} {$index < $stripe_count} {incr index} {
    set left [expr {$x - $span / 2.0 + $index * ($stripe_width + $stripe_gap)}]
    lappend stripes [to_dbu [list $left [expr {$y - $bump_pad / 2.0}] [expr {$left + $stripe_width}] [expr {$y + $bump_pad / 2.0}]]]
  }
  return $stripes
}
set bump_count(VDD) 0
set bump_count(VSS) 0
for {set row 0} {$bump_y + $row * $bump_pitch < $die_h} {incr row} {
  set net_name [expr {$row % 2 == 0 ? "VDD" : "VSS"}]
  set net [$block findNet $net_name]
  set wire [lindex [$net getSWires] 0]
  set y [expr {$bump_y + $row * $bump_pitch}]
  for {set column 0} {$bump_x + $column * $bump_pitch < $die_w} {incr column} {
    set x [expr {$bump_x + $column * $bump_pitch}]
    set half [expr {$bump_pad / 2.0}]
    if {$x + $half > [lindex $keepout 0] && $y + $half > [lindex $keepout 1]} {
      continue
    }
    if {$x + $half > $die_w || $y + $half > $die_h} {
      continue
    }
    set pad [to_dbu [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]]
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m8_layer && [$box yMin] >= [lindex $pad 1] && [$box yMax] <= [lindex $pad 3] &&
            [$box xMin] <= [lindex $pad 0] && [$box xMax] >= [lindex $pad 2]} {
          lappend straps [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    if {[llength $straps] == 0} {
      error "pdn: no $net_name strap on M8 under the pad at ($x, $y)"
    }
    foreach stripe [pad_stripes $x $y] {
      odb::dbSBox_create $wire $m9_layer {*}$stripe STRIPE
      foreach via_y $straps {
        odb::dbSBox_create $wire $pad_via [expr {([lindex $stripe 0] + [lindex $stripe 2]) / 2}] $via_y STRIPE
      }
    }
    lappend bump_list [list $net_name $x $y]
    incr bump_count($net_name)
  }
}
puts "pdn: $bump_count(VDD) VDD and $bump_count(VSS) VSS bumps, each on $stripe_count M9 stripes of $stripe_width um"

# Fill the pad columns with stripes
# Between the pads of a column, and above and below them, the stripe slots
# of the pads run on as M9 stripes of one net each, every stripe joined to
# each M8 strap of its net below it. A stripe that meets a pad of its own net
# continues it, and one that meets a pad of the other net stops 1 um short.
# VSS takes five of the seven slots, because the map has 18 VSS bumps against
# 28 VDD bumps and the VSS pads of the lanes' region carried 39 to 44 mA in
# run r16. Where the last M9 strap or pad column leaves room before the die
# edge, as east of x = 485 um on the two-lane die, that strip gets stripes
# too.
set slot_nets {VSS VDD VSS VSS VSS VDD VSS}
set m8_straps {}
set column_low {}
set column_high {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8_layer && [$box getDX] > [$box getDY]} {
        lappend m8_straps [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set column_low [expr {$column_low eq {} ? [$box yMin] : min($column_low, [$box yMin])}]
        set column_high [expr {$column_high eq {} ? [$box yMax] : max($column_high, [$box yMax])}]
      }
    }
  }
}
set pad_gap [expr {round($stripe_gap * $dbu)}]
proc column_stripe {net_name left bottom top} {
  global block m9_layer pad_via m8_straps stripe_width dbu
  set right [expr {$left + round($stripe_width * $dbu)}]
  set landings {}
  foreach strap $m8_straps {
    lassign $strap strap_net x0 y0 x1 y1
    if {$strap_net eq $net_name && $x0 <= $left && $x1 >= $right && $y0 >= $bottom && $y1 <= $top} {
      lappend landings [expr {($y0 + $y1) / 2}]
    }
  }
  if {![llength $landings]} {
    return 0
  }
  set wire [lindex [[$block findNet $net_name] getSWires] 0]
  odb::dbSBox_create $wire $m9_layer $left $bottom $right $top STRIPE
  foreach y $landings {
    odb::dbSBox_create $wire $pad_via [expr {($left + $right) / 2}] $y STRIPE
  }
  return 1
}
set column_stripes 0
for {set column 0} {$bump_x + $column * $bump_pitch < $die_w} {incr column} {
  set x [expr {$bump_x + $column * $bump_pitch}]
  if {$x + $bump_pad / 2.0 > $die_w} {
    break
  }
  set pads {}
  foreach bump $bump_list {
    lassign $bump net_name bump_x_here y
    if {$bump_x_here == $x} {
      lappend pads [list [expr {round(($y - $bump_pad / 2.0) * $dbu)}] [expr {round(($y + $bump_pad / 2.0) * $dbu)}] $net_name]
    }
  }
  lappend pads [list $column_high $column_high {}]
  set slots [pad_stripes $x [expr {$die_h / 2.0}]]
  for {set slot 0} {$slot < $stripe_count} {incr slot} {
    set net_name [lindex $slot_nets $slot]
    set left [lindex $slots $slot 0]
    set low $column_low
    set low_net $net_name
    foreach pad [lsort -integer -index 0 $pads] {
      lassign $pad pad_low pad_high pad_net
      set bottom [expr {$low_net eq $net_name ? $low : $low + $pad_gap}]
      set top [expr {$pad_net eq $net_name || $pad_net eq {} ? $pad_low : $pad_low - $pad_gap}]
      if {$top - $bottom >= round(3.0 * $dbu)} {
        incr column_stripes [column_stripe $net_name $left $bottom $top]
      }
      set low $pad_high
      set low_net $pad_net
    }
  }
}
set edge_left [expr {round(($bump_x + ($column - 1) * $bump_pitch + $bump_pad / 2.0) * $dbu)}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9_layer} {
        set edge_left [expr {max($edge_left, [$box xMax])}]
      }
    }
  }
}
set edge_left [expr {$edge_left + $pad_gap}]
set edge_right [expr {round(($die_w - $core_margin) * $dbu)}]
set slot_pitch [expr {round(($stripe_width + $stripe_gap) * $dbu)}]
for {set slot 0} {$edge_left + $slot * $slot_pitch + round($stripe_width * $dbu) <= $edge_right} {incr slot} {
  incr column_stripes [column_stripe [lindex $slot_nets [expr {$slot % $stripe_count}]] [expr {$edge_left + $slot * $slot_pitch}] $column_low $column_high]
}
puts "pdn: $column_stripes M9 stripes in the pad columns and beside the last column"

# Make each pad a pin of its supply
# The block's supply pins are its bump pads, so the grid check and the
# abstract see where the package feeds it.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  $net setSpecial
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  $bterm setSpecial
}
foreach bump $bump_list {
  lassign $bump net_name x y
  set bpin [odb::dbBPin_create [$block findBTerm $net_name]]
  foreach stripe [pad_stripes $x $y] {
    odb::dbBox_create $bpin $m9_layer {*}$stripe
  }
  $bpin setPlacementStatus FIRM
}
set bump_file [open $build/bumps.txt w]
foreach bump $bump_list {
  puts $bump_file $bump
}
close $bump_file
