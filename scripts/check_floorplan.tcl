# Floorplan and scan check
source [file join [file dirname [info script]] .. flow settings.tcl]

load_design $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set misses 0
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc miss {text} {
  incr ::misses
  puts "check: MISS $text"
}
proc pass {text} {
  puts "check: ok   $text"
}

# Outline and utilization
# The core is sized for 63% at the synthesized netlist. Placement adds taps,
# port buffers and repairs, so the placed figure may stand up to 8 points
# higher, never below.
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set keepout [list [expr {$die_w - $keepout_size}] [expr {$die_h - $keepout_size}] $die_w $die_h]
lassign $keepout ko_x0 ko_y0 ko_x1 ko_y1
set overlap [expr {max(0.0, [um [$core xMax]] - $ko_x0) * max(0.0, [um [$core yMax]] - $ko_y0)}]
set usable [expr {[um [$core dx]] * [um [$core dy]] - $overlap}]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / $usable}]
if {abs($die_w / $die_h - $die_aspect) > 0.02} {
  miss [format "outline %.2f x %.2f um is not 2:1" $die_w $die_h]
} else {
  pass [format "outline %.2f x %.2f um" $die_w $die_h]
}
if {$utilization < 100.0 * $core_utilization - 1.0 || $utilization > 100.0 * $core_utilization + 8.0} {
  miss [format "utilization %.1f%% outside %.0f%% to %.0f%%" $utilization [expr {100.0 * $core_utilization - 1.0}] [expr {100.0 * $core_utilization + 8.0}]]
} else {
  pass [format "utilization %.1f%% of the core less the keep-out" $utilization]
}

# Keep-out
proc inside_keepout {box} {
  return [overlaps_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlaps_keepout {left bottom right top} {
  lassign $::keepout x0 y0 x1 y1
  return [expr {[um $right] > $x0 + 0.001 && [um $left] < $x1 - 0.001 &&
                [um $top] > $y0 + 0.001 && [um $bottom] < $y1 - 0.001}]
}

# List the straight pieces of a routed wire
# Each piece is its layer and end points in dbu. A via shows as a piece of
# no length on the layer that the wire continues on.
proc wire_pieces {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set breaks [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
  set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
  set pieces {}
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in $breaks} {
      set last {}
      continue
    }
    if {$op ni $points} {
      continue
    }
    lassign [$decoder getPoint] x y
    if {$last eq {}} {
      set last [list $x $y]
    }
    lassign $last last_x last_y
    lappend pieces [list [$decoder getLayer] [expr {min($x, $last_x)}] [expr {min($y, $last_y)}] [expr {max($x, $last_x)}] [expr {max($y, $last_y)}]]
    set last [list $x $y]
  }
  return $pieces
}
set intruders 0
foreach inst [$block getInsts] {
  if {[inside_keepout [$inst getBBox]]} {
    incr intruders
    if {$intruders <= 5} {
      miss "[$inst getName] lies in the keep-out"
    }
  }
}
set signal_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach piece [wire_pieces $wire] {
    if {[overlaps_keepout {*}[lrange $piece 1 end]]} {
      incr signal_shapes
    }
  }
}
set supply_shapes 0
set bumps 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![inside_keepout $box]} {
        continue
      }
      set layer [expr {[$box isVia] ? [[[$box getBlockVia] getBottomLayer] getName] : [[$box getTechLayer] getName]}]
      if {$layer in {M1 M2 M3 M4 M5 M6 M7}} {
        incr supply_shapes
      } elseif {$layer eq "M9" && [um [$box getDX]] >= 10.0 && [um [$box getDY]] >= 10.0} {
        incr bumps
      }
    }
  }
}
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {abs([um [$box xMin]] - $ko_x0) < 0.01 && abs([um [$box yMin]] - $ko_y0) < 0.01} {
    set blocked 1
  }
}
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {abs([um [$box xMin]] - $ko_x0) < 0.01 && abs([um [$box yMin]] - $ko_y0) < 0.01} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
if {$intruders > 0} {
  miss "$intruders instances in the keep-out"
} else {
  pass "no cell or macro in the keep-out"
}
if {$signal_shapes > 0} {
  miss "$signal_shapes signal wire shapes in the keep-out"
} else {
  pass "no signal wire in the keep-out"
}
if {$supply_shapes > 0 || $bumps > 0} {
  miss "$supply_shapes supply shapes on M1 to M7 and $bumps bump pads in the keep-out"
} else {
  pass "no supply below M8 and no bump in the keep-out"
}
if {!$blocked || [llength [lsort -unique $obstructed]] < 7} {
  miss "keep-out blockages missing: placement [expr {$blocked ? {yes} : {no}}], routing on [lsort -unique $obstructed]"
} else {
  pass "keep-out blocked for placement and on M1 to M7"
}

