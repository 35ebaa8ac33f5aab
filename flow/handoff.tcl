# Hand-off views
source [file join [file dirname [info script]] settings.tcl]

set handoff $::env(HANDOFF_DIR)
lassign $::env(HANDOFF_STEP) step argument
file mkdir $handoff

foreach lef $lef_files {
  read_lef $lef
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Timing model and parasitics of one corner
# Only the corner's own libraries are read, because a view written with
# several corners loaded takes the slow clock-to-output at the fast corner.
if {$step eq "corner"} {
  set corner $argument
  set tag [string tolower $corner]
  foreach file [corner_libs $corner] {
    read_liberty $file
  }
  read_db $build/6_final.odb
  source $platform/setRC.tcl

  # Extract the routed wires
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $handoff/${design}_$tag.spef
  read_spef $handoff/${design}_$tag.spef

  # Copy the constraints without the input drivers
  # The timing model counts a port's driving cell into every arc from it, the
  # clock port's too, so the chip would see the driver twice.
  set views_sdc $build/handoff_${tag}.sdc
  set source [open $sdc_file]
  set copy [open $views_sdc w]
  set dropped 0
  foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      incr dropped
      continue
    }
    puts $copy $line
  }
  close $source
  close $copy
  puts "handoff: $dropped set_driving_cell lines left out of $views_sdc"

  set ::clock_tree_built 1
  read_sdc $views_sdc
  set_propagated_clock [all_clocks]
  puts [format "handoff: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

  write_timing_model -library_name ${design}_$tag -cell_name $design $handoff/${design}_$tag.lib
  exit 0
}

# Constraints of one mode
# The port budgets are resolved against this layout's clock tree, so the
# written file names its reference pins and needs no helper script.
if {$step eq "sdc"} {
  foreach file [corner_libs SS] {
    read_liberty $file
  }
  read_db $build/6_final.odb
  source $platform/setRC.tcl
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $handoff/${design}_$argument.sdc
  exit 0
}

if {$step ne "views"} {
  error "handoff: unknown step '$step'"
}

read_db $build/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set origin "Lengths are in um from the die's lower-left corner."
set header "Generated from 6_final.odb by the hand-off step (make handoff). Do not edit."

# Write the abstract
# Every layer in use is blocked over the whole die. The supply pins are the
# bump pads on M9.
write_abstract_lef -bloat_occupied_layers $handoff/$design.lef

# Write the netlist without physical-only cells
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $handoff/$design.v

# List the signal pins by side
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list \
        [expr {$x - [$die xMin]}] west \
        [expr {$y - [$die yMin]}] south \
        [expr {[$die xMax] - $x}] east \
        [expr {[$die yMax] - $y}] north]
      set side [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
      set along [expr {$side in {west east} ? $y : $x}]
      lappend pins [list $side $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
    }
  }
}
set pin_file [open $handoff/${design}_pins.csv w]
puts $pin_file "# $header"
puts $pin_file "# $origin Each pin is given at the centre of its shape."
puts $pin_file "pin,side,layer,x,y"
set side_count [dict create]
foreach side {west south east north} {
  foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $side]] {
    lassign $pin side along name layer x y
    puts $pin_file "$name,$side,$layer,[um $x],[um $y]"
    dict incr side_count $side
  }
}
close $pin_file
puts "handoff: [llength $pins] signal pins, by side: $side_count"

# Name the bumps by row and column
# Rows are lettered from the south edge and columns numbered from the west
# edge over the whole bump array, so an absent bump leaves a gap in the names.
set bumps {}
set pad_shapes [dict create]
foreach net_name {VDD VSS} {
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend bumps [list $net_name $x $y [$box getDX] [$box getDY] [[$box getTechLayer] getName]]
      dict set pad_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
  }
}
set rows [lsort -integer -unique [lmap bump $bumps {lindex $bump 2}]]
set columns [lsort -integer -unique [lmap bump $bumps {lindex $bump 1}]]
set named {}
foreach bump $bumps {
  lassign $bump net_name x y
  set name [format %c%d [expr {65 + [lsearch $rows $y]}] [expr {1 + [lsearch $columns $x]}]]
  lappend named [list $name {*}$bump]
}
set named [lsort -dictionary -index 0 $named]

set bump_file [open $handoff/${design}_bumps.csv w]
puts $bump_file "# $header"
puts $bump_file "# $origin Each bump is given at the centre of its pad."
puts $bump_file "bump,net,x,y"
foreach bump $named {
  lassign $bump name net_name x y
  puts $bump_file "$name,$net_name,[um $x],[um $y]"
}
close $bump_file
puts "handoff: [llength $named] bumps in [llength $rows] rows and [llength $columns] columns"

