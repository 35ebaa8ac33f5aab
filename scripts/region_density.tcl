# Region density and cut crossings

set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
  set platform $::env(PLATFORM_DIR)
}
set macro_names {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}

proc fail {message} {
  puts "regions: FAIL: $message"
  exit 1
}

# Check the inputs
set layout ""
if {[info exists ::env(REGION_LAYOUT)]} {
  set layout $::env(REGION_LAYOUT)
}
if {$layout eq "" || ![file isfile $layout]} {
  fail "set REGION_LAYOUT to a placed or routed DEF or ODB file (got '$layout')"
}
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach tag {L R SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macro_names {
  lappend lef_files $platform/lef/$macro.lef
}
foreach lef $lef_files {
  if {![file isfile $lef]} {
    fail "no LEF $lef"
  }
}

# Read the layout
puts "regions: reading $layout"
foreach lef $lef_files {
  read_lef $lef
}
if {[string match *.odb $layout]} {
  read_db $layout
} else {
  read_def $layout
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $layout"
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x [$core xMin]
set core_y [$core yMin]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Find the bank row and its middle
set bank_low {}
set bank_high {}
set band_low {}
set band_high {}
set banks {}
set obstacles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$master getName] ne "fakeram7_256x256"} {
    continue
  }
  if {[$box yMin] > $core_y + $dbu} {
    set band_high [expr {$band_high eq "" ? [$box yMin] : min($band_high, [$box yMin])}]
    continue
  }
  lappend banks [list [$box xMin] [$box xMax]]
  set bank_low [expr {$bank_low eq "" ? [$box xMin] : min($bank_low, [$box xMin])}]
  set bank_high [expr {$bank_high eq "" ? [$box xMax] : max($bank_high, [$box xMax])}]
  set band_low [expr {$band_low eq "" ? [$box yMax] : max($band_low, [$box yMax])}]
}
if {$band_low eq ""} {
  fail "no history bank stands on the core's south edge"
}
set middle [expr {($bank_low + $bank_high) / 2}]

# Find the keep-out
# It is the placement blockage that reaches the die's north-east corner.
set keep_x ""
set keep_y ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    set keep_x [$box xMin]
    set keep_y [$box yMin]
  }
}
if {$keep_x eq ""} {
  fail "no placement blockage at the die's north-east corner"
}

# Name the regions
# With one bank row the band reaches the north edge and the strip below the
# keep-out holds the egress. With two rows the band lies between them, and
# the lanes stand east of both rows.
if {$band_high eq ""} {
  set regions {bank band_west band_east strip}
  set band_high [$core yMax]
  set rows_east [$core xMax]
} else {
  set regions {bank north band_west band_east lanes}
  set rows_east $bank_high
}
set title(bank)       "bank row and channels"
set title(north)      "north bank row and channels"
set title(band_west)  "band, west of the middle"
set title(band_east)  "band, east of the middle"
set title(strip)      "strip below the keep-out"
set title(lanes)      "lanes, east of the rows"
set span(bank)        [list [$core xMin] [$core yMin] $rows_east $band_low]
set span(north)       [list [$core xMin] $band_high $rows_east [$core yMax]]
set span(band_west)   [list [$core xMin] $band_low $middle $band_high]
set span(band_east)   [list $middle $band_low [expr {min($keep_x, $rows_east)}] $band_high]
set span(strip)       [list $keep_x $band_low [$core xMax] $keep_y]
set span(lanes)       [list $rows_east [$core yMin] [$core xMax] [$core yMax]]
if {"strip" in $regions} {
  set span(bank) [list [$core xMin] [$core yMin] [$core xMax] $band_low]
}
foreach region $regions {
  set free($region) 0.0
  set cells($region) 0.0
  set count($region) 0
  lassign $span($region) x0 y0 x1 y1
  puts [format "regions: %-26s x %6.2f to %6.2f, y %6.2f to %6.2f um (core)" $title($region) \
    [um [expr {$x0 - $core_x}]] [um [expr {$x1 - $core_x}]] [um [expr {$y0 - $core_y}]] [um [expr {$y1 - $core_y}]]]
}