# Pin sides
proc pin_side {bterm} {
  set box [$bterm getBBox]
  if {[$box xMin] <= 0} {
    return west
  } elseif {[$box xMax] >= [[[ord::get_db_block] getDieArea] xMax]} {
    return east
  } elseif {[$box yMin] <= 0} {
    return south
  } elseif {[$box yMax] >= [[[ord::get_db_block] getDieArea] yMax]} {
    return north
  }
  return none
}
set wrong_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match s_axis_* $name] || $name in {rx_clk rx_rst_n}} {
    set want west
  } elseif {[string match bin_* $name]} {
    set want east
  } else {
    set want south
  }
  set side [pin_side $bterm]
  set box [$bterm getBBox]
  if {$side ne $want} {
    incr wrong_pins
    if {$wrong_pins <= 5} {
      miss "pin $name on the $side edge, not $want"
    }
  } elseif {$want eq "east" && [um [$box yMax]] > $ko_y0} {
    incr wrong_pins
    miss "pin $name beside the keep-out"
  } elseif {$name in {core_clk core_rst_n} && abs([um [$box xCenter]] - $die_w / 2.0) > $die_w / 6.0} {
    incr wrong_pins
    miss "pin $name not near the middle of the south edge"
  }
}
if {$wrong_pins == 0} {
  pass "pins: ingress west, egress east below the keep-out, test and core clock south"
}

# Macro rows and orientations
# North banks face down (R0, MY), south banks face up (MX, R180), and the
# part 0 bank of each carrier turns its pin edge east to its partner. Eight
# carriers fill both rows, four only the south row. Delay lines stand in R0
# with their pin edges west. With one lane they stand east of the middle,
# with two each lane's row stands east of the bank rows in stage order.
set bank_total 0
set rows_east 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    incr bank_total
    set rows_east [expr {max($rows_east, [um [[$inst getBBox] xMax]])}]
  }
}
set wrong_macros 0
set banks 0
set lane_macros 0
set stage_x {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {$master eq "fakeram7_256x256"} {
    incr banks
    regexp {u_bank_c(\d)_p(\d)} $name -> carrier part
    if {$carrier < 4 && $bank_total > 8} {
      set want [expr {$part == 0 ? "MY" : "R0"}]
      set row_ok [expr {abs([um [$box yMax]] - [um [$core yMax]]) < 1.0}]
    } else {
      set want [expr {$part == 0 ? "R180" : "MX"}]
      set row_ok [expr {abs([um [$box yMin]] - [um [$core yMin]]) < 1.0}]
    }
    if {$orient ne $want || !$row_ok} {
      incr wrong_macros
      miss "bank $name is $orient at y [format %.1f [um [$box yMin]]], wants $want on its row"
    }
    continue
  }
  incr lane_macros
  if {![regexp {lane[^0-9]*(\d+)\.u_stage(\d)} $name -> lane stage]} {
    incr wrong_macros
    miss "delay line $name has no lane and stage in its name"
    continue
  }
  dict set stage_x $lane $stage [um [$box xMin]]
  set east_of [expr {$bank_total > 8 ? $rows_east : $die_w / 2.0}]
  if {$orient ne "R0" || [um [$box xMin]] < $east_of} {
    incr wrong_macros
    miss "delay line $name is $orient at x [format %.1f [um [$box xMin]]], wants R0 east of x [format %.1f $east_of]"
  }
}
if {$bank_total > 8} {
  dict for {lane stages} $stage_x {
    set order [lmap stage {1 2 3 4} {dict get $stages $stage}]
    if {$order ne [lsort -real $order] || [dict get $stages 5] != [dict get $stages 4]} {
      incr wrong_macros
      miss "lane $lane delay lines stand out of stage order at x $order"
    }
  }
}
if {$banks != 8 * $::env(LANES) || $lane_macros != 5 * $::env(LANES)} {
  incr wrong_macros
  miss "$banks banks and $lane_macros delay lines found"
}
if {$wrong_macros == 0} {
  pass "$banks banks on their rows facing the band, $lane_macros delay lines in R0 beside their stages"
}

