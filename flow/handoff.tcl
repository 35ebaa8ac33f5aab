# Hand-off views
source [file join [file dirname [info script]] settings.tcl]

set handoff $::env(HANDOFF_DIR)
if {![info exists ::env(HANDOFF_LEVEL)] || $::env(HANDOFF_LEVEL) eq ""} {
  error "handoff: set HANDOFF_LEVEL to the level of the build"
}
set level $::env(HANDOFF_LEVEL)
lassign $::env(HANDOFF_STEP) step argument
file mkdir $handoff
set work "$handoff.work"
if {[info exists ::env(HANDOFF_WORK)]} {
  set work $::env(HANDOFF_WORK)
}
file mkdir $work

foreach lef $lef_files {
  read_lef $lef
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc lef_um {value} {
  global dbu
  set text [format %.3f [expr {double($value) / $dbu}]]
  return [regsub {\.?0+$} $text ""]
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
  set views_sdc $work/views_${tag}.sdc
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
  if {$dropped == 0} {
    error "handoff: no set_driving_cell line in $sdc_file, so the copy would equal it"
  }
  puts "handoff: $dropped set_driving_cell lines left out of $views_sdc"

  # Read the constraints behind the tree
  # With clock_tree_built set, the port budgets count from the mean clock
  # arrival at the registers, which the model then carries.
  set ::clock_tree_built 1
  read_sdc $views_sdc
  set_propagated_clock [all_clocks]
  puts [format "handoff: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner [worst_slack -max] [worst_slack -min]]
  set insertion {}
  foreach clock {core_clk rx_clk} {
    lappend insertion [format "%s %.1f ps" $clock [mean_clock_arrival $clock]]
  }
  puts "handoff: $corner mean clock arrival at the registers: [join $insertion {, }]"

  set model $handoff/${design}_$tag.lib
  write_timing_model -library_name ${design}_$tag -cell_name $design $model

  # Note the corner and the model's assumptions in its header
  set stream [open $model]
  set text [read $stream]
  close $stream
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> volts] || ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text -> degrees]} {
    error "handoff: $model names no nominal voltage or temperature"
  }
  set note [list \
    "Timing model of $design (level $level) at $corner ([format %g $volts] V, [format %g $degrees] C), written from" \
    "6_final.odb by the hand-off step (make handoff) with the routed wires extracted. Do not edit." \
    "Arcs count from the clock ports and include the block's own clock tree. Its mean" \
    "insertion delay at the registers at this corner is [join $insertion {, }], and" \
    "the port budgets of the block's constraints count from that mean arrival." \
    "Inputs carry no driving cell, so the chip's own driver counts once." \
    "The SRAMs' views are typical only, so every figure that rests on them is an" \
    "estimate. The constraints derate them by 10 % each way."]
  set header "/*\n[join [lmap line $note {string cat {  } $line}] \n]\n*/\n"
  set library_at [string first "library (" $text]
  if {$library_at < 0} {
    error "handoff: no library group in $model"
  }
  set stream [open $model w]
  puts -nonewline $stream [string range $text 0 $library_at-1]$header[string range $text $library_at end]
  close $stream
  puts "handoff: wrote $model at $volts V and $degrees C"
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
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set origin "Lengths are in um from the die's lower-left corner."
set header "Generated from 6_final.odb of level $level by the hand-off step (make handoff). Do not edit."

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Cut one rectangle out of a list of rectangles
proc subtract {rects hole} {
  lassign $hole hx0 hy0 hx1 hy1
  set pieces {}
  foreach rect $rects {
    if {![overlaps $rect $hole]} {
      lappend pieces $rect
      continue
    }
    lassign $rect x0 y0 x1 y1
    if {$x0 < $hx0} {
      lappend pieces [list $x0 $y0 $hx0 $y1]
    }
    if {$hx1 < $x1} {
      lappend pieces [list $hx1 $y0 $x1 $y1]
    }
    set left [expr {max($x0, $hx0)}]
    set right [expr {min($x1, $hx1)}]
    if {$y0 < $hy0} {
      lappend pieces [list $left $y0 $right $hy0]
    }
    if {$hy1 < $y1} {
      lappend pieces [list $left $hy1 $right $y1]
    }
  }
  return $pieces
}

