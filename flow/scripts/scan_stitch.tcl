# Scan chain stitching

# Sourced after global placement, while every scan flop still loops SI onto
# its own QN. repair_design buffers the long links afterwards.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(FTC_SCAN_CHAINS)
set port_buffer [$db findMaster BUFx2_ASAP7_75t_R]

proc scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Order flops up a column in stripes, alternating west and east in each stripe
proc scan_serpentine { flops stripe upward } {
  set keyed {}
  foreach inst $flops {
    lassign [scan_center $inst] x y
    lappend keyed [list [expr { int($y / $stripe) }] $x $inst]
  }
  set order [expr { $upward ? "-increasing" : "-decreasing" }]
  set ordered {}
  set rows [dict create]
  foreach item $keyed {
    dict lappend rows [lindex $item 0] $item
  }
  set eastward 1
  foreach row [lsort -integer $order [dict keys $rows]] {
    set direction [expr { $eastward ? "-increasing" : "-decreasing" }]
    foreach item [lsort -integer $direction -index 1 [dict get $rows $row]] {
      lappend ordered [lindex $item 2]
    }
    set eastward [expr { !$eastward }]
  }
  return $ordered
}

# A chain may not end on the first stage of a synchronizer or on a flop
# whose output is already a port
proc scan_can_end { inst } {
  if { [regexp {sync|meta} [$inst getName]] } {
    return 0
  }
  set net [[$inst findITerm QN] getNet]
  return [expr { $net != "NULL" && [llength [$net getBTerms]] == 0 }]
}

# The flop nearest a port, of those that may end a chain if ending is set
proc scan_nearest { flops bterm ending } {
  set box [$bterm getBBox]
  set port_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set port_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set nearest "NULL"
  set best 0
  foreach inst $flops {
    if { $ending && ![scan_can_end $inst] } {
      continue
    }
    lassign [scan_center $inst] x y
    set distance [expr { abs($x - $port_x) + abs($y - $port_y) }]
    if { $nearest == "NULL" || $distance < $best } {
      set nearest $inst
      set best $distance
    }
  }
  return $nearest
}

proc scan_port_buffer { block master name x y } {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}
if { [llength $flops] < $chain_count } {
  error "scan stitching: [llength $flops] scan flops for $chain_count chains"
}

# Split them west to east into chains of equal length
set by_x [lsort -integer -index 0 [lmap inst $flops { list [lindex [scan_center $inst] 0] $inst }]]
set total [llength $by_x]
set stripe [ord::microns_to_dbu 2.16]
set row_y [[$block getCoreArea] yMin]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set first [expr { $chain * $total / $chain_count }]
  set last [expr { ($chain + 1) * $total / $chain_count - 1 }]
  set members [lmap item [lrange $by_x $first $last] { lindex $item 1 }]

  # Order the chain up its west half and down its east half
  set half [expr { [llength $members] / 2 }]
  set ordered [concat [scan_serpentine [lrange $members 0 [expr { $half - 1 }]] $stripe 1] \
    [scan_serpentine [lrange $members $half end] $stripe 0]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    error "scan stitching: ports scan_in\[$chain\] and scan_out\[$chain\] are missing"
  }

  # Start at the flop nearest scan_in and end at the one nearest scan_out.
  # The ports have 30% of the cycle and an inner link the whole of it, so the
  # long links are left inside the chain.
  set head [scan_nearest $ordered $scan_in 0]
  set ordered [concat [list $head] [lsearch -all -inline -exact -not $ordered $head]]
  set tail [scan_nearest [lrange $ordered 1 end] $scan_out 1]
  if { $tail == "NULL" } {
    error "scan stitching: no flop of chain $chain may end it"
  }
  set ordered [concat [lsearch -all -inline -exact -not $ordered $tail] [list $tail]]

  # Buffer scan_in into the chain head
  set in_net [$scan_in getNet]
  if { $in_net == "NULL" } {
    set in_net [odb::dbNet_create $block scan_in_$chain]
    $scan_in connect $in_net
  }
  set in_buffer [scan_port_buffer $block $port_buffer scan_in_buffer_$chain \
    [[$scan_in getBBox] xMin] $row_y]
  [$in_buffer findITerm A] connect $in_net
  set link [odb::dbNet_create $block scan_chain_${chain}_head]
  [$in_buffer findITerm Y] connect $link

  # Thread SI through the chain
  foreach inst $ordered {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $link
    set link [[$inst findITerm QN] getNet]
    if { $link == "NULL" } {
      set link [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $link
    }
  }

  # Take scan_out off its tie and buffer it from the chain tail
  set old_net [$scan_out getNet]
  if { $old_net != "NULL" } {
    $scan_out disconnect
  }
  set out_net [odb::dbNet_create $block scan_out_$chain]
  $scan_out connect $out_net
  set out_buffer [scan_port_buffer $block $port_buffer scan_out_buffer_$chain \
    [[$scan_out getBBox] xMin] $row_y]
  [$out_buffer findITerm A] connect $link
  [$out_buffer findITerm Y] connect $out_net

  puts [format "Scan stitching: chain %d, %d flops, from %s to %s" $chain [llength $ordered] \
    [$head getName] [$tail getName]]
}

# Remove the tie cells and port buffers that drove scan_out before, now unloaded
set removed 1
while { $removed } {
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![regexp {^(TIE|BUF)} $master] } {
      continue
    }
    set output [$inst getFirstOutput]
    if { $output == "NULL" } {
      continue
    }
    set net [$output getNet]
    if { $net != "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1) } {
      continue
    }
    puts "Scan stitching: removed [$inst getName] ($master), which drove nothing"
    odb::dbInst_destroy $inst
    if { $net != "NULL" } {
      odb::dbNet_destroy $net
    }
    set removed 1
  }
}
