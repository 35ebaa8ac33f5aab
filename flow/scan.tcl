# Scan insertion

# Swap flops for scan flops
# Each DFFHQNx1 to x3 becomes the SDFH of the same drive and name, with SE on
# test_scan_en. Synchronizer first stages (named *meta*) stay plain, and so do
# cells without a scan twin. The later stages of every synchronizer, the reset
# synchronizers' included, are swapped like any other flop.
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_port [$block findBTerm test_scan_en]
  set enable [$enable_port getNet]
  if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block test_scan_en]
    $enable_port connect $enable
  }
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
      continue
    }
    set name [$inst getName]
    if {[string match *meta* $name]} {
      incr kept
      continue
    }
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$vt] $name]
    foreach pin {D CLK QN} net $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  global_connect
  puts "scan: $swapped flops swapped for scan flops, $kept synchronizer stages kept"
}

# Order a chain along its strip
# The chain runs up the west half of its strip and back down the east half,
# so both of its ends lie near the south edge where its pins are.
proc scan_order {cells} {
  if {[llength $cells] < 2} {
    return $cells
  }
  set xs [lsort -real [lmap cell $cells {lindex [$cell getLocation] 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set up {}
  set down {}
  foreach cell $cells {
    lassign [$cell getLocation] x y
    if {$x < $middle} {
      lappend up [list $y $cell]
    } else {
      lappend down [list $y $cell]
    }
  }
  set order {}
  foreach item [lsort -real -index 0 $up] {
    lappend order [lindex $item 1]
  }
  foreach item [lsort -real -decreasing -index 0 $down] {
    lappend order [lindex $item 1]
  }
  return $order
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block [$block makeNewNetName]]
    $iterm connect $net
  }
  return $net
}

# Stitch one chain from its scan-in to its scan-out port
proc scan_connect {chain cells} {
  set block [ord::get_db_block]
  set in_port [$block findBTerm "test_scan_in\[$chain\]"]
  set out_port [$block findBTerm "test_scan_out\[$chain\]"]
  set source [$in_port getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "test_scan_in\[$chain\]"]
    $in_port connect $source
  }
  foreach cell $cells {
    set scan_in [$cell findITerm SI]
    if {[$scan_in getNet] ne "NULL"} {
      $scan_in disconnect
    }
    $scan_in connect $source
    set source [output_net [$cell findITerm QN]]
  }

  # Free the scan-out port from what drove it
  set old [$out_port getNet]
  if {$old ne "NULL"} {
    $out_port disconnect
    remove_unloaded_drivers $old
  }
  $out_port connect $source
}

# Remove the drivers of a net that nothing reads
# Synthesis ties the RTL's scan outputs low through a buffer each. Once the
# port hangs on its chain, each buffer and at last the shared tie cell are
# left without a load, and they go.
proc remove_unloaded_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        set loaded 1
      }
    }
    if {$loaded || $driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set next [[$driver findITerm A] getNet]
    } elseif {[string match TIE* $master]} {
      set next "NULL"
    } else {
      break
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# Stitch the chains by location
# Chain 0 holds the rx_clk flops. The core_clk flops are cut into equal
# vertical strips, one a chain, so no chain crosses a clock domain.
proc scan_stitch {chains} {
  set block [ord::get_db_block]
  set rx_names {}
  foreach cell [all_registers -clock rx_clk -cells] {
    dict set rx_names [get_full_name $cell] 1
  }
  set core_names {}
  foreach cell [all_registers -clock core_clk -cells] {
    dict set core_names [get_full_name $cell] 1
  }
  set rx_cells {}
  set core_cells {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $rx_names $name] && ![dict exists $core_names $name]} {
      lappend rx_cells $inst
    } elseif {[dict exists $core_names $name] && ![dict exists $rx_names $name]} {
      lappend core_cells [list [lindex [$inst getLocation] 0] $inst]
    } else {
      error "scan: $name is clocked by neither or both clocks"
    }
  }

  scan_connect 0 [scan_order $rx_cells]
  puts "scan: chain 0 holds [llength $rx_cells] rx_clk flops"

  set core_cells [lsort -real -index 0 $core_cells]
  set count [llength $core_cells]
  set strips [expr {$chains - 1}]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set cells [lmap item [lrange $core_cells $first $last] {lindex $item 1}]
    scan_connect [expr {$strip + 1}] [scan_order $cells]
  }
  puts "scan: chains 1 to $strips hold $count core_clk flops, [expr {$count / $strips}] to [expr {($count + $strips - 1) / $strips}] each"
}

# Cluster pins by location
proc scan_clusters {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_clusters [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [scan_clusters [lrange $sorted $half end] $size]]
}

# Build the scan enable tree
# test_scan_en reaches every scan flop and clock gate. A tree of buffers, each
# on a cluster of nearby loads, keeps its slew within the library's limits.
proc scan_enable_tree {buffer fanout} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set port [$block findBTerm test_scan_en]
  set root [$port getNet]
  set loads {}
  foreach iterm [$root getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend loads [list $iterm $x $y]
  }
  set level 0
  set buffers 0
  while {[llength $loads] > $fanout} {
    set next {}
    foreach cluster [scan_clusters $loads $fanout] {
      set name scan_enable_${level}_[incr buffers]
      set net [odb::dbNet_create $block ${name}_net]
      set inst [odb::dbInst_create $block $master $name]
      set sum_x 0
      set sum_y 0
      foreach item $cluster {
        lassign $item iterm x y
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $cluster]}]
      set y [expr {$sum_y / [llength $cluster]}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm Y] connect $net
      set input [$inst findITerm A]
      $input connect $root
      lappend next [list $input $x $y]
    }
    set loads $next
    incr level
  }
  global_connect
  puts "scan: enable tree of $buffers buffers in $level levels"
}