# Find the keep-out
# It is the hard placement blockage that also has a routing obstruction of
# the same size.
set keepout {}
set keepout_layers {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set area [box_list [$blockage getBBox]]
  set layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[box_list $box] eq $area} {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {[llength $layers] > 0} {
    if {$keepout ne {}} {
      error "handoff: two blockages with obstructions, [lmap v $keepout {um $v}] and [lmap v $area {um $v}]"
    }
    set keepout $area
    set keepout_layers [lsort -dictionary $layers]
  }
}
if {$keepout eq {}} {
  error "handoff: no blockage with routing obstructions, so the keep-out is unknown"
}
puts "handoff: keep-out [join [lmap v $keepout {um $v}] { }], obstructed on [join $keepout_layers {, }]"

# Find the supply shapes that cross the keep-out
set crossing [dict create]
set crossing_layers {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![overlaps [box_list $box] $keepout]} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        dict incr crossing [list via "[[$via getBottomLayer] getName] to [[$via getTopLayer] getName]" $net_name -]
        continue
      }
      set layer [[$box getTechLayer] getName]
      set width [expr {min([$box getDX], [$box getDY])}]
      set direction [expr {[$box getDY] > [$box getDX] ? "vertical" : "horizontal"}]
      dict incr crossing [list strap $layer $net_name [list $direction $width]]
      lappend crossing_layers $layer
    }
  }
}
set crossing_layers [lsort -unique -dictionary $crossing_layers]
foreach layer $keepout_layers {
  if {$layer in $crossing_layers} {
    error "handoff: a supply shape on $layer crosses the keep-out, which is obstructed on that layer"
  }
}
puts "handoff: supply straps cross the keep-out on [join $crossing_layers {, }]"

# Collect the pin outlines by layer
# A bump pad is one pin of several stripes, and it is kept whole.
set pin_shapes [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set outlines [dict create]
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      lassign [box_list $box] x0 y0 x1 y1
      if {[dict exists $outlines $layer]} {
        lassign [dict get $outlines $layer] ox0 oy0 ox1 oy1
        set x0 [expr {min($x0, $ox0)}]
        set y0 [expr {min($y0, $oy0)}]
        set x1 [expr {max($x1, $ox1)}]
        set y1 [expr {max($y1, $oy1)}]
      }
      dict set outlines $layer [list $x0 $y0 $x1 $y1]
    }
    dict for {layer outline} $outlines {
      dict lappend pin_shapes $layer $outline
    }
  }
}

# Write the abstract
# Every layer in use is blocked over the whole die, which covers the pins and
# the keep-out too. The obstructions are then cut back: on each pin layer the
# layer's spacing is left free around every pin, and every layer that no
# supply strap crosses is left free over the keep-out.
set whole_die $work/${design}_whole_die.lef
write_abstract_lef -bloat_occupied_layers $whole_die
set stream [open $whole_die]
set lines [split [read $stream] "\n"]
close $stream
set obs_at [lsearch -regexp $lines {^\s*OBS\s*$}]
if {$obs_at < 0} {
  error "handoff: no OBS section in $whole_die"
}
set end_at [lsearch -start $obs_at -regexp $lines {^\s*END\s*$}]
set obstructions [dict create]
set layer {}
foreach line [lrange $lines $obs_at+1 $end_at-1] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    dict set obstructions $layer {}
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    dict lappend obstructions $layer [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  } elseif {[string trim $line] ne ""} {
    error "handoff: unread line in the OBS section of $whole_die: $line"
  }
}

