# Top scan chain stitching

# Release the scan enable first, since the same hook point serves both
source $::env(FTC_SCRIPTS)/scan_enable_release.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set port_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set stripe [ord::microns_to_dbu 2.16]
set row_y [[$block getCoreArea] yMin]

proc top_scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc top_scan_point { object } {
  set box [$object getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Order flops up in stripes, alternating east and west in each stripe
proc top_scan_serpentine { flops stripe upward } {
  set rows [dict create]
  foreach inst $flops {
    lassign [top_scan_center $inst] x y
    dict lappend rows [expr { int($y / $stripe) }] [list $x $inst]
  }
  set order [expr { $upward ? "-increasing" : "-decreasing" }]
  set ordered {}
  set eastward 1
  foreach row [lsort -integer $order [dict keys $rows]] {
    set direction [expr { $eastward ? "-increasing" : "-decreasing" }]
    foreach item [lsort -integer $direction -index 0 [dict get $rows $row]] {
      lappend ordered [lindex $item 1]
    }
    set eastward [expr { !$eastward }]
  }
  return $ordered
}

# Order a group up its west half and down its east half
proc top_scan_order { flops stripe } {
  set by_x [lmap item [lsort -integer -index 0 [lmap inst $flops { list [lindex [top_scan_center $inst] 0] $inst }]] \
    { lindex $item 1 }]
  set half [expr { [llength $by_x] / 2 }]
  return [concat [top_scan_serpentine [lrange $by_x 0 [expr { $half - 1 }]] $stripe 1] \
    [top_scan_serpentine [lrange $by_x $half end] $stripe 0]]
}

# A chain may not end on the first stage of a data or reset synchronizer, nor
# on a flop whose output is already a port, nor on a flop behind a clock
# gate. The last flop of a chain is a port register, and in top-route-7 the
# gated history flops at the ends of chains 1 to 3 and 5 to 7 were clocked up
# to 48.7 ps after the port registers' mean (limit 44.4 ps).
proc top_scan_can_end { inst } {
  if { [regexp {meta_q|_sync/|_reset[a-z_]*/stage_q\\\[0\\\]} [$inst getName]] } {
    return 0
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if { $clock_net != "NULL" } {
    foreach iterm [$clock_net getITerms] {
      if { [$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
        return 0
      }
    }
  }
  set net [[$inst findITerm QN] getNet]
  return [expr { $net != "NULL" && [llength [$net getBTerms]] == 0 }]
}

proc top_scan_nearest { flops point ending } {
  lassign $point port_x port_y
  set nearest "NULL"
  set best 0
  foreach inst $flops {
    if { $ending && ![top_scan_can_end $inst] } {
      continue
    }
    lassign [top_scan_center $inst] x y
    set distance [expr { abs($x - $port_x) + abs($y - $port_y) }]
    if { $nearest == "NULL" || $distance < $best } {
      set nearest $inst
      set best $distance
    }
  }
  return $nearest
}

proc top_scan_place { block master name x y } {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Follow a net forward through buffers to the partition pin it feeds
# Timing-driven placement and the north lanes' buffer pairs put up to a dozen
# buffers between a port and lane 3's scan_in, so the walk goes deep.
proc top_scan_partition_pin { net } {
  for { set depth 0 } { $net != "NULL" && $depth < 64 } { incr depth } {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [[$inst getMaster] isBlock] } {
        return $iterm
      }
      if { [string match BUF* [[$inst getMaster] getName]] } {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  return "NULL"
}

# Count a partition's scan flops in its netlist
proc top_scan_netlist_flops { path } {
  set file [open $path]
  set count 0
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*(SDFH|DFFHQN)\w*_ASAP7_\w+\s} $line] } {
      incr count
    }
  }
  close $file
  return $count
}

# Read the partitions' chain lengths from their netlists. Their flow splits
# the flops evenly over the chains, so a chain holds the count over the chains.
set partition_lengths [dict create]
foreach path $::env(FTC_PARTITION_NETLISTS) {
  set module [file tail [file dirname [file dirname $path]]]
  set master [$db findMaster $module]
  if { $master == "NULL" } {
    error "top scan: $path names $module, which is not a master here"
  }
  set chains 0
  foreach mterm [$master getMTerms] {
    if { [string match "scan_in*" [$mterm getName]] } {
      incr chains
    }
  }
  set flops [top_scan_netlist_flops $path]
  dict set partition_lengths $module [expr { ($flops + $chains - 1) / $chains }]
  puts [format "Top scan: %s has %d scan flops in %s, %d chains of up to %d" \
    $module $flops [file tail $path] $chains [dict get $partition_lengths $module]]
}

# Find the partition chain on each top chain
set chains {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    error "top scan: ports scan_in\[$chain\] and scan_out\[$chain\] are missing"
  }
  set entry [dict create chain $chain scan_in $scan_in scan_out $scan_out length 0 partition ""]
  set pin [top_scan_partition_pin [$scan_in getNet]]
  if { $pin != "NULL" } {
    set inst [$pin getInst]
    set module [[$inst getMaster] getName]
    if { ![dict exists $partition_lengths $module] } {
      error "top scan: no netlist gives the chain length of $module"
    }
    set out_name [string map {scan_in scan_out} [[$pin getMTerm] getName]]
    set out_iterm [$inst findITerm $out_name]
    set out_net [$out_iterm getNet]
    if { $out_net == "NULL" } {
      set out_net [odb::dbNet_create $block [$inst getName]_$out_name]
      $out_iterm connect $out_net
    }
    dict set entry partition "[$inst getName]/[[$pin getMTerm] getName]"
    dict set entry length [dict get $partition_lengths $module]
    dict set entry link $out_net
    dict set entry start [top_scan_point $out_iterm]
  } else {
    set in_net [$scan_in getNet]
    if { $in_net == "NULL" } {
      set in_net [odb::dbNet_create $block scan_in_$chain]
      $scan_in connect $in_net
    }
    dict set entry start [top_scan_point $scan_in]
    dict set entry link $in_net
    dict set entry free 1
  }
  lappend chains $entry
}

# Stop on a partition chain that no top chain reached
set claimed [lmap entry $chains { dict get $entry partition }]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if { [string match "scan_in*" [[$iterm getMTerm] getName]] && $name ni $claimed } {
      error "top scan: $name lies on no top chain"
    }
  }
}