# Name the region of a point
proc region_of {x y} {
  global band_low band_high middle keep_x keep_y rows_east regions
  if {$x >= $keep_x && $y >= $keep_y} {
    return keepout
  }
  if {"lanes" in $regions} {
    if {$x >= $rows_east} {
      return lanes
    }
    if {$y >= $band_high} {
      return north
    }
  }
  if {$y < $band_low} {
    return bank
  }
  if {$x < $middle} {
    return band_west
  }
  if {$x < $keep_x} {
    return band_east
  }
  if {$y < $keep_y} {
    return strip
  }
  return keepout
}

# Measure a row piece that no macro or blockage covers
proc open_length {x0 x1 covers} {
  set uncovered 0
  set reach $x0
  foreach cover [lsort -integer -index 0 $covers] {
    lassign $cover start end
    set start [expr {max($start, $x0)}]
    set end [expr {min($end, $x1)}]
    if {$start >= $end || $end <= $reach} {
      continue
    }
    if {$start > $reach} {
      incr uncovered [expr {$start - $reach}]
    }
    set reach $end
  }
  if {$x1 > $reach} {
    incr uncovered [expr {$x1 - $reach}]
  }
  return $uncovered
}

# Sum the free row area of each region
# Free area is row area that no macro or placement blockage covers. A row
# counts toward the region of its centre line, split at the middle and at
# the keep-out's west edge.
set rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y0 [$box yMin]
  set row_y1 [$box yMax]
  set centre [expr {($row_y0 + $row_y1) / 2}]
  set covers {}
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$y0 < $row_y1 && $y1 > $row_y0} {
      lappend covers [list $x0 $x1]
    }
  }
  set cuts [lsort -integer -unique [list [$box xMin] [$box xMax] \
    [expr {max([$box xMin], min([$box xMax], $middle))}] [expr {max([$box xMin], min([$box xMax], $keep_x))}] \
    [expr {max([$box xMin], min([$box xMax], $rows_east))}]]]
  foreach left [lrange $cuts 0 end-1] right [lrange $cuts 1 end] {
    set region [region_of [expr {($left + $right) / 2}] $centre]
    if {$region eq "keepout"} {
      fail "row [$row getName] reaches into the keep-out"
    }
    set length [open_length $left $right $covers]
    set free($region) [expr {$free($region) + double($length) * ($row_y1 - $row_y0) / $dbu / $dbu}]
  }
  incr rows
}
if {$rows == 0} {
  fail "no rows in $layout"
}
puts "regions: $rows rows measured"