# Routing layers
set signal_top [lindex [split $signal_layers -] 1]
set clock_top [lindex [split $clock_layers -] 1]
if {[[[ord::get_db_tech] findLayer $signal_top] getRoutingLevel] > 7 || [[[ord::get_db_tech] findLayer $clock_top] getRoutingLevel] > 7} {
  miss "signal layers $signal_layers and clock layers $clock_layers reach above M7"
} else {
  pass "signals on $signal_layers and clocks on $clock_layers"
}
set high_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach piece [wire_pieces [$net getWire]] {
    if {[[lindex $piece 0] getRoutingLevel] > 7} {
      incr high_shapes
    }
  }
}
if {$high_shapes > 0} {
  miss "$high_shapes signal wire shapes above M7"
}

# Scan chains
# Each chain is traced from its scan-in port through the SI pins to its
# scan-out port. Chain 0 holds only rx_clk flops and the others only
# core_clk flops.
set rx_flops {}
foreach cell [all_registers -clock rx_clk -cells] {
  dict set rx_flops [get_full_name $cell] 1
}

# Find the loads and ports behind buffers and inverters
proc reached_loads {net} {
  set loads {}
  set ports {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach bterm [$current getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend queue [$pin getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $ports]
}

set chained {}
set chain_misses 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "test_scan_in\[$chain\]"]
  set out [$block findBTerm "test_scan_out\[$chain\]"]
  if {$port eq "NULL" || $out eq "NULL" || [$port getNet] eq "NULL"} {
    incr chain_misses
    miss "chain $chain has no scan ports"
    continue
  }
  set net [$port getNet]
  set length 0
  set domains {}
  set ended 0
  while {1} {
    lassign [reached_loads $net] loads ports
    if {[lsearch -exact $ports [$out getName]] >= 0} {
      set ended 1
      break
    }
    set next {}
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq {} || [dict exists $chained [$next getName]]} {
      break
    }
    dict set chained [$next getName] $chain
    incr length
    set flop_name [string map {\\ {}} [$next getName]]
    dict set domains [expr {[dict exists $rx_flops $flop_name] ? "rx_clk" : "core_clk"}] 1
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  set want [expr {$chain == 0 ? "rx_clk" : "core_clk"}]
  lappend lengths $length
  if {!$ended} {
    incr chain_misses
    miss "chain $chain stops after $length flops before test_scan_out\[$chain\]"
  } elseif {[dict keys $domains] ne $want} {
    incr chain_misses
    miss "chain $chain holds [dict keys $domains] flops, wants $want only"
  }
}
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    incr loose
  }
  if {[string match *meta* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    incr chain_misses
    miss "synchronizer stage [$inst getName] is a scan flop"
  }
}
if {$loose > 0} {
  incr chain_misses
  miss "$loose scan flops on no chain"
}
set core_lengths [lrange $lengths 1 end]
if {[llength $core_lengths] > 0 && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  incr chain_misses
  miss "core_clk chains range from [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops"
}
if {$chain_misses == 0} {
  pass "$scan_chains chains, chain 0 [lindex $lengths 0] rx_clk flops, chains 1 to [expr {$scan_chains - 1}] [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] core_clk flops"
}

# Scan enable tree
set enable_loads 0
set enable_fanout 0
set queue [list [[$block findBTerm test_scan_en] getNet]]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set enable_fanout [expr {max($enable_fanout, [llength [$net getITerms]])}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      incr enable_loads
    }
  }
}
set scan_flops [dict size $chained]
if {$enable_loads < $scan_flops || $enable_fanout > 4 * $scan_enable_fanout} {
  miss "test_scan_en reaches $enable_loads SE pins of $scan_flops scan flops, largest fanout $enable_fanout"
} else {
  pass "test_scan_en buffered to $enable_loads SE pins, largest fanout $enable_fanout"
}

if {$misses > 0} {
  error "check: $misses floorplan or scan targets missed"
}
puts "check: all floorplan and scan targets met"
