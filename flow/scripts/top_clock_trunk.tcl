# Top clock trunk

# Sourced after the tree builder has built one tree below each region buffer
# and the tree of apb_clk, with the partition pins held off by
# top_clock_hold.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set port [$block findBTerm $::env(FTC_CLOCK_PORT)]
set port_net [$port getNet]
set trunk_master [$db findMaster $::env(FTC_TRUNK_BUFFER)]
set delay_master [$db findMaster BUFx2_ASAP7_75t_L]
set row_height [$trunk_master getHeight]
set clearance [ord::microns_to_dbu 1.0]
set longest_span [ord::microns_to_dbu $::env(FTC_TRUNK_SPAN)]
set core [$block getCoreArea]
set trunk_y [expr { [$core yMin] + 16 * $row_height }]

proc trunk_point { object } {
  set box [$object getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Name each net after its driver with a suffix, because a net and a cell of
# one name stop Yosys from reading the written netlist
proc trunk_net { block name } {
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc trunk_buffer { block master name x y input_net output_name } {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set net [trunk_net $block $output_name]
  [$buffer findITerm Y] connect $net
  return $net
}

# Put a buffer ahead of a set of loads on one net
proc trunk_insert { block master name net_name iterms x y } {
  set parent [[lindex $iterms 0] getNet]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [trunk_net $block $net_name]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  return $buffer
}

proc trunk_arrival { name } {
  return [get_property [get_pins $name] arrival_max_rise]
}

# Read a partition's insertion delay from the max_clock_tree_path arc of its
# slow view. A view written before the partition's tree has none.
proc partition_insertion { master } {
  foreach path $::env(SLOW_LIB_FILES) {
    if { [file tail $path] != "${master}_slow.lib" } {
      continue
    }
    set file [open $path]
    set text [read $file]
    close $file
    if { [regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $text -> value]
        && $value > 1.0 } {
      return [list $value 1]
    }
  }
  puts "Clock trunk: WARNING the view of $master carries no tree, so it takes the planned 200 ps"
  return [list 200.0 0]
}

# Take the region buffers off the port, with any buffer that the tree
# builder put ahead of them
set regions {}
foreach inst [$block getInsts] {
  if { [string match clk_region_* [$inst getName]] } {
    lappend regions $inst
  }
}
set stray {}
set dummies {}
set nets [list $port_net]
while { [llength $nets] } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || [string match clk_region_* [$inst getName]] } {
      continue
    }
    set output [$inst getFirstOutput]
    if { $output == "NULL" || [$output getNet] == "NULL" } {
      lappend dummies $inst
    } elseif { [string match BUF* [[$inst getMaster] getName]] } {
      lappend stray [$inst getName]
      lappend nets [$output getNet]
    }
  }
}
if { [llength $stray] } {
  estimate_parasitics -placement
  remove_buffers {*}[lmap name $stray { get_cells $name }]
}
foreach inst $dummies {
  odb::dbInst_destroy $inst
}
foreach region $regions {
  [$region findITerm A] disconnect
}
puts "Clock trunk: [llength $regions] region buffers, [llength $stray] buffers and\
  [llength $dummies] dummy loads removed ahead of them"

# Drive the trunk from a buffer beside the port
lassign [trunk_point $port] port_x port_y
set spine_nets [list [trunk_buffer $block $trunk_master clk_trunk_root $port_x $trunk_y $port_net clk_trunk_0]]
set trunk_nets $spine_nets