# Sum the cell area of each region
# Taps, fillers and decoupling cells are left out, as in the utilization
# figure. A cell counts toward the region of its centre.
set units {}
array set registers {}
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
  }
  set box [$inst getBBox]
  set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$region eq "keepout"} {
    fail "[$inst getName] stands in the keep-out"
  }
  set cells($region) [expr {$cells($region) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr count($region)
  incr placed

  # Count registers by top-level unit
  if {[regexp {^(SDF|DFF)} $name] && [regexp {^([^.]+)\.} [$inst getName] -> unit]} {
    if {$unit ni $units} {
      lappend units $unit
      foreach other $regions {
        set registers($unit,$other) 0
      }
    }
    incr registers($unit,$region)
  }
}
puts "regions: $placed cells measured"

# Report the density table
set total_free 0.0
set total_cells 0.0
set total_count 0
puts ""
puts [format "%-26s %10s %10s %8s %8s" "Region" "free um2" "cells um2" "cells" "density"]
foreach region $regions {
  set density [expr {$free($region) > 0 ? 100.0 * $cells($region) / $free($region) : 0.0}]
  puts [format "%-26s %10.1f %10.1f %8d %7.1f%%" $title($region) $free($region) $cells($region) $count($region) $density]
  set total_free [expr {$total_free + $free($region)}]
  set total_cells [expr {$total_cells + $cells($region)}]
  incr total_count $count($region)
}
puts [format "%-26s %10.1f %10.1f %8d %7.1f%%" "whole core" $total_free $total_cells $total_count \
  [expr {100.0 * $total_cells / $total_free}]]

# Report registers by unit and region
puts ""
set header [format "%-20s" "Registers"]
foreach region $regions {
  append header [format " %10s" $region]
}
puts $header
foreach unit [lsort $units] {
  set line [format "%-20s" $unit]
  foreach region $regions {
    append line [format " %10d" $registers($unit,$region)]
  }
  puts $line
}

# Find the channels between the banks
set channels {}
set reach ""
foreach bank [lsort -integer -index 0 $banks] {
  lassign $bank x0 x1
  if {$reach ne "" && $x0 > $reach} {
    lappend channels [list $reach $x0]
  }
  set reach $x1
}

# Count nets across the cuts
# A net counts where one of its routed wires crosses the line: a horizontal
# wire at x = REGION_CUT_X in the band or over the bank row, or a vertical
# wire at the top of a channel. A placed layout has no wires to count.
set cut_um 200.0
if {[info exists ::env(REGION_CUT_X)] && $::env(REGION_CUT_X) ne ""} {
  set cut_um $::env(REGION_CUT_X)
}
set cut [expr {$core_x + round($cut_um * $dbu)}]
set decoder [odb::dbWireDecoder]
set breaks [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set routed 0
array set crossing {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  incr routed
  $decoder begin [$net getWire]
  set last {}
  set found {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in $breaks} {
      set last {}
      continue
    }
    if {$op ni $points} {
      continue
    }
    lassign [$decoder getPoint] x y
    if {$last ne ""} {
      lassign $last last_x last_y
      set layer [[$decoder getLayer] getName]
      if {$y == $last_y && min($x, $last_x) < $cut && max($x, $last_x) > $cut} {
        set key [expr {$y < $band_low ? "bank" : ($y < $band_high ? "band" : "north")}]
        lappend found $key $key,$layer
      }
      if {$x == $last_x && min($y, $last_y) < $band_low && max($y, $last_y) > $band_low} {
        set index 0
        foreach channel $channels {
          if {$x > [lindex $channel 0] && $x < [lindex $channel 1]} {
            lappend found channel$index channel$index,$layer
          }
          incr index
        }
      }
    }
    set last [list $x $y]
  }
  foreach key [lsort -unique $found] {
    incr crossing($key)
  }
}

# Report the crossings
puts ""
if {$routed == 0} {
  puts "regions: no routed wires, so no nets counted across the cuts"
} else {
  puts "regions: $routed routed nets read"
  set keys [list band bank]
  set labels [list "x = $cut_um um, band" "x = $cut_um um, bank row"]
  if {"north" in $regions} {
    lappend keys north
    lappend labels "x = $cut_um um, north bank row"
  }
  set index 0
  foreach channel $channels {
    lappend keys channel$index
    lappend labels [format "channel %d top (x %.2f to %.2f)" $index [um [expr {[lindex $channel 0] - $core_x}]] [um [expr {[lindex $channel 1] - $core_x}]]]
    incr index
  }
  puts [format "%-36s %6s  %s" "Nets across" "nets" "by layer"]
  foreach key $keys label $labels {
    set layers {}
    foreach name [lsort [array names crossing $key,*]] {
      lappend layers "[lindex [split $name ,] 1] $crossing($name)"
    }
    set total [expr {[info exists crossing($key)] ? $crossing($key) : 0}]
    puts [format "%-36s %6d  %s" $label $total [join $layers ", "]]
  }
}
puts ""
puts "regions: done"
