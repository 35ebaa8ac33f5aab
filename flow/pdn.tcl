# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Place the straps from the bump map
# Bumps sit on a 50 um pitch from (25, 25) in rows of VDD and VSS by turns.
# M8 carries a VDD and VSS pair every 25 um, one pair under each bump row and
# one between rows. M9 pairs run between the bump columns and cross the
# keep-out, which M5 to M7 avoid.
lassign $bump_first bump_x bump_y
set pair_gap 1.0
set m8_offset [expr {$bump_y - $core_margin - $m8_width - $pair_gap / 2.0}]
while {$m8_offset - $m8_pitch > 0} {
  set m8_offset [expr {$m8_offset - $m8_pitch}]
}
set m9_offset [expr {$bump_x + $bump_pitch / 2.0 - $core_margin - $m9_width - $pair_gap / 2.0}]
while {$m9_offset - $bump_pitch > 0} {
  set m9_offset [expr {$m9_offset - $bump_pitch}]
}

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width [lindex $m5_width 1] -spacing 0.48 -pitch $m5_pitch -offset 2.0
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.32 -pitch $m6_pitch -offset 1.0
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.64 -pitch $m7_pitch -offset 3.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $pair_gap -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $pair_gap -pitch $bump_pitch -offset $m9_offset

# Add a strap below the keep-out
# The keep-out removes the bumps over its corner. The region below it loses
# most the net of the lowest absent bump, so an added M8 strap of that net
# runs just below the keep-out's lower edge and takes it from the M9 straps
# that cross the keep-out.
set absent_y 1e9
for {set row 0} {$bump_y + $row * $bump_pitch < $die_h} {incr row} {
  set y [expr {$bump_y + $row * $bump_pitch}]
  for {set column 0} {$bump_x + $column * $bump_pitch < $die_w} {incr column} {
    set x [expr {$bump_x + $column * $bump_pitch}]
    if {$x + $bump_pad / 2.0 > [lindex $keepout 0] && $y + $bump_pad / 2.0 > [lindex $keepout 1] && $y < $absent_y} {
      set absent_y $y
      set strap_net [expr {$row % 2 == 0 ? "VDD" : "VSS"}]
    }
  }
}
set below_keepout [expr {[lindex $keepout 1] - $core_margin - $m8_width - 0.4}]
add_pdn_stripe -grid core -layer M8 -nets $strap_net -width $m8_width -pitch $die_h -number_of_straps 1 -offset $below_keepout
puts "pdn: added $strap_net strap on M8 below the keep-out"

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
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_names \
  -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_stripe -grid macros -layer M5 -width [lindex $m5_width 0] -spacing 0.48 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Draw the bump pads
# Each bump lands on a square M9 pad, joined to the M8 strap of its own net
# below by rows of the grid's own M8 to M9 via.
set m8_layer [$tech findLayer M8]
set m9_layer [$tech findLayer M9]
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
    odb::dbSBox_create $wire $m9_layer {*}$pad STRIPE
    lappend bump_list [list $net_name $x $y]
    incr bump_count($net_name)
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m8_layer} {
        continue
      }
      set strap_low [$box yMin]
      set strap_high [$box yMax]
      if {$strap_high < [lindex $pad 1] || $strap_low > [lindex $pad 3]} {
        continue
      }
      set via_y [expr {($strap_low + $strap_high) / 2}]
      for {set via_x [expr {[lindex $pad 0] + $via_width / 2}]} {$via_x + $via_width / 2 <= [lindex $pad 2]} {incr via_x $via_width} {
        odb::dbSBox_create $wire $pad_via $via_x $via_y STRIPE
      }
    }
  }
}
puts "pdn: $bump_count(VDD) VDD and $bump_count(VSS) VSS bumps"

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
  set half [expr {$bump_pad / 2.0}]
  set bpin [odb::dbBPin_create [$block findBTerm $net_name]]
  odb::dbBox_create $bpin $m9_layer {*}[to_dbu [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]]
  $bpin setPlacementStatus FIRM
}
set bump_file [open $build/bumps.txt w]
foreach bump $bump_list {
  puts $bump_file $bump
}
close $bump_file