set obs_lines [list "  OBS"]
set cut_pins 0
dict for {layer rects} $obstructions {
  if {$layer ni $crossing_layers} {
    set rects [subtract $rects $keepout]
  }
  if {[dict exists $pin_shapes $layer]} {
    set spacing [[$tech findLayer $layer] getSpacing]
    foreach shape [dict get $pin_shapes $layer] {
      lassign $shape x0 y0 x1 y1
      set rects [subtract $rects [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]]
      incr cut_pins
    }
  }
  lappend obs_lines "    LAYER $layer ;"
  foreach rect [lsort -integer -index 0 [lsort -integer -index 1 $rects]] {
    lappend obs_lines "     RECT  [join [lmap value $rect {lef_um $value}] { }] ;"
  }
}
lappend obs_lines "  END"
set lines [concat [lrange $lines 0 $obs_at-1] $obs_lines [lrange $lines $end_at+1 end]]
set stream [open $handoff/$design.lef w]
puts -nonewline $stream [join $lines "\n"]
close $stream
puts "handoff: abstract with [dict size $obstructions] obstructed layers, $cut_pins pins left free, keep-out free on all but [join $crossing_layers {, }]"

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
# Each bump pad is one pin of its net, drawn as several M9 stripes. Rows are
# lettered from the south edge and columns numbered from the west edge over
# the whole bump array, so an absent bump leaves a gap in the names.
set bumps {}
set pad_shapes [dict create]
foreach net_name {VDD VSS} {
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    set outline {}
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      dict set pad_shapes [list $layer {*}[box_list $box]] 1
      if {$outline eq {}} {
        set outline [box_list $box]
      }
      lassign $outline x0 y0 x1 y1
      set outline [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    lassign $outline x0 y0 x1 y1
    lappend bumps [list $net_name [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] \
      [expr {$x1 - $x0}] [expr {$y1 - $y0}] $layer [llength [$bpin getBoxes]]]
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
set via_rules [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set pair [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        dict incr vias [list {*}$pair $net_name]
        if {[$via hasParams]} {
          set params [$via getViaParams]
          set rule "cut [um [$params getXCutSize]] x [um [$params getYCutSize]], pitch\
            [um [expr {[$params getXCutSize] + [$params getXCutSpacing]}]] x [um [expr {[$params getYCutSize] + [$params getYCutSpacing]}]]"
          dict lappend via_rules $pair [list $rule "[$params getNumCutRows] x [$params getNumCutCols]"]
        } else {
          dict lappend via_rules $pair [list [$via getName] -]
        }
        continue
      }
      set layer [$box getTechLayer]
      if {[dict exists $pad_shapes [list [$layer getName] {*}[box_list $box]]]} {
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
puts $grid_file "# Power grid of $design, level $level"
puts $grid_file "# $header"
puts $grid_file "# $origin"
puts $grid_file ""
puts $grid_file "die      [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
puts $grid_file "core     [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
puts $grid_file "keep-out [join [lmap value $keepout {um $value}] { }]"
puts $grid_file ""
puts $grid_file "Straps"
puts $grid_file ""
puts $grid_file "Pitch is the most common spacing between the centres of a net's straps of one width,"
puts $grid_file "and first and last are the outermost centres, from the die's west edge (vertical)"
puts $grid_file "or south edge (horizontal). Other spacings between neighbours are counted beside."
puts $grid_file ""
puts $grid_file [format "%-5s %-4s %-10s %-9s %7s %6s %8s %8s %8s  %s" layer net direction kind width straps pitch first last "other spacings"]
foreach key [lsort -integer -index 0 [lsort -index 2 [lsort -integer -index 5 [dict keys $straps]]]] {
  lassign $key level layer net_name direction kind width
  set centres [lsort -integer [dict keys [dict get $straps $key]]]
  set spacings [dict create]
  for {set i 1} {$i < [llength $centres]} {incr i} {
    dict incr spacings [expr {[lindex $centres $i] - [lindex $centres $i-1]}]
  }
  set ranked [lsort -integer -stride 2 -index 1 -decreasing $spacings]
  set pitch [expr {[llength $ranked] > 0 ? [lindex $ranked 0] : 0}]
  set others [lmap {spacing count} [lrange $ranked 2 end] {string cat "[um $spacing] x$count"}]
  set others_text [expr {[llength $others] == 0 ? "-" : ([llength $others] <= 3 ? [join $others ", "] : "[join [lrange $others 0 2] {, }], [expr {[llength $others] - 3}] more")}]
  puts $grid_file [format "%-5s %-4s %-10s %-9s %7s %6d %8s %8s %8s  %s" $layer $net_name $direction $kind \
    [um $width] [llength $centres] [um $pitch] [um [lindex $centres 0]] [um [lindex $centres end]] $others_text]
}

puts $grid_file ""
puts $grid_file "Via arrays"
puts $grid_file ""
puts $grid_file "Cut sizes and pitches are in um, and an array is given as rows x columns of cuts."
puts $grid_file "A via without a rule of its own is named as the technology defines it."
puts $grid_file ""
puts $grid_file [format "%-5s %-5s %6s %6s  %s" from to VDD VSS "via rule (arrays)"]
foreach pair [lsort -dictionary [dict keys $via_rules]] {
  lassign $pair bottom top
  set counts [lmap net_name {VDD VSS} {expr {[dict exists $vias [list $bottom $top $net_name]] ? [dict get $vias [list $bottom $top $net_name]] : 0}}]
  set rules [dict create]
  foreach entry [dict get $via_rules $pair] {
    lassign $entry rule shape
    dict incr rules $rule
    dict set shapes $rule $shape 1
  }
  set texts {}
  foreach {rule count} [lsort -integer -stride 2 -index 1 -decreasing $rules] {
    set array_shapes [lsort -dictionary [dict keys [dict get $shapes $rule]]]
    set shape_text [expr {[llength $array_shapes] <= 2 ? [join $array_shapes ", "] : "[lindex $array_shapes 0] to [lindex $array_shapes end]"}]
    lappend texts [expr {$shape_text eq "-" ? "$rule ($count)" : "$rule, $shape_text ($count)"}]
  }
  puts $grid_file [format "%-5s %-5s %6d %6d  %s" $bottom $top {*}$counts [join $texts "; "]]
}

puts $grid_file ""
puts $grid_file "Bumps"
puts $grid_file ""
puts $grid_file "Each bump lands on a square pad of M9 stripes, which is one pin of its net in the"
puts $grid_file "abstract."
puts $grid_file ""
puts $grid_file [format "%-5s %-4s %8s %8s %-5s %16s %8s" bump net x y layer pad stripes]
foreach bump $named {
  lassign $bump name net_name x y width height layer stripes
  puts $grid_file [format "%-5s %-4s %8s %8s %-5s %16s %8d" $name $net_name [um $x] [um $y] $layer "[um $width] x [um $height]" $stripes]
}
foreach net_name {VDD VSS} {
  puts $grid_file "$net_name: [llength [lsearch -all -index 1 $named $net_name]] bumps"
}

puts $grid_file ""
puts $grid_file "Keep-out"
puts $grid_file ""
puts $grid_file "The keep-out is a placement blockage over [join [lmap value $keepout {um $value}] { }] and an"
puts $grid_file "obstruction on [join $keepout_layers {, }]. These supply shapes cross it:"
puts $grid_file ""
puts $grid_file [format "%-6s %-10s %-4s %-22s %6s" kind layer net "direction and width" count]
foreach key [lsort -dictionary [dict keys $crossing]] {
  lassign $key kind layer net_name shape
  set shape_text [expr {$shape eq "-" ? "-" : "[lindex $shape 0], [um [lindex $shape 1]]"}]
  puts $grid_file [format "%-6s %-10s %-4s %-22s %6d" $kind $layer $net_name $shape_text [dict get $crossing $key]]
}

# Take the static drop from a sign-off report
# The layout tool's Tcl has no JSON reader, so the few entries needed are
# matched in the report's text, each within its own check, and any that is
# missing stops the step.
proc report_check {text check} {
  if {![regexp -indices "\"$check\":\\s*\\x7b\\s*\"status\"" $text at]} {
    error "handoff: the sign-off report has no $check check"
  }
  set start [lindex $at 0]
  set section [string range $text $start end]
  if {[regexp -indices {\x7d\s*,\s*"[a-z_]+":\s*\x7b\s*"status"} $section next]} {
    set section [string range $section 0 [lindex $next 0]]
  }
  return $section
}

proc report_item {text check item} {
  set pattern "\"name\":\\s*\"$item\",\\s*\"status\":\\s*\"(\\w+)\",\\s*\"text\":\\s*\"(\[^\"\]*)\""
  if {![regexp $pattern [report_check $text $check] -> status item_text]} {
    error "handoff: the sign-off report's $check check has no item $item"
  }
  return [list $status $item_text]
}

puts $grid_file ""
puts $grid_file "Static drop"
puts $grid_file ""
if {![info exists ::env(HANDOFF_IR_REPORT)] || $::env(HANDOFF_IR_REPORT) eq ""} {
  puts $grid_file "No sign-off report was given (IR_REPORT to make handoff), so this file gives no"
  puts $grid_file "drop figure and no drop map."
  puts "handoff: no sign-off report given, the grid description has no drop figure"
} else {
  set report $::env(HANDOFF_IR_REPORT)
  set stream [open $report/report.json]
  set text [read $stream]
  close $stream
  set ir_section [report_check $text ir]
  if {![regexp {"status":\s*"(\w+)"} $ir_section -> ir_status]} {
    error "handoff: no verdict of the ir check in $report/report.json"
  }
  lassign [report_item $text power total] power_status workload
  set notes {}
  if {[regexp {"notes":\s*\[([^\]]*)\]} $ir_section -> note_text]} {
    set notes [regexp -all -inline {"([^"]*)"} $note_text]
    set notes [lmap {whole note} $notes {set note}]
  }

  # Check that the report judged this layout
  set judged "unknown"
  set same "cannot be compared, because the report names no DEF"
  if {[regexp {"([^"]*6_final\.def)":\s*"([0-9a-f]{64})"} $text -> judged judged_hash]} {
    if {![file exists $build/6_final.def]} {
      set same "cannot be compared, because this build has no 6_final.def"
    } elseif {[lindex [exec sha256sum $build/6_final.def] 0] eq $judged_hash} {
      set same "has the same content as this build's 6_final.def"
    } else {
      set same "differs from this build's 6_final.def, so the figures below belong to another layout"
    }
  }
  puts $grid_file "From the sign-off report in $report (ir check: $ir_status)."
  puts $grid_file "The layout it judged, $judged, $same."
  puts $grid_file "Workload: $workload ($power_status)."
  foreach note $notes {
    puts $grid_file "Note: $note"
  }

  # Draw each rail's drop map
  set python python3
  if {[info exists ::env(PYTHON_EXE)]} {
    set python $::env(PYTHON_EXE)
  }
  set die_size "[um [$die xMax]],[um [$die yMax]]"
  set log $report/ir/VDD.log
  set stream [open $log]
  set log_text [read $stream]
  close $stream
  if {![regexp {Supply voltage\s*:\s*(\S+)\s*V} $log_text -> supply] || $supply <= 0} {
    error "handoff: no supply voltage in $log"
  }
  set supply [expr {double($supply)}]
  puts $grid_file "Supply: [format %.3f $supply] V, from the VDD analysis log."
  puts $grid_file ""
  puts $grid_file [format "%-4s %-6s %8s %6s %7s  %-52s %s" net status drop mV limit "worst point" map]
  foreach net_name {VDD VSS} {
    lassign [report_item $text ir drop/$net_name] status item_text
    if {![regexp {^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([0-9.]+), ([0-9.]+)\)} $item_text -> percent limit millivolts where x y]} {
      error "handoff: unread ir item drop/$net_name: $item_text"
    }
    set net_volts [expr {$net_name eq "VDD" ? $supply : 0.0}]
    set map ${design}_ir_[string tolower $net_name].png
    puts [exec $python [file normalize $flow_dir/../scripts/ir_map.py] $report/ir/$net_name.voltage.csv $net_volts $supply $limit $die_size $handoff/$map]
    puts $grid_file [format "%-4s %-6s %8s %6s %7s  %-52s %s" $net_name $status "$percent %" $millivolts "$limit %" "$where ($x, $y)" $map]
  }
  puts $grid_file ""
  puts $grid_file "Each map shows the worst drop in every 1 um square, from dark blue for none to red at"
  puts $grid_file "the limit, and white above it."
  puts "handoff: drop figures and maps taken from $report"
}
close $grid_file
puts "handoff: grid of [dict size $straps] strap groups and [dict size $vias] via groups"