# Collect the loads of the trunk: each partition pin, driven from just
# outside the edge of its partition that holds it, and each region buffer
set targets {}
foreach item $::ftc_partition_clocks {
  lassign $item name pin_name
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin_name]
  lassign [trunk_point $iterm] pin_x pin_y
  set box [$inst getBBox]
  set edges [list \
    [list [expr { $pin_y - [$box yMin] }] [expr { [$box yMin] - $clearance - $row_height }]] \
    [list [expr { [$box yMax] - $pin_y }] [expr { [$box yMax] + $clearance }]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance driver_y
  lassign [partition_insertion [[$inst getMaster] getName]] insertion treed
  lappend targets [dict create name $name kind pin load $iterm x $pin_x y $driver_y \
    insertion $insertion treed $treed]
}
foreach region $regions {
  lassign [$region getLocation] x y
  lappend targets [dict create name [$region getName] kind region load [$region findITerm A] \
    x $x y $y insertion 0.0 treed 1]
}

# Lay the spine east along the south edge, one buffer a span, as far as the
# easternmost load
set east [tcl::mathfunc::max {*}[lmap target $targets { dict get $target x }]]
set steps [expr { max(1, int(ceil(double($east - $port_x) / $longest_span))) }]
set spine_x [list $port_x]
for { set step 1 } { $step < $steps } { incr step } {
  set x [expr { $port_x + ($east - $port_x) * $step / $steps }]
  lappend spine_x $x
  lappend spine_nets [trunk_buffer $block $trunk_master clk_trunk_node_$step $x $trunk_y \
    [lindex $spine_nets end] clk_trunk_$step]
}
set trunk_nets $spine_nets
puts [format "Clock trunk: %d spine buffers from (%.1f, %.1f) um east to x = %.1f um, one each %.1f um" \
  $steps [ord::dbu_to_microns $port_x] [ord::dbu_to_microns $trunk_y] [ord::dbu_to_microns $east] \
  [ord::dbu_to_microns [expr { ($east - $port_x) / $steps }]]]

# Branch each load off the spine net that passes its column. A branch to a
# partition pin ends in a driver just outside the edge that holds the pin,
# with a riser below every partition that it crosses. The net from a riser
# must not reach a pin, because the router keeps only non-leaf clock nets on
# M6 and M7: a riser that drove the north lane's pin itself was routed round
# the south lane on M2 to M4 and came 145 ps late. A branch to a region buffer
# has a repeater every span. A branch whose first buffer stands
# more than half a span north of the spine starts with a tap beside the
# spine, and a shorter one hangs on the spine net itself, which saves a stage.
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend partitions $inst
  }
}
set target_drivers [dict create]
foreach target $targets {
  set name [dict get $target name]
  set x [dict get $target x]
  set index 0
  while { $index + 1 < [llength $spine_x] && [lindex $spine_x [expr { $index + 1 }]] <= $x } {
    incr index
  }
  set net [lindex $spine_nets $index]
  set target_y [dict get $target y]
  set stops {}
  if { [dict get $target kind] eq "pin" } {
    foreach inst $partitions {
      set box [$inst getBBox]
      if { [$box xMin] < $x && $x < [$box xMax] && [$box yMin] > $trunk_y && [$box yMax] < $target_y } {
        lappend stops [expr { [$box yMin] - $clearance - $row_height }]
      }
    }
    lappend stops $target_y
  } else {
    set y [expr { $trunk_y + $longest_span }]
    while { $y < $target_y - $longest_span / 4 } {
      lappend stops $y
      set y [expr { $y + $longest_span }]
    }
  }
  set stops [lsort -integer $stops]
  set first [expr { [llength $stops] ? [lindex $stops 0] : $target_y }]
  set driver [dict get $target load]
  set number 0
  if { $first - $trunk_y > $longest_span / 2 } {
    set net [trunk_buffer $block $trunk_master clk_trunk_${name}_tap $x [expr { $trunk_y + $row_height }] \
      $net clk_trunk_${name}_tap]
    lappend trunk_nets $net
    set driver [$block findInst clk_trunk_${name}_tap]
    incr number
  }
  foreach stop $stops {
    set net [trunk_buffer $block $trunk_master clk_trunk_${name}_$number $x $stop $net \
      clk_trunk_${name}_$number]
    lappend trunk_nets $net
    set driver [$block findInst clk_trunk_${name}_$number]
    incr number
  }
  if { [dict get $target kind] eq "region" && $driver eq [dict get $target load] } {
    set driver [[dict get $target load] getInst]
  }
  [dict get $target load] connect $net
  dict set target_drivers $name $driver
  puts [format "Clock trunk: %s from x = %.1f um, spine net %d, %d buffers to y = %.1f um" $name \
    [ord::dbu_to_microns $x] $index $number [ord::dbu_to_microns $target_y]]
}