# Collect the straps by layer, net and width
# A strap cut into pieces by macros or the keep-out counts once, by its
# centre line. The bump pads are listed with the bumps instead.
set straps [dict create]
set vias [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        dict incr vias [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $net_name]
        continue
      }
      set layer [$box getTechLayer]
      if {[dict exists $pad_shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
        continue
      }
      if {[$box getDY] > [$box getDX]} {
        set direction vertical
        set width [$box getDX]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        set direction horizontal
        set width [$box getDY]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set kind [string tolower [$box getWireShapeType]]
      set key [list [$layer getRoutingLevel] [$layer getName] $net_name $direction $kind $width]
      dict set straps $key $centre 1
    }
  }
}

# Write the grid description
set grid_file [open $handoff/${design}_grid.txt w]
puts $grid_file "# Power grid of $design"
puts $grid_file "# $header"
puts $grid_file "# $origin"
puts $grid_file ""
puts $grid_file "die   [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
puts $grid_file "core  [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
puts $grid_file ""
puts $grid_file "Straps"
puts $grid_file ""
puts $grid_file "Pitch is the most common spacing between a net's straps of one width, and offset is"
puts $grid_file "the centre of the first one from the die's west edge (vertical) or south edge"
puts $grid_file "(horizontal). Straps that lie off that pitch are listed, or counted where many are."
puts $grid_file ""
puts $grid_file [format "%-5s %-4s %-10s %-9s %8s %6s %8s %8s %8s  %s" layer net direction kind width straps pitch offset last "off pitch"]
foreach key [lsort -integer -index 0 [lsort -index 2 [lsort -integer -index 5 [dict keys $straps]]]] {
  lassign $key level layer net_name direction kind width
  set centres [lsort -integer [dict keys [dict get $straps $key]]]
  set spacings [dict create]
  for {set i 1} {$i < [llength $centres]} {incr i} {
    dict incr spacings [expr {[lindex $centres $i] - [lindex $centres $i-1]}]
  }
  set pitch 0
  if {[dict size $spacings] > 0} {
    set pitch [lindex [lsort -integer -stride 2 -index 1 -decreasing $spacings] 0]
  }
  set first [lindex $centres 0]
  set off {}
  foreach centre $centres {
    if {$pitch > 0 && abs(($centre - $first) - round(double($centre - $first) / $pitch) * $pitch) > 1} {
      lappend off [um $centre]
    }
  }
  set off_text [expr {[llength $off] == 0 ? "-" : ([llength $off] <= 6 ? [join $off ", "] : "[llength $off] straps")}]
  puts $grid_file [format "%-5s %-4s %-10s %-9s %8s %6d %8s %8s %8s  %s" $layer $net_name $direction $kind \
    [um $width] [llength $centres] [um $pitch] [um $first] [um [lindex $centres end]] $off_text]
}

puts $grid_file ""
puts $grid_file "Via arrays"
puts $grid_file ""
puts $grid_file [format "%-5s %-5s %-4s %8s" from to net arrays]
foreach key [lsort [dict keys $vias]] {
  lassign $key bottom top net_name
  puts $grid_file [format "%-5s %-5s %-4s %8d" $bottom $top $net_name [dict get $vias $key]]
}

puts $grid_file ""
puts $grid_file "Bumps"
puts $grid_file ""
puts $grid_file "Each bump lands on a square pad, which is a pin of its net in the abstract."
puts $grid_file ""
puts $grid_file [format "%-5s %-4s %8s %8s %-5s %8s" bump net x y layer pad]
foreach bump $named {
  lassign $bump name net_name x y width height layer
  puts $grid_file [format "%-5s %-4s %8s %8s %-5s %8s" $name $net_name [um $x] [um $y] $layer "[um $width] x [um $height]"]
}
foreach net_name {VDD VSS} {
  puts $grid_file "$net_name: [llength [lsearch -all -index 1 $named $net_name]] bumps"
}

# List the obstructions, such as the keep-out
set obstructions [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend obstructions [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] [[$box getTechLayer] getName]
}
puts $grid_file ""
puts $grid_file "Obstructions"
puts $grid_file ""
dict for {area layers} $obstructions {
  puts $grid_file "[join [lsort -dictionary $layers] {, }] over $area"
}
close $grid_file
puts "handoff: grid of [dict size $straps] strap groups and [dict size $vias] via groups"
