# Clock tree preparation

set block [ord::get_db_block]

# Remove the buffers that placement repair put on the clock nets. Left in
# front of the tree they took about 150 ps before its root.
foreach port {clk apb_clk} {
  set buffers {}
  set nets [list [[$block findBTerm $port] getNet]]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
        lappend buffers [$inst getName]
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if { [llength $buffers] } {
    remove_buffers {*}[lmap name $buffers { get_cells $name }]
  }
  puts "Clock trunk: [llength $buffers] repair buffers removed from $port"
}

# Take the partition pins off the clock net. The tree builder would put them
# on its macro tree, and top_clock_trunk.tcl drives them from the trunk once
# the register tree is built.
set clock_net [[$block findBTerm $::env(FTC_CLOCK_PORT)] getNet]
set ::ftc_partition_clocks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    lappend ::ftc_partition_clocks [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "Clock trunk: [llength $::ftc_partition_clocks] partition clock pins held off the tree"

# Give every clock gate the drive of an LVT ICGx2. The synthesized ICGx1 in
# RVT took 73 ps with a 128 ps slew into the tree below it.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match ICG* $master] && $master ne [$gate_master getName] } {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "Clock trunk: $swapped clock gates swapped to [$gate_master getName]"

# Split the top's registers into regions, each with a buffer at its middle.
# The tree builder then builds one small tree below each buffer, and the
# trunk feeds the buffers. One tree from the corner pin over the whole die
# took about 540 ps to its registers.
set region_span [ord::microns_to_dbu $::env(FTC_CLOCK_REGION)]
set region_master [[ord::get_db] findMaster $::env(FTC_TRUNK_BUFFER)]
set core [$block getCoreArea]

proc load_point { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Start from square tiles of the region span
set loads {}
set tiles [dict create]
foreach iterm [$clock_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  lassign [load_point $iterm] x y
  lappend loads [list $iterm $x $y]
  set tile [list [expr { ($x - [$core xMin]) / $region_span }] [expr { ($y - [$core yMin]) / $region_span }]]
  dict lappend tiles $tile [list $x $y]
}
set centres {}
dict for {tile points} $tiles {
  if { [llength $points] < 8 } {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  lappend centres [list [expr { $sum_x / [llength $points] }] [expr { $sum_y / [llength $points] }]]
}

# Move each load to its nearest centre, and each centre to the middle of its loads
proc nearest_centre { x y centres } {
  set best 0
  set best_distance inf
  set index 0
  foreach centre $centres {
    lassign $centre centre_x centre_y
    set distance [expr { abs($x - $centre_x) + abs($y - $centre_y) }]
    if { $distance < $best_distance } {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

for { set pass 0 } { $pass < 6 } { incr pass } {
  set members [dict create]
  foreach load $loads {
    lassign $load iterm x y
    dict lappend members [nearest_centre $x $y $centres] $load
  }
  set centres {}
  dict for {index group} $members {
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    lappend centres [list [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]]
  }
}

# Put a region buffer at each centre
set region_number 0
dict for {index group} $members {
  lassign [lindex $centres $region_number] x y
  set buffer [odb::dbInst_create $block $region_master clk_region_$region_number]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_region_${region_number}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  foreach load $group {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $net
  }
  puts [format "Clock region %d: %d loads around (%.1f, %.1f) um" $region_number [llength $group] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr region_number
}