# Route the trunk wide. The width table of M6 and M7 allows 0.032, 0.16 um
# and up, so double width (0.064 um) breaks M6.W.3 and M7.W.3 and the trunk
# takes 0.16 um. The kit's spacing table asks for 0.072 um beside any wire
# wider than 0.033 um.
create_ndr -name clock_trunk -width {M6 0.16 M7 0.16} -spacing {M6 0.072 M7 0.072}
set rule [$block findNonDefaultRule clock_trunk]
foreach net $trunk_nets {
  $net setNonDefaultRule $rule
}

# Time the register trees with their wires estimated as M5, as they were
# built, and the trunk as the routed M6 and M7. Each region's registers
# keep the offset from their region buffer's input that the M5 estimate
# gives, and the trunk is timed up to that input.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# Find the region of each top register by walking up its clock net
proc clock_input { inst } {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if { $iterm != "NULL" } {
      return $iterm
    }
  }
  return NULL
}

set region_registers [dict create]
set gated_drivers [dict create]
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
  set iterm [sta::sta_to_db_pin $pin]
  if { [[[$iterm getInst] getMaster] isBlock] } {
    continue
  }
  set gated 0
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [string match clk_region_* [$inst getName]] } {
      dict lappend region_registers [$inst getName] [get_full_name $pin]
      break
    }
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set gated 1
    }
    set input [clock_input $inst]
    set net [expr { $input == "NULL" ? "NULL" : [$input getNet] }]
  }
  if { $gated } {
    dict set gated_drivers [[[[$iterm getNet] getFirstOutput] getInst] getName] 1
  }
}
set register_pins [concat {*}[dict values $region_registers]]

set insertion 0.0
set pins [lmap target $targets { expr { [dict get $target kind] eq "pin" ? $target : [continue] } }]
foreach entry $pins {
  set insertion [expr { $insertion + [dict get $entry insertion] }]
}
set insertion [expr { $insertion / [llength $pins] }]

