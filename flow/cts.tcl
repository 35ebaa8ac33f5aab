# Clock tree
source [file join [file dirname [info script]] settings.tcl]

load_design $build/3_place.odb
run_hook cts
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Detach the SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers that drive them. They are hung on the register
# tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend sram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins detached"
set tree_root [lindex $sram_clocks 0 1]

# Build the trees
# Clock wires are estimated on M7. The router lays the long clock wires on
# M6 and M7, and M7's values put the routed registers' mean arrival within
# 2 ps of extraction, where M5's put it 31 to 40 ps late. The skew limit
# keeps the builder from trading skew for slack.
set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -max_skew $cts_max_skew -apply_ndr none

# Find the drivers of register leaves below a net
# Clock gates end the search, so every leaf found hangs on the ungated tree.
proc leaf_drivers {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    set has_register 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB|CKINV)} $master] && [$iterm isInputSignal]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[regexp {^(SDFH|DFF)} $master]} {
        set has_register 1
      }
    }
    if {$has_register} {
      lappend leaves $current
    }
  }
  return $leaves
}

# Early arrival at FF of a pin, in ps
proc fast_arrival {pin} {
  return [get_property [get_pins $pin] arrival_min_rise]
}

# Find the mean arrival at FF of the ungated registers on a clock's tree
# The registers behind clock gates arrive with them on average, within 2 ps
# in both builds.
proc register_mean {net} {
  set total 0.0
  set count 0
  foreach leaf [leaf_drivers $net] {
    foreach iterm [$leaf getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
        set total [expr {$total + [fast_arrival [$inst getName]/[[$iterm getMTerm] getName]]}]
        incr count
      }
    }
  }
  return [expr {$total / max($count, 1)}]
}

# Find the core grid's upright M5 supply straps
# An SRAM clock buffer draws the most current of any cell near its macro. At
# the end of a row against the macro its rails are fed from one side only,
# which made it the worst drop of its rail, so it stands on the nearest
# strap beside the macro instead.
set m5_layer [[ord::get_db_tech] findLayer M5]
set m5_straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m5_layer && [$box getDY] > [$box getDX]} {
      lappend m5_straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
}

# List the nets of the ungated register tree
# Each is a candidate tap for an SRAM, with its driver's position.
set tree_nets {}
set queue [list $tree_root]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lassign [$inst getLocation] x y
        lappend tree_nets [list $output $x $y]
        lappend queue $output
      }
    }
  }
}

