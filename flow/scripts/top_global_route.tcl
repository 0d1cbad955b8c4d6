# Top clock layers

# Keep the clock type on the trunk alone. The router takes every non-leaf
# clock net to the clock layers, and with the delay chains and the short
# upper nets of the register trees (3,807 nets) global routing overflowed
# on M6 and M7. The timer finds the clock network without the type.
set block [ord::get_db_block]
set released 0
foreach net [$block getNets] {
  if { [$net getSigType] == "CLOCK" && ![string match clk_trunk* [$net getName]] } {
    $net setSigType SIGNAL
    incr released
  }
}
puts "Clock layers: $released clock nets routed as signals, the trunk on M6 and M7"

# Take the tree builder's double spacing off every net but the trunk. It
# puts the rule on the root net of each tree, and with one tree behind each
# of the 384 history byte gates the segment region overflowed, until the
# router dropped the rule itself, from the trunk too (GRT-0273).
set relaxed 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] != "NULL" && ![string match clk_trunk* [$net getName]] } {
    $net setNonDefaultRule NULL
    incr relaxed
  }
}
puts "Clock layers: double spacing taken off $relaxed tree nets"

# Route the lane risers over the south lanes on M7
# Each riser net runs from the strip below a south lane straight north to the
# repeater under a north lane's pin. Routed as signals, 537 of the 938 risers
# went round through the channels on M3 and M5 (over 200 um instead of 94 um,
# up to 0.52 ns of slew at the repeater on top-route-7), although M7 over the
# south lanes carried only 74 nets. Marked as clock nets, they take the clock
# range below, and the repair hook marks them as signals again.
set risers 0
foreach inst [$block getInsts] {
  if { [string match lane_riser_* [$inst getName]] } {
    set net [[$inst findITerm Y] getNet]
    if { $net != "NULL" } {
      $net setSigType CLOCK
      incr risers
    }
  }
}
if { $risers == 0 } {
  error "Clock layers: no lane riser found"
}
puts "Clock layers: $risers lane riser nets routed in the clock range"

# Give the global router M8 as well, closed by an obstruction over the die.
# With M7 as its top layer, the router takes M7 above a partition for a layer
# blocked above and below and gives it no capacity there, so every net to a
# north lane went round the south lane on M2 to M4. Alone in the design, one
# window bit then took 180 um in place of 100 um. The detailed router keeps
# to MAX_ROUTING_LAYER.
set die [$block getDieArea]
set m8 [[[ord::get_db] getTech] findLayer M8]
odb::dbObstruction_create $block $m8 [$die xMin] [$die yMin] [$die xMax] [$die yMax]
puts "Clock layers: M8 closed by an obstruction, so that M7 stays open above the partitions"

# Route the trunk and the risers on M6 and M7, as the estimate after the tree
# assumed. The router applies the clock range to non-leaf clock nets only.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8 -clock M6-M7