# Sort the top's scan flops by clock domain
set apb_net [[$block findBTerm apb_clk] getNet]
set apb_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set driver [expr { $clock == "NULL" ? "NULL" : [$clock getFirstOutput] }]
  if { $clock == $apb_net || ($driver != "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]
      && [[[$driver getInst] findITerm CLK] getNet] == $apb_net) } {
    lappend apb_flops $inst
  } else {
    lappend core_flops $inst
  }
}
set top_flops [expr { [llength $apb_flops] + [llength $core_flops] }]

# Fill the chains toward a common length: find the level that the top's flops
# reach when poured over the partition chains
set low 0
set high [expr { $top_flops + 10000 }]
while { $high - $low > 1 } {
  set level [expr { ($low + $high) / 2 }]
  set used 0
  foreach entry $chains {
    incr used [expr { max(0, $level - [dict get $entry length]) }]
  }
  if { $used > $top_flops } {
    set high $level
  } else {
    set low $level
  }
}
set level $low
set shares {}
set given 0
foreach entry $chains {
  set share [expr { max(0, $level - [dict get $entry length]) }]
  lappend shares $share
  incr given $share
}

# Hand out the remainder one flop a chain, shortest chains first
set order [lsort -integer -index 1 [lmap entry $chains share $shares \
  { list [dict get $entry chain] [expr { [dict get $entry length] + $share }] }]]
