# Route of the ECO's nets with every other wire held
source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads
foreach lef $lef_files {
  read_lef $lef
}
read_def $build/6_eco_placed.def
set block [ord::get_db_block]

# Read the nets to route
set touched [dict create]
set list_file [open $build/6_eco_touched.txt]
foreach name [split [string trim [read $list_file]] "\n"] {
  if {[$block findNet $name] eq "NULL"} {
    error "eco_route: the placed change has no net $name"
  }
  dict set touched $name 1
}
close $list_file

# Hold every other wire as special wiring
# The detailed router rips up and moves neighbouring signal wires as it
# fits new ones in, and marks on the wires don't stop it. Special wiring it
# only routes around, so these wires stay as they were. The session reads
# the DEF because the same change on a read database crashes the router.
set held [dict create]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  set bounds [$wire getBBox]
  dict set held [$net getName] [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
  set special_wire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special_wire $via {*}[$shape getViaXY] NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special_wire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}
puts "eco_route: [dict size $touched] nets to route, [dict size $held] nets held"

# Free a pin that held wires shut in
# A new cell can land under held wires on M1 and M2 that leave its pin no
# access point. The held nets with a shape on M1, V1 or M2 within 50 nm of
# the pin are routed again as well.
proc release_around {pin_name} {
  global held touched released
  set block [ord::get_db_block]
  lassign [split $pin_name /] inst_name term_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $term_name]
  set pin_box [$iterm getBBox]
  set x_min [expr {[$pin_box xMin] - 50}]
  set y_min [expr {[$pin_box yMin] - 50}]
  set x_max [expr {[$pin_box xMax] + 50}]
  set y_max [expr {[$pin_box yMax] + 50}]
  set freed 0
  dict for {name bounds} $held {
    lassign $bounds net_x_min net_y_min net_x_max net_y_max
    if {$net_x_max < $x_min || $net_x_min > $x_max || $net_y_max < $y_min || $net_y_min > $y_max} {
      continue
    }
    set net [$block findNet $name]
    set near 0
    foreach special_wire [$net getSWires] {
      foreach sbox [$special_wire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set layer_names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layer_names [list [[$sbox getTechLayer] getName]]
        }
        if {[llength [lsearch -all -inline -regexp $layer_names {^(M1|M2)$}]] == 0} {
          continue
        }
        if {[$sbox xMax] >= $x_min && [$sbox xMin] <= $x_max && [$sbox yMax] >= $y_min && [$sbox yMin] <= $y_max} {
          set near 1
          break
        }
      }
      if {$near} {
        break
      }
    }
    if {!$near} {
      continue
    }
    foreach special_wire [$net getSWires] {
      odb::dbSWire_destroy $special_wire
    }
    $net clearSpecial
    dict unset held $name
    dict set touched $name 1
    lappend released $name
    incr freed
    puts "eco_route: $name released for $pin_name"
  }
  return $freed
}

# Route the ECO's nets on the guides of the placed change
# A pin without access stops the router before it routes, so the pins'
# neighbours are released and the route starts again.
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $build/6_eco_route.guide
set released {}
for {set round 1} {1} {incr round} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build/6_eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set shut_in [regexp -all -inline {No access point for (\S+)/(\S+) } $output]
  if {$message ne "DRT-0073" || [llength $shut_in] == 0 || $round == 5} {
    error "eco_route: the router stopped in round $round: $message"
  }
  set freed 0
  foreach {match inst_name term_name} $shut_in {
    incr freed [release_around $inst_name/$term_name]
  }
  if {$freed == 0} {
    error "eco_route: no held wire lies beside the pins without access"
  }
}
set violations [detailed_route_num_drvs]

# Check that each net got its wires
set unrouted {}
foreach name [dict keys $touched] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
set summary [open $build/6_eco_routed.rpt w]
foreach line [list "nets held: [dict size $held]" \
  "nets released for pin access: [llength $released] ([join $released {, }])" \
  "router violations: $violations" \
  "nets left unrouted: [llength $unrouted] ($unrouted)"] {
  puts "eco_route: $line"
  puts $summary $line
}
close $summary
if {$violations > 0 || [llength $unrouted] > 0} {
  error "eco_route: the ECO's nets did not route clean, see 6_eco_route_drc.rpt"
}
set list_file [open $build/6_eco_rerouted.txt w]
puts $list_file [join [dict keys $touched] "\n"]
close $list_file
write_def $build/6_eco_routed.def
