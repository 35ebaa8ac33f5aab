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