set index 0
while { $given < $top_flops } {
  set chain [lindex $order [expr { $index % [llength $order] }] 0]
  lset shares $chain [expr { [lindex $shares $chain] + 1 }]
  incr given
  incr index
}

# The APB flops head the last chain without a partition, or the shortest one
set apb_chain -1
foreach entry $chains {
  if { [dict exists $entry free] } {
    set apb_chain [dict get $entry chain]
  }
}
if { $apb_chain < 0 } {
  set apb_chain [lindex $order 0 0]
}
if { [lindex $shares $apb_chain] < [llength $apb_flops] + 1 } {
  error "top scan: chain $apb_chain has room for [lindex $shares $apb_chain] top flops,\
    fewer than the [llength $apb_flops] APB flops and one core flop"
}

# Cut the core flops west to east into one group a chain, with the chains in
# the order of their entry points
set core_by_x [lmap item [lsort -integer -index 0 [lmap inst $core_flops \
  { list [lindex [top_scan_center $inst] 0] $inst }]] { lindex $item 1 }]
set entry_order [lsort -integer -index 1 [lmap entry $chains \
  { list [dict get $entry chain] [lindex [dict get $entry start] 0] }]]
set first 0
set groups [dict create]
foreach item $entry_order {
  set chain [lindex $item 0]
  set count [lindex $shares $chain]
  if { $chain == $apb_chain } {
    incr count -[llength $apb_flops]
  }
  dict set groups $chain [lrange $core_by_x $first [expr { $first + $count - 1 }]]
  incr first $count
}

# Give every group a flop that may end its chain
# A group cut from the history alone holds only gated flops. It trades its
# flop nearest the donor for the eligible flop nearest its scan_out from a
# group that keeps another one, so the lengths stay as they are.
foreach entry $chains {
  set chain [dict get $entry chain]
  set group [dict get $groups $chain]
  if { [llength $group] == 0 || [llength [lmap inst $group { expr { [top_scan_can_end $inst] ? $inst : [continue] } }]] > 0 } {
    continue
  }
  lassign [top_scan_point [dict get $entry scan_out]] out_x out_y
  set donor "NULL"
  set best 0
  foreach other [dict keys $groups] {
    if { $other == $chain } {
      continue
    }
    set eligible [lmap inst [dict get $groups $other] { expr { [top_scan_can_end $inst] ? $inst : [continue] } }]
    if { [llength $eligible] < 2 } {
      continue
    }
    foreach inst $eligible {
      lassign [top_scan_center $inst] x y
      set distance [expr { abs($x - $out_x) + abs($y - $out_y) }]
      if { $donor == "NULL" || $distance < $best } {
        set donor $inst
        set donor_group $other
        set best $distance
      }
    }
  }
  if { $donor == "NULL" } {
    error "top scan: no flop of any group may end chain $chain"
  }
  set given [top_scan_nearest $group [top_scan_center $donor] 0]
  dict set groups $chain [concat [lsearch -all -inline -exact -not $group $given] [list $donor]]
  dict set groups $donor_group [concat [lsearch -all -inline -exact -not [dict get $groups $donor_group] $donor] [list $given]]
  puts "Top scan: chain $chain takes [$donor getName] from chain $donor_group to end on, for [$given getName]"
}