# A partition whose view has no tree launches and captures as if its tree
# took no time, so its pin takes the planned insertion as a delay branch
set balanced $pins
if { [llength [lmap entry $pins { expr { [dict get $entry treed] ? 1 : [continue] } }]] == 0 } {
  set balanced [lmap entry $pins { dict set entry treed 1 }]
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

proc trunk_delay { block master iterms count } {
  lassign [[[lindex $iterms 0] getInst] getLocation] x y
  for { set step 0 } { $step < $count } { incr step } {
    set name clk_delay_[incr ::ftc_delay_count]
    trunk_insert $block $master $name $name $iterms $x $y
  }
}

set ::ftc_delay_count 0

# Even out the leaves within each region. Each ungated leaf driver whose
# registers arrive early against the 90th percentile of its region gets delay
# buffers at its input. Leaves behind a clock gate are left as built, since a
# delay behind the gate would move its registers away from its own clock pin.
for { set pass 1 } { $pass <= 2 } { incr pass } {
  estimate_parasitics -placement
  set delayed 0
  set spread {}
  dict for {region names} $region_registers {
    set arrivals [dict create]
    foreach name $names {
      dict set arrivals $name [trunk_arrival $name]
    }
    set sorted [lsort -real [dict values $arrivals]]
    set level [lindex $sorted [expr { int(0.9 * [llength $sorted]) }]]
    lappend spread [format "%s %.1f-%.1f" [string range $region 11 end] [lindex $sorted 0] [lindex $sorted end]]
    set groups [dict create]
    foreach name $names {
      set driver [[[sta::sta_to_db_pin [get_pins $name]] getNet] getFirstOutput]
      dict lappend groups [[$driver getInst] getName] $name
    }
    dict for {driver_name group} $groups {
      set driver [$block findInst $driver_name]
      if { [dict exists $gated_drivers $driver_name] || [string match clk_region_* $driver_name] } {
        continue
      }
      set early [expr { $level - [mean [lmap name $group { dict get $arrivals $name }]] }]
      if { $early > 12.0 } {
        trunk_delay $block $delay_master [list [clock_input $driver]] [expr { max(1, int($early / 20.0)) }]
        incr delayed
      }
    }
  }
  puts "Clock trunk: leaf pass $pass, $delayed leaves delayed, regions (ps) [join $spread {, }]"
  if { $delayed == 0 } {
    break
  }
}

# Keep each register's offset from its region buffer's input
estimate_parasitics -placement
set offsets [dict create]
set region_latency [dict create]
dict for {region names} $region_registers {
  set input [trunk_arrival $region/A]
  foreach name $names {
    dict set offsets $name [expr { [trunk_arrival $name] - $input }]
  }
  dict set region_latency $region [mean [lmap name $names { dict get $offsets $name }]]
}
puts "Clock trunk: region trees (ps) [join [lmap {region latency} $region_latency \
  { format "%s %.1f" [string range $region 11 end] $latency }] {, }]"

# Estimate the trunk with the RC of M7 itself, because sign-off's extraction
# does not lower a wide wire's resistance. Balanced on a fifth of M7's
# resistance, as the global router scales it, the lane pins came out 19 to
# 51 ps later than estimated once extracted, and skew across levels rose to
# 140 ps (top-route-6). With M7's own RC the estimate runs 34 to 52 ps slow
# at every pin, so the pins keep their order and spacing.
set_wire_rc -clock -layer M7

# Measure the partition pins and the mean arrival at each region's registers
proc trunk_measure { targets region_latency } {
  estimate_parasitics -placement
  set arrivals [dict create]
  foreach target $targets {
    set name [dict get $target name]
    if { [dict get $target kind] eq "pin" } {
      dict set arrivals $name [trunk_arrival "$name/[[[dict get $target load] getMTerm] getName]"]
    } else {
      dict set arrivals $name [expr { [trunk_arrival $name/A] + [dict get $region_latency $name] }]
    }
  }
  return $arrivals
}

# Delay the early pins to the latest one, then each region to the mean pin
# arrival plus the partitions' insertion. A delay buffer takes 10 to 25 ps,
# so each round inserts one for every 25 ps that a branch is early, and the
# dead bands (12 ps at the pins, 15 ps at the regions) exceed half a step.
# The pins' goal is the latest pin, taken afresh only when that is earlier
# than before, and raised when a region is late. Taken afresh every round, it
# climbed by a buffer a round, since a buffer of 18 ps overshoots the 12 ps
# band. It does fall when the regions' delay buffers unload the spine (by
# 22 ps on the first trial).
set region_targets [lmap target $targets { expr { [dict get $target kind] eq "region" ? $target : [continue] } }]
set pin_goal ""
for { set round 1 } { $round <= 25 } { incr round } {
  set arrivals [trunk_measure $targets $region_latency]
  set treed_arrivals [lmap entry $balanced { expr { [dict get $entry treed] ? [dict get $arrivals [dict get $entry name]] : [continue] } }]
  set latest [tcl::mathfunc::max {*}$treed_arrivals]
  if { $pin_goal eq "" || $latest < $pin_goal } {
    set pin_goal $latest
  }
  set latest $pin_goal
  set goal [expr { [mean $treed_arrivals] + $insertion }]
  set region_arrivals [lmap target $region_targets { dict get $arrivals [dict get $target name] }]
  puts [format "Clock trunk: round %d, pins %s ps, regions %.1f to %.1f ps against %.1f ps" $round \
    [join [lmap entry $pins { format %.1f [dict get $arrivals [dict get $entry name]] }] " "] \
    [tcl::mathfunc::min {*}$region_arrivals] [tcl::mathfunc::max {*}$region_arrivals] $goal]

  set changed 0
  foreach entry $balanced {
    set required [expr { $latest + ([dict get $entry treed] ? 0.0 : [dict get $entry insertion]) }]
    set early [expr { $required - [dict get $arrivals [dict get $entry name]] }]
    if { $early > 12.0 } {
      set driver [dict get $target_drivers [dict get $entry name]]
      trunk_delay $block $delay_master [list [$driver findITerm A]] [expr { max(1, int($early / 25.0)) }]
      incr changed
    }
  }
  if { $changed } {
    continue
  }

  # Delay the early regions, or every pin when a region is late
  set late 0.0
  foreach target $region_targets {
    set difference [expr { $goal - [dict get $arrivals [dict get $target name]] }]
    if { $difference > 15.0 } {
      set driver [dict get $target_drivers [dict get $target name]]
      trunk_delay $block $delay_master [list [$driver findITerm A]] [expr { max(1, int($difference / 25.0)) }]
      incr changed
    }
    set late [expr { max($late, -$difference) }]
  }
  if { $late > 15.0 } {
    foreach entry $balanced {
      set driver [dict get $target_drivers [dict get $entry name]]
      trunk_delay $block $delay_master [list [$driver findITerm A]] [expr { max(1, int($late / 25.0)) }]
    }
    set pin_goal [expr { $pin_goal + $late }]
    incr changed
  }
  if { !$changed } {
    break
  }
}
set delay_count $::ftc_delay_count

# Report the trunk and the balance
set arrivals [trunk_measure $targets $region_latency]
set balanced_arrivals [lmap entry $balanced { expr { [dict get $entry treed] ? [dict get $arrivals [dict get $entry name]] : [continue] } }]
set latest [tcl::mathfunc::max {*}$balanced_arrivals]
set earliest [tcl::mathfunc::min {*}$balanced_arrivals]
set deepest 0.0
foreach entry $balanced {
  set deepest [expr { max($deepest, [dict get $arrivals [dict get $entry name]] + [dict get $entry treed] * [dict get $entry insertion]) }]
}
set register_arrivals {}
dict for {region names} $region_registers {
  set input [trunk_arrival $region/A]
  foreach name $names {
    lappend register_arrivals [expr { $input + [dict get $offsets $name] }]
  }
}
set register_low [tcl::mathfunc::min {*}$register_arrivals]
set register_high [tcl::mathfunc::max {*}$register_arrivals]
set lines {}
foreach entry $pins {
  set name [dict get $entry name]
  lappend lines [format "pin %-8s %6.1f ps, partition insertion %6.1f ps%s" $name \
    [dict get $arrivals $name] [dict get $entry insertion] \
    [expr { [dict get $entry treed] ? "" : ", planned and taken as a delay branch: its view has no tree" }]]
}
foreach target $region_targets {
  set name [dict get $target name]
  lappend lines [format "%-14s %5d registers, mean %6.1f ps" $name \
    [llength [dict get $region_registers $name]] [dict get $arrivals $name]]
}
lappend lines [format "pins %.1f to %.1f ps, spread %.1f ps (limit 20), trunk %.1f ps (limit 330)" \
  $earliest $latest [expr { $latest - $earliest }] $latest]
lappend lines [format "top registers %.1f to %.1f ps, mean %.1f ps against %.1f ps (pin mean plus %.1f)" \
  $register_low $register_high [mean $register_arrivals] [expr { [mean $balanced_arrivals] + $insertion }] \
  $insertion]
lappend lines [format "insertion to the latest register %.1f ps (limit 595), %d delay buffers" \
  [expr { max($register_high, $deepest) }] $delay_count]
foreach line $lines {
  puts "Clock trunk: $line"
}
set report [open $::env(REPORTS_DIR)/4_clock_trunk.rpt w]
puts $report [join $lines "\n"]
close $report