# Give each SRAM clock pin its buffer beside the macro
# Each pin also gets a feed buffer, which stands beside the tree buffer that
# it taps, so that the wire to the macro loads neither the tree net nor the
# registers below it. The candidate taps are the tree nets whose drivers lie
# within sram_tap_reach of the pin's buffer.
set sram_buffer [$db findMaster $sram_buffer_cell]
set feed_sizes $cts_buffers
set hung {}
foreach item $sram_clocks {
  lassign $item iterm net
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set index [llength $hung]
  set name sram_clock_$index
  set buffer [odb::dbInst_create $block $sram_buffer $name]
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  $iterm connect $branch
  set feed [odb::dbInst_create $block [$db findMaster $sram_feed_cell] sram_feed_$index]
  set feed_net [odb::dbNet_create $block sram_feed_${index}_net]
  $feed_net setSigType CLOCK
  [$feed findITerm Y] connect $feed_net
  [$buffer findITerm A] connect $feed_net

  set side [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? -1 : 1}]
  set edge [expr {$side < 0 ? [$box xMin] : [$box xMax]}]
  set buffer_x [expr {$edge + $side * round(2.0 * $dbu)}]
  set reach [expr {round($sram_buffer_reach * $dbu)}]
  foreach strap $m5_straps {
    lassign $strap strap_x strap_low strap_high
    set distance [expr {$side * ($strap_x - $edge)}]
    if {$pin_y < $strap_low || $pin_y > $strap_high || $distance < [$sram_buffer getWidth] || $distance > $reach} {
      continue
    }
    set reach $distance
    set buffer_x [expr {$strap_x - [$sram_buffer getWidth] / 2}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED

  set taps {}
  foreach candidate $tree_nets {
    lassign $candidate tap x y
    set distance [expr {(abs($x - $buffer_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance <= $sram_tap_reach} {
      lappend taps [list $tap $distance]
    }
  }
  if {[llength $taps] == 0} {
    error "cts: no tree net within $sram_tap_reach um of the clock buffer of [$inst getName]"
  }
  lappend hung [list $iterm $feed $taps $buffer]
}
puts "cts: [llength $tree_nets] tree nets to tap"

# List the rows and the fixed cells and blockages in them
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set row_base [tcl::mathfunc::min {*}[dict keys $row_spans]]
set fixed_spans {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIXED LOCKED FIRM} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
set feed_width [tcl::mathfunc::max {*}[lmap size $cts_buffers {[$db findMaster $size] getWidth}]]
set rail_stretch [expr {round($m5_pitch * $dbu)}]
set rail_cells {}

# Gather the via stacks on each rail
# The grid feeds each rail through M2 to M3 via stacks under its M5 straps,
# and it gives every rail a stack within rail_reach of each point except at
# the pin edges of the macros. A clock buffer draws its current at every
# edge, and where it stood farther than that from a stack on one of its
# rails it made the worst drop of the rail: the tree builder's buffers
# beside a bank's pin edge dropped VDD 2.79 % in the two-lane build.
set m2_layer [[ord::get_db_tech] findLayer M2]
set rail_stacks {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[$box getBlockVia] getBottomLayer] eq $m2_layer} {
        dict lappend rail_stacks [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}
dict for {rail_y stacks} $rail_stacks {
  dict set rail_stacks $rail_y [lsort -integer -unique $stacks]
}
set reach_dbu [expr {round($rail_reach * $dbu)}]

# Check that both rails of a cell spanning left to right in a row reach a
# stack within rail_reach of each of its edges
proc rails_reach {left right row_y} {
  global rail_stacks reach_dbu row_height
  foreach rail_y [list $row_y [expr {$row_y + $row_height}]] {
    if {![dict exists $rail_stacks $rail_y]} {
      return 0
    }
    set found 0
    foreach stack_x [dict get $rail_stacks $rail_y] {
      if {$stack_x - $reach_dbu <= $left && $right <= $stack_x + $reach_dbu} {
        set found 1
        break
      }
    }
    if {!$found} {
      return 0
    }
  }
  return 1
}

# Check that a cell of the given width fits at a site clear of fixed cells,
# blockages and the clock buffers already locked
proc site_clear {site_x row_y width} {
  global fixed_spans blockages rail_cells row_height feed_width
  if {[dict exists $fixed_spans $row_y]} {
    foreach fixed [dict get $fixed_spans $row_y] {
      lassign $fixed fixed_low fixed_high
      if {$fixed_low < $site_x + $width && $fixed_high > $site_x} {
        return 0
      }
    }
  }
  foreach box $blockages {
    if {[$box xMin] < $site_x + $width && [$box xMax] > $site_x && [$box yMin] < $row_y + $row_height && [$box yMax] > $row_y} {
      return 0
    }
  }
  dict for {name position} $rail_cells {
    lassign $position other_x other_y
    if {$row_y == $other_y && $other_x < $site_x + $width && $other_x + $feed_width > $site_x} {
      return 0
    }
  }
  return 1
}

# Check that a buffer fits at a site clear of fixed cells, blockages and
# the rails of the other SRAM clock buffers, with its rails in reach of a stack
proc site_free {site_x row_y} {
  global feed_width rail_stretch rail_cells row_height
  if {![site_clear $site_x $row_y $feed_width] || ![rails_reach $site_x [expr {$site_x + $feed_width}] $row_y]} {
    return 0
  }
  dict for {name position} $rail_cells {
    lassign $position other_x other_y
    if {abs($row_y - $other_y) <= $row_height && abs($site_x - $other_x) < $rail_stretch} {
      return 0
    }
  }
  return 1
}

# Lock a tap, feed or repeater buffer on the nearest free site beside a point
# Neighbouring rows share a rail, and feeds that stood side by side at
# their tap drew several long clock wires' current from one short stretch
# of it. Each of these buffers therefore takes the free site nearest the
# point, two or more rows above or below it, with no other of them on that
# row or a neighbouring one within an M5 strap pitch. It is locked there, so
# that legalization moves the logic around it and not the buffer.
proc place_on_free_row {inst x y} {
  global row_spans row_base fixed_spans feed_width rail_stretch rail_cells row_height
  dict unset rail_cells [$inst getName]
  $inst setPlacementStatus PLACED
  set y [expr {$row_base + ($y - $row_base) / $row_height * $row_height}]
  set best {}
  for {set step 2} {$step <= 200 && ($best eq {} || $step * $row_height < [lindex $best 0])} {incr step 2} {
    foreach side {1 -1} {
      set row_y [expr {$y + $side * $step * $row_height}]
      if {![dict exists $row_spans $row_y]} {
        continue
      }

      # Try the point and the sites just clear of each cell in the way
      set candidates [list $x]
      if {[dict exists $fixed_spans $row_y]} {
        foreach fixed [dict get $fixed_spans $row_y] {
          lassign $fixed fixed_low fixed_high
          lappend candidates $fixed_high [expr {$fixed_low - $feed_width}]
        }
      }
      dict for {name position} $rail_cells {
        lassign $position other_x other_y
        if {abs($row_y - $other_y) <= $row_height} {
          lappend candidates [expr {$other_x + $rail_stretch}] [expr {$other_x - $rail_stretch}]
        }
      }
      foreach span [dict get $row_spans $row_y] {
        lassign $span low high site orient
        if {$high - $low < $feed_width} {
          continue
        }
        foreach candidate $candidates {
          set offset [expr {min(max(0, $candidate - $low), $high - $feed_width - $low)}]
          set site_x [expr {$low + ($candidate > $x ? ($offset + $site - 1) / $site : $offset / $site) * $site}]
          if {$site_x + $feed_width > $high} {
            set site_x [expr {$site_x - $site}]
          }
          set distance [expr {abs($site_x - $x) + $step * $row_height}]
          if {($best eq {} || $distance < [lindex $best 0]) && [site_free $site_x $row_y]} {
            set best [list $distance $site_x $row_y $orient]
          }
        }
      }
    }
  }
  if {$best eq {}} {
    error "cts: no free site within 200 rows of ([expr {double($x) / $::dbu}], [expr {double($y) / $::dbu}]) for [$inst getName]"
  }
  lassign $best distance site_x row_y orient
  $inst setOrient $orient
  $inst setLocation $site_x $row_y
  $inst setPlacementStatus LOCKED
  dict set rail_cells [$inst getName] [list $site_x $row_y]
}

# Move a feed buffer onto a tap
# The feed hangs below a small buffer of the tap's own beside the tap's
# driver, so that a tap with several feeds loads the tree net with one small
# input. Feeds that drive long wires need the larger cells, whose inputs
# added up on a few upper tree nets and made the registers below them up
# to 16 ps late. A feed whose way to its macro, first along x and then along
# y, is longer than sram_feed_span gets repeaters along that way, one every
# span.
set tap_buffer [$db findMaster $sram_tap_cell]
set repeater_cell [$db findMaster $sram_feed_cell]
set tap_buffers {}
set repeaters {}
proc hang_feed {item tap} {
  global tap_buffers tap_buffer repeater_cell repeaters block dbu sram_feed_span
  lassign $item iterm feed taps buffer
  if {![dict exists $tap_buffers [$tap getName]]} {
    set index [dict size $tap_buffers]
    set tapped [odb::dbInst_create $block $tap_buffer sram_tap_$index]
    set net [odb::dbNet_create $block sram_tap_${index}_net]
    $net setSigType CLOCK
    [$tapped findITerm A] connect $tap
    [$tapped findITerm Y] connect $net
    place_on_free_row $tapped {*}[[[$tap getFirstOutput] getInst] getLocation]
    dict set tap_buffers [$tap getName] $tapped
  }
  set tapped [dict get $tap_buffers [$tap getName]]
  set input [$feed findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect [[$tapped findITerm Y] getNet]

  place_on_free_row $feed {*}[[[$tap getFirstOutput] getInst] getLocation]
  lassign [$feed getLocation] x y

  # Lay the repeaters again
  set last [[$buffer findITerm A] getNet]
  if {[dict exists $repeaters [$feed getName]]} {
    foreach repeater [dict get $repeaters [$feed getName]] {
      set net [[$repeater findITerm A] getNet]
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $net
    }
  }
  [$feed findITerm Y] disconnect
  lassign [$buffer getLocation] end_x end_y
  set run_x [expr {$end_x - $x}]
  set run_y [expr {$end_y - $y}]
  set length [expr {abs($run_x) + abs($run_y)}]
  set span [expr {round($sram_feed_span * $dbu)}]
  set chain {}
  set driver $feed
  for {set step $span} {$step < $length} {incr step $span} {
    if {$step <= abs($run_x)} {
      set repeater_x [expr {$x + ($run_x < 0 ? -$step : $step)}]
      set repeater_y $y
    } else {
      set repeater_x $end_x
      set repeater_y [expr {$y + ($run_y < 0 ? -1 : 1) * ($step - abs($run_x))}]
    }
    set name [$feed getName]_repeat_[llength $chain]
    set repeater [odb::dbInst_create $block $repeater_cell $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    [$repeater findITerm A] connect $net
    $repeater setLocation $repeater_x $repeater_y
    $repeater setPlacementStatus PLACED
    lappend chain $repeater
    set driver $repeater
  }
  [$driver findITerm Y] connect $last
  dict set repeaters [$feed getName] $chain
}

# Find how far each SRAM clock pin arrives after its aim at FF
# The aim is sram_clock_advance ahead of the register mean.
proc pin_errors {hung root} {
  global sram_clock_advance parasitics
  estimate_parasitics $parasitics
  set target [expr {[register_mean $root] - $sram_clock_advance}]
  set errors {}
  foreach item $hung {
    set iterm [lindex $item 0]
    lappend errors [expr {[fast_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] - $target}]
  }
  return [list $target $errors]
}

# Early arrival at FF at a tap net's driver
proc tap_arrival {tap} {
  set driver [$tap getFirstOutput]
  return [fast_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
}

# Hang the SRAMs ahead of the registers
# The advance is set at FF, where the hold window at the SRAM inputs is
# narrowest. The delay from tap to pin grows with the distance, and each
# round fits a line to the delays of all pins measured so far. Every feed
# then moves to the tap that the line brings nearest its aim, where a tap
# already tried counts with its measured miss. Each feed starts on its
# nearest tap.
set_propagated_clock [all_clocks]
set parasitics -placement
set states {}
foreach item $hung {
  lassign $item iterm feed taps
  set nearest 0
  for {set candidate 1} {$candidate < [llength $taps]} {incr candidate} {
    if {[lindex $taps $candidate 1] < [lindex $taps $nearest 1]} {
      set nearest $candidate
    }
  }
  hang_feed $item [lindex $taps $nearest 0]
  lappend states [list $nearest {}]
}
set samples {}
for {set round 1} {$round <= $sram_clock_rounds} {incr round} {
  lassign [pin_errors $hung $tree_root] target errors

  # Fit the delay from tap to pin against the distance
  foreach item $hung state $states error $errors {
    lassign [lindex $item 2 [lindex $state 0]] tap distance
    lappend samples [list $distance [expr {$target + $error - [tap_arrival $tap]}]]
  }
  set count [llength $samples]
  set sum_x 0.0
  set sum_y 0.0
  set sum_xx 0.0
  set sum_xy 0.0
  foreach sample $samples {
    lassign $sample x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set sum_xx [expr {$sum_xx + $x * $x}]
    set sum_xy [expr {$sum_xy + $x * $y}]
  }
  set slope [expr {($count * $sum_xy - $sum_x * $sum_y) / max(1e-9, $count * $sum_xx - $sum_x * $sum_x)}]
  set offset [expr {($sum_y - $slope * $sum_x) / $count}]

  set moved 0
  set next {}
  foreach item $hung state $states error $errors {
    lassign $item iterm feed taps
    lassign $state chosen tried
    dict set tried $chosen $error
    set best $chosen
    set best_miss [expr {abs($error)}]
    if {$best_miss > $sram_clock_tolerance} {
      for {set candidate 0} {$candidate < [llength $taps]} {incr candidate} {
        lassign [lindex $taps $candidate] tap distance
        if {[dict exists $tried $candidate]} {
          set miss [expr {abs([dict get $tried $candidate])}]
        } else {
          set miss [expr {abs([tap_arrival $tap] + $offset + $slope * $distance - $target)}]
        }
        if {$miss < $best_miss} {
          set best_miss $miss
          set best $candidate
        }
      }
    }
    if {$best != $chosen} {
      hang_feed $item [lindex $taps $best 0]
      incr moved
    }
    lappend next [list $best $tried]
  }
  set states $next
  set worst [tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]]
  puts [format "cts: tap round %d, register mean %.1f ps at FF, worst miss %.1f ps, tap to pin %.1f ps + %.3f ps/um, %d of %d feeds moved" \
    $round [expr {$target + $sram_clock_advance}] $worst $offset $slope $moved [llength $hung]]
  if {$moved == 0} {
    break
  }
}

# Stand the repeaters on free sites too
# The feeds of one tap run side by side, so their repeaters start out in
# neighbouring rows. They are moved once the taps are chosen, because a
# feed that changes its tap lays its repeaters anew.
dict for {name chain} $repeaters {
  foreach repeater $chain {
    place_on_free_row $repeater {*}[$repeater getLocation]
  }
}

# Size the feeds
# A tap is one tree level, some 25 to 40 ps at FF. Each feed that leaves its
# pin early steps down the buffer list, and each that leaves it late steps
# up, one size a round, and keeps the size that lands the pin nearest its
# aim.
proc size_feeds {hung root} {
  global feed_sizes sram_clock_tolerance db
  set states {}
  foreach item $hung {
    set feed [lindex $item 1]
    lappend states [list [lsearch $feed_sizes [[$feed getMaster] getName]] {} 0]
  }
  for {set round 1} {$round <= [llength $feed_sizes]} {incr round} {
    lassign [pin_errors $hung $root] target errors
    set moved 0
    set next {}
    foreach item $hung state $states error $errors {
      lassign $item iterm feed taps
      lassign $state size tried step
      dict set tried $size $error
      if {$step == 0} {
        set step [expr {$error < 0 ? -1 : 1}]
      }
      set best $size
      set larger [expr {$size + $step}]
      if {abs($error) > $sram_clock_tolerance && $error * $step > 0 && $larger >= 0 && $larger < [llength $feed_sizes]} {
        set best $larger
      } else {
        set best_miss 1e30
        dict for {candidate missed} $tried {
          if {abs($missed) < $best_miss} {
            set best_miss [expr {abs($missed)}]
            set best $candidate
          }
        }
        set step 2
      }
      if {$best != $size} {
        $feed swapMaster [$db findMaster [lindex $feed_sizes $best]]
        incr moved
      }
      lappend next [list $best $tried $step]
    }
    set states $next
    set worst [tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]]
    puts [format "cts: size round %d, worst miss %.1f ps, %d of %d feeds resized" $round $worst $moved [llength $hung]]
    if {$moved == 0} {
      break
    }
  }
}
size_feeds $hung $tree_root

# Remove the tap buffers that no feed kept
dict for {name buffer} $tap_buffers {
  set net [[$buffer findITerm Y] getNet]
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    dict unset tap_buffers $name
  }
}
puts "cts: [dict size $tap_buffers] tree nets tapped"
global_connect
detailed_placement

# Check that no two tap, feed or repeater cells share a stretch of rail
# Cells in neighbouring rows share the rail between them. A stretch is one
# M5 strap pitch, the distance between two stacks on a rail of the band.
proc check_feed_rails {} {
  global block row_height dbu rail_stretch
  set cells {}
  foreach inst [$block getInsts] {
    if {[regexp {^sram_(tap|feed)_} [$inst getName]]} {
      set box [$inst getBBox]
      lappend cells [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
    }
  }
  set shared {}
  for {set first 0} {$first < [llength $cells]} {incr first} {
    lassign [lindex $cells $first] name x y
    foreach other [lrange $cells [expr {$first + 1}] end] {
      lassign $other other_name other_x other_y
      if {abs($y - $other_y) <= $row_height && abs($x - $other_x) < $rail_stretch} {
        lappend shared [format "%s and %s at (%.2f, %.2f)" $name $other_name \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
  }
  if {[llength $shared] > 0} {
    error "cts: [llength $shared] pairs of SRAM clock feed cells share a stretch of rail: [join [lrange $shared 0 9] {; }]"
  }
  puts "cts: [llength $cells] SRAM clock feed cells, no two on one stretch of rail"
}
check_feed_rails

# Stand every clock buffer within reach of a stack on both rails
# A buffer whose rails reach no stack within rail_reach moves to the nearest
# site that does, in its row or the rows around it, and is locked there with
# room for the widest tree buffer, so that resizing it later overlaps no
# other locked cell. The SRAM taps, feeds and repeaters were placed so.
set reach_moved {}
proc place_within_reach {inst} {
  global row_spans row_height rail_stacks reach_dbu fixed_spans feed_width reach_moved
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set width [expr {[$box xMax] - $x}]
  if {[rails_reach $x [expr {$x + $width}] $y]} {
    return 0
  }
  set best {}
  for {set step 0} {$step <= 40 && ($best eq {} || $step * $row_height < [lindex $best 0])} {incr step} {
    foreach side [expr {$step == 0 ? {1} : {1 -1}}] {
      set row_y [expr {$y + $side * $step * $row_height}]
      if {![dict exists $row_spans $row_y]} {
        continue
      }
      set candidates [list $x]
      foreach rail_y [list $row_y [expr {$row_y + $row_height}]] {
        if {[dict exists $rail_stacks $rail_y]} {
          foreach stack_x [dict get $rail_stacks $rail_y] {
            if {abs($stack_x - $x) < 4 * $reach_dbu} {
              lappend candidates [expr {$stack_x - $reach_dbu}] [expr {$stack_x + $reach_dbu - $feed_width}] [expr {$stack_x - $feed_width / 2}]
            }
          }
        }
      }
      if {[dict exists $fixed_spans $row_y]} {
        foreach fixed [dict get $fixed_spans $row_y] {
          lassign $fixed fixed_low fixed_high
          if {abs($fixed_low - $x) < 4 * $reach_dbu} {
            lappend candidates $fixed_high [expr {$fixed_low - $feed_width}]
          }
        }
      }
      foreach span [dict get $row_spans $row_y] {
        lassign $span low high site orient
        if {$high - $low < $feed_width} {
          continue
        }
        foreach candidate $candidates {
          set offset [expr {min(max(0, $candidate - $low), $high - $feed_width - $low)}]
          foreach site_x [list [expr {$low + $offset / $site * $site}] [expr {$low + ($offset + $site - 1) / $site * $site}]] {
            if {$site_x + $feed_width > $high} {
              continue
            }
            set distance [expr {abs($site_x - $x) + $step * $row_height}]
            if {($best eq {} || $distance < [lindex $best 0]) && [rails_reach $site_x [expr {$site_x + $feed_width}] $row_y] \
                  && [site_clear $site_x $row_y $feed_width]} {
              set best [list $distance $site_x $row_y $orient]
            }
          }
        }
      }
    }
  }
  if {$best eq {}} {
    error "cts: no site within 40 rows of [$inst getName] reaches a stack on both rails"
  }
  lassign $best distance site_x row_y orient
  $inst setOrient $orient
  $inst setLocation $site_x $row_y
  $inst setPlacementStatus LOCKED
  dict lappend fixed_spans $row_y [list $site_x [expr {$site_x + $feed_width}]]
  lappend reach_moved [$inst getName]
  return 1
}
proc clock_buffers {} {
  global block
  return [lmap inst [$block getInsts] {expr {[regexp {^(clkbuf_|sram_(clock|tap|feed)_)} [$inst getName]] ? $inst : [continue]}}]
}
proc reach_clock_buffers {} {
  set moved 0
  foreach inst [clock_buffers] {
    if {[$inst getPlacementStatus] ne "LOCKED"} {
      incr moved [place_within_reach $inst]
    }
  }
  puts "cts: $moved clock buffers moved within reach of a stack on both rails"
  return $moved
}

# Check that every clock buffer reaches a stack within rail_reach on both rails
proc check_clock_reach {} {
  global dbu rail_reach
  set far {}
  set cells [clock_buffers]
  foreach inst $cells {
    set box [$inst getBBox]
    if {![rails_reach [$box xMin] [$box xMax] [$box yMin]]} {
      lappend far [format "%s at (%.2f, %.2f)" [$inst getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
  }
  if {[llength $far] > 0} {
    error "cts: [llength $far] clock buffers reach no stack within $rail_reach um on a rail: [join [lrange $far 0 9] {; }]"
  }
  puts "cts: [llength $cells] clock buffers, each within $rail_reach um of a stack on both rails"
}

# Legalization can push a buffer that stood within reach out of it, so the
# moves repeat until none is needed.
proc settle_clock_buffers {} {
  for {set round 0} {$round < 4} {incr round} {
    if {[reach_clock_buffers] == 0} {
      break
    }
    detailed_placement
  }
  check_clock_reach
}
settle_clock_buffers

# Route the trees globally
# The placement estimate prices every clock wire alike. The router takes
# long clock wires up to M6 and M7 and around the crowded west of the band,
# which left the registers there up to 40 ps later than those in the east
# once routed. Global routes foretell that difference within a few ps.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route
set parasitics -global_routing
estimate_parasitics $parasitics

# Find each tree buffer's registers
proc tree_walk {port_net} {
  set nodes {}
  set queue [list [list $port_net {} 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net parent level
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB|CKINV)} $master] || ([regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        dict set nodes [$inst getName] [list $parent $level {}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [$inst getName] [expr {$level + 1}]]
          }
        }
      } elseif {[regexp {^(SDFH|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK" && $parent ne {}} {
        dict set nodes $parent [lreplace [dict get $nodes $parent] 2 2 \
          [concat [lindex [dict get $nodes $parent] 2] [list [$inst getName]/CLK]]]
      }
    }
  }
  return $nodes
}

# Find the mean late arrival at SS of the registers below each tree buffer
proc subtree_means {nodes} {
  set sums {}
  set total 0.0
  set count 0
  foreach name [lreverse [dict keys $nodes]] {
    lassign [dict get $nodes $name] parent level registers
    set sum 0.0
    foreach pin $registers {
      set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    set number [llength $registers]
    set total [expr {$total + $sum}]
    incr count $number
    if {[dict exists $sums $name]} {
      lassign [dict get $sums $name] below below_count
      set sum [expr {$sum + $below}]
      incr number $below_count
    }
    dict set sums $name [list $sum $number]
    if {$parent ne {}} {
      lassign [expr {[dict exists $sums $parent] ? [dict get $sums $parent] : {0.0 0}}] above above_count
      dict set sums $parent [list [expr {$above + $sum}] [expr {$above_count + $number}]]
    }
  }
  set means {}
  dict for {name item} $sums {
    lassign $item sum number
    if {$number > 0} {
      dict set means $name [expr {$sum / $number}]
    }
  }
  return [list [expr {$total / max($count, 1)}] $means]
}

# Find the spread of a tree's registers at SS
proc register_span {nodes} {
  set arrivals {}
  dict for {name item} $nodes {
    foreach pin [lindex $item 2] {
      lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
    }
  }
  return [format "%.1f to %.1f" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Even out the register trees
# Level by level from the root, each tree buffer whose registers arrive on
# average more than cts_trim_tolerance from the mean at SS gets the size
# from the tree's buffer list that brings them nearest, as long as no pin it
# drives gets a slew above cts_trim_slew that it did not have. The SRAM
# feeds and taps keep their sizes.
foreach clock_port {core_clk rx_clk} {
  set nodes [tree_walk [[$block findBTerm $clock_port] getNet]]
  puts "cts: $clock_port registers [register_span $nodes] ps at SS on global routes"
  set depth [tcl::mathfunc::max {*}[lmap item [dict values $nodes] {lindex $item 1}]]
  set resized 0
  for {set level 0} {$level <= $depth} {incr level} {
    lassign [subtree_means $nodes] mean means
    dict for {name item} $nodes {
      if {[lindex $item 1] != $level || ![dict exists $means $name] || [string match sram_* $name]} {
        continue
      }
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      if {[lsearch $cts_buffers $master] < 0} {
        continue
      }
      set miss [expr {[dict get $means $name] - $mean}]
      if {abs($miss) <= $cts_trim_tolerance} {
        continue
      }
      set loads {}
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
      set probe [lindex $loads 0]
      set start [get_property $probe arrival_max_rise]
      set worst_slew [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max_rise}]]
      set slew_cap [expr {max($worst_slew, $cts_trim_slew)}]
      set best $master
      set best_miss [expr {abs($miss)}]
      foreach size $cts_buffers {
        if {$size eq $master} {
          continue
        }
        $inst swapMaster [$db findMaster $size]
        set slew [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max_rise}]]
        set shifted [expr {abs($miss + [get_property $probe arrival_max_rise] - $start)}]
        if {$slew <= $slew_cap && $shifted < $best_miss} {
          set best $size
          set best_miss $shifted
        }
      }
      $inst swapMaster [$db findMaster $best]
      if {$best ne $master} {
        incr resized
      }
    }
  }
  puts [format "cts: %s, %d tree buffers resized, registers %s ps at SS on global routes" $clock_port $resized [register_span $nodes]]
}

# Set the SRAM feeds again on global routes
# Buffers that the trim made wider and legalization moved out of reach move
# back within it first.
reach_clock_buffers
size_feeds $hung $tree_root
detailed_placement
settle_clock_buffers
estimate_parasitics -global_routing
set mean [register_mean $tree_root]
foreach item $hung {
  lassign $item iterm feed
  set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set tapped [[[$feed findITerm A] getNet] getFirstOutput]
  set tap [[[$tapped getInst] findITerm A] getNet]
  puts [format "cts: %s %.1f ps at FF, %.1f ps ahead of the register mean, from %s (%.1f ps) through %s and %d repeaters" \
    $pin [fast_arrival $pin] [expr {$mean - [fast_arrival $pin]}] [$tap getName] [tap_arrival $tap] \
    [[$feed getMaster] getName] [llength [dict get $repeaters [$feed getName]]]]
}
puts "cts: [llength $hung] SRAM clock pins hung ahead of the registers"

# Time with the tree
# The constraints count port budgets from the mean clock arrival once the
# tree is built, so they are read again after it.
set ::clock_tree_built 1
read_func_mode
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_stage 4_cts_built

# Repair setup, then hold at the fast corner
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Repair hold in shift
# The scan inputs and test_bist_start reach registers with no delay in shift,
# so their hold buffers sit on paths that the functional mode does not time.
# Functional setup was repaired first, with the shift mode away, because with
# both loaded the setup repair stalls on those hold misses.
add_shift_mode
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement
report_stage 4_cts_func
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Check functional setup again
estimate_parasitics -placement
if {[worst_slack -max -corner slow] < 0} {
  repair_timing -setup
  detailed_placement
  estimate_parasitics -placement
}
check_feed_rails
settle_clock_buffers

# Unlock the tap, feed, repeater and moved tree buffers
foreach name [concat [dict keys $rail_cells] $reach_moved] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
report_stage 4_cts
write_db $build/4_cts.odb
write_def $build/4_cts.def