# Stitch each chain
set report_lines {}
set lengths {}
foreach entry $chains {
  set chain [dict get $entry chain]
  set scan_out [dict get $entry scan_out]
  set link [dict get $entry link]
  set ordered [top_scan_order [dict get $groups $chain] $stripe]

  # End on the flop nearest scan_out that may end a chain, and start on the
  # flop nearest the entry point among the others. The tail is chosen first,
  # since a group may hold a single flop that may end it, and that flop may
  # also be the one nearest the entry point.
  set out_point [top_scan_point $scan_out]
  if { [llength $ordered] > 0 } {
    set tail [top_scan_nearest $ordered $out_point 1]
    if { $tail == "NULL" } {
      error "top scan: no flop of chain $chain may end it"
    }
    set rest [lsearch -all -inline -exact -not $ordered $tail]
    if { [llength $rest] > 0 } {
      set head [top_scan_nearest $rest [dict get $entry start] 0]
      set rest [concat [list $head] [lsearch -all -inline -exact -not $rest $head]]
    }
    set ordered [concat $rest [list $tail]]
  }

  # Buffer a free scan_in into the chain
  if { [dict exists $entry free] } {
    set scan_in [dict get $entry scan_in]
    set in_buffer [top_scan_place $block $port_buffer top_scan_in_buffer_$chain \
      [[$scan_in getBBox] xMin] $row_y]
    [$in_buffer findITerm A] connect $link
    set link [odb::dbNet_create $block top_scan_chain_${chain}_head]
    [$in_buffer findITerm Y] connect $link
  }

  # Put the APB flops at the head, behind a lockup latch on apb_clk that
  # holds their last bit through the high phase into the clk flops
  if { $chain == $apb_chain } {
    set apb_ordered [top_scan_order $apb_flops $stripe]
    foreach inst $apb_ordered {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $link
      set link [[$inst findITerm QN] getNet]
      if { $link == "NULL" } {
        set link [odb::dbNet_create $block [$inst getName]_scan]
        [$inst findITerm QN] connect $link
      }
    }
    lassign [[lindex $apb_ordered end] getLocation] x y
    set lockup [top_scan_place $block $lockup_master top_scan_lockup $x $y]
    [$lockup findITerm CLK] connect $apb_net
    [$lockup findITerm D] connect $link
    set link [odb::dbNet_create $block top_scan_lockup_q]
    [$lockup findITerm Q] connect $link
    set ordered [concat $apb_ordered $ordered]
    puts [format "Top scan: chain %d starts with %d apb_clk flops and the lockup latch %s" \
      $chain [llength $apb_ordered] [$lockup getName]]
  }

  # Thread SI through the core flops
  set core_part [lrange $ordered [expr { $chain == $apb_chain ? [llength $apb_flops] : 0 }] end]
  foreach inst $core_part {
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
  if { [$scan_out getNet] != "NULL" } {
    $scan_out disconnect
  }
  set out_net [odb::dbNet_create $block top_scan_out_$chain]
  $scan_out connect $out_net
  set out_buffer [top_scan_place $block $port_buffer top_scan_out_buffer_$chain \
    [[$scan_out getBBox] xMin] $row_y]
  [$out_buffer findITerm A] connect $link
  [$out_buffer findITerm Y] connect $out_net

  set length [expr { [dict get $entry length] + [llength $ordered] }]
  lappend lengths $length
  set through [expr { [dict get $entry partition] == "" ? "no partition" : [dict get $entry partition] }]
  set tail_name [expr { [llength $ordered] ? [[lindex $ordered end] getName] : $through }]
  set line [format "chain %2d: %5d flops, %4d in %s and %4d top flops, ends on %s" $chain $length \
    [dict get $entry length] $through [llength $ordered] $tail_name]
  lappend report_lines $line
  puts "Top scan: $line"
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
    puts "Top scan: removed [$inst getName] ($master), which drove nothing"
    odb::dbInst_destroy $inst
    if { $net != "NULL" } {
      odb::dbNet_destroy $net
    }
    set removed 1
  }
}

# Report the spread against the 15% band
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr { 100.0 * ($longest - $shortest) / $shortest }]
set summary [format "%d chains of %d to %d flops, the longest %.1f%% over the shortest (limit 15%%)" \
  $chain_count $shortest $longest $spread]
lappend report_lines $summary
puts "Top scan: $summary"
if { $spread > 15.0 } {
  puts "Top scan: WARNING the chains lie more than 15% apart"
}
set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
puts $report [join $report_lines "\n"]
close $report
