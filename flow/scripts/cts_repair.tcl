# Repair after the clock tree

set block [ord::get_db_block]

# Hang each macro clock on the register tree
# Each macro gets a buffer of its own beside its clock pin, driven from the
# net above the leaf that clocks its read capture registers, so that it is
# clocked with them. Hung on that leaf directly, its pin stretched the leaf
# and made it the latest of the tree.
proc capture_leaf { inst } {
  set counts [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isOutputSignal] } {
      continue
    }
    foreach load [$net getITerms] {
      set flop [$load getInst]
      if { ![[$flop getMaster] isSequential] || [[$load getMTerm] getName] != "D" } {
        continue
      }
      set clock [[$flop findITerm CLK] getNet]
      if { $clock != "NULL" } {
        dict incr counts [$clock getName]
      }
    }
  }
  if { [dict size $counts] == 0 } {
    error "[$inst getName] has no read capture register to take its clock from"
  }
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
}

foreach macro_clock $::ftc_macro_clocks {
  lassign $macro_clock name pin
  set inst [$block findInst $name]
  set leaf [$block findNet [capture_leaf $inst]]
  set leaf_driver [[$leaf getFirstOutput] getInst]
  set parent [[$leaf_driver findITerm A] getNet]

  # Stand the buffer just outside the macro edge that holds the pin
  set iterm [$inst findITerm $pin]
  set pin_box [$iterm getBBox]
  set macro_box [$inst getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set master [$leaf_driver getMaster]
  if { $pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x } {
    set x [expr { [$macro_box xMin] - [$master getWidth] - [ord::microns_to_dbu 2.5] }]
  } else {
    set x [expr { [$macro_box xMax] + [ord::microns_to_dbu 2.5] }]
  }

  # Name the buffer after its pin as well where a macro has several clock
  # pins (a register file's rclk and wclk)
  set suffix [string map {. _} [$inst getName]]
  if { [llength [lsearch -all -exact -index 0 $::ftc_macro_clocks $name]] > 1 } {
    append suffix _$pin
  }
  set buffer [odb::dbInst_create $block $master clkbuf_$suffix]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_$suffix]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts "Clock tree: $name/$pin on [$master getName] from [$parent getName], beside [$leaf getName]"
}

# Time the ports from the built tree
# The port budgets count from the mean clock arrival, which exists only now,
# so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(FTC_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup

# Repair setup and hold, and legalize the new cells
# A level that still misses setup by far gets a bounded setup repair and then
# a hold repair that may keep setup misses, because the full repair does not
# end on such a netlist (seq-route-1: stopped after 80 minutes; seq-route-2:
# about 20 s an iteration with the tree propagated).
if { [info exists ::env(FTC_CTS_SETUP_ITERATIONS)] } {
  if { $::env(FTC_CTS_SETUP_ITERATIONS) > 0 } {
    repair_timing_helper -setup -max_iterations $::env(FTC_CTS_SETUP_ITERATIONS)
  }
  repair_timing_helper -hold -allow_setup_violations
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
