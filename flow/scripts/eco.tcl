# Routed timing repair

# Start from the routed and filled stage, so that a second run repeats the
# first. A hold round starts from the stage that the swaps wrote.
set source [expr { [info exists ::env(FTC_ECO_SOURCE)] ? $::env(FTC_ECO_SOURCE) : "5_3_fillcell" }]
set stage [expr { [info exists ::env(FTC_ECO_STAGE)] ? $::env(FTC_ECO_STAGE) : "5_4_eco" }]
set hold_only [expr { [info exists ::env(FTC_ECO_HOLD_ONLY)] && $::env(FTC_ECO_HOLD_ONLY) }]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $source.odb 5_route.sdc
set block [ord::get_db_block]

# Add the Vt flavours that the repair may swap to
# The placed stages of a level hold only the flavours it was mapped with.
if { [info exists ::env(FTC_ECO_LEFS)] } {
  foreach lef $::env(FTC_ECO_LEFS) {
    if { [[ord::get_db] findLib [file rootname [file tail $lef]]] == "NULL" } {
      read_lef -library $lef
    }
  }
}
set_propagated_clock [all_clocks]

# Keep the flow's banned cells out of the repair
# Without this the buffer round of top-route-6 used HB1xp67 as a wire
# buffer, which drove 27 fF at 520 ps of slew into u_cfg (setup -140.8 ps).
set_dont_use $::env(DONT_USE_CELLS)

# Time the routed wires at both corners
# The extracted wires are written out and read back for each corner. Taken
# straight from extraction they read hold 18 ps worse than sign-off did, and
# read back they agree with it within 2 ps.
define_process_corner -ext_model_index 0 X
proc read_routed_parasitics { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
read_routed_parasitics $::env(RESULTS_DIR)/$stage.spef
puts "ECO: before the repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Note every cell, so that swapped, new and moved cells are found
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Open the routing for changes
# The resizer's cell swaps crash in the router's callbacks otherwise.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Repair setup by Vt swaps alone, which keep every cell's footprint and pins,
# so that the routing stands. The margin covers the difference from
# sign-off's extraction, which has its own RC at each corner.
if { $hold_only } {
  puts "ECO: hold round on $source"
} elseif { [info exists ::env(FTC_ECO_SLVT_SHARE)] } {
  source $::env(FTC_SCRIPTS)/eco_slvt.tcl
} else {
  repair_timing -setup -sequence vt_swap -setup_margin 5 -verbose
}

# Repair hold on the endpoints that still miss
# After SLVT swaps in bulk, the incremental router has dropped the wires of
# every net on a swapped cell, so a single hold buffer would send a third of
# the nets back to the detailed router. The swaps are then applied alone.
if { [info exists ::env(FTC_ECO_SLVT_SHARE)] && !$hold_only } {
  puts "ECO: hold left to a round of its own"
} else {
  # Mend the few pins over the slew limit first. The placed repair works to
  # the Liberty limit on estimated wires, and the extracted ones left a
  # handful of pins up to 1.5% over it.
  if { $hold_only } {
    repair_design -slew_margin 10 -verbose
  }

  # Repair setup with sizes and buffers too, ahead of hold, when the round
  # routes the level again anyway. Vt swaps alone come in a later round.
  if { $hold_only && [info exists ::env(FTC_ECO_SETUP)] && $::env(FTC_ECO_SETUP) } {
    repair_timing -setup -setup_margin 5 -verbose
  }
  set hold_margin [expr { [info exists ::env(FTC_ECO_HOLD_MARGIN)] ? $::env(FTC_ECO_HOLD_MARGIN) : 2 }]
  repair_timing -hold -hold_margin $hold_margin -verbose
}

# Legalize only the new and resized cells, with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [$inst getPlacementStatus] != "PLACED" } {
    continue
  }
  regsub {_ASAP7_75t_(R|L|SL)$} [lindex [dict get $before $name] 0] "" old_base
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] "" base
  if { $old_base == $base } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Sort the changes into Vt swaps and new or moved cells
set swaps {}
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [dict exists $before $name] } {
    lassign [dict get $before $name] old_master old_location
    # A Vt twin keeps the footprint and the pins, so its wires stand. A new
    # size does not, and its nets are routed again.
    regsub {_ASAP7_75t_(R|L|SL)$} $old_master "" old_base
    regsub {_ASAP7_75t_(R|L|SL)$} $master "" base
    if { $old_location == [$inst getLocation] && $old_base == $base } {
      if { $old_master != $master } {
        lappend swaps [list $name $master]
      }
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
set swap_file [open $::env(RESULTS_DIR)/${stage}_swaps.txt w]
foreach swap $swaps {
  puts $swap_file $swap
}
close $swap_file
puts "ECO: [llength $swaps] Vt swaps, [dict size $touched] nets on new or moved cells"

# With Vt swaps alone, eco_swaps.tcl applies them to the routed stage in a
# session of its own. Here the incremental router has dropped the wires of
# every net on a swapped cell.
file delete $::env(RESULTS_DIR)/$stage.odb
if { [dict size $touched] == 0 } {
  exit
}

# Route again the nets that the detailed router left with violations. In
# top-route-5 two window bits kept an M6 short against the sequencer's
# abstract through every iteration of the full route.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if { $hold_only && [file exists $drc_report] } {
  set report_file [open $drc_report]
  set drc_nets 0
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $report_file]] {
    set net [$block findNet [string map {"\\" ""} $name]]
    if { $net != "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]] } {
      dict set touched [$net getName] $net
      incr drc_nets
    }
  }
  close $report_file
  puts "ECO: $drc_nets nets with routing violations to route again"
}

# Route every net that has lost its wires, or every net
# The detailed router, started on the routed top with 3,237 nets to route
# again, counted 611,925 violations a fifth of the way through its first
# pass (as on seq-route-3), so a repair of that size routes the level again
# from the updated guides.
set route_all [expr { [info exists ::env(FTC_ECO_ROUTE_ALL)] && $::env(FTC_ECO_ROUTE_ALL) }]
foreach net [$block getNets] {
  if { ![$net isSpecial] && ($route_all || [$net getWire] == "NULL")
    && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/${stage}_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/${stage}_antennas.log

# Fill, connect the supplies and write the stage
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
# Write the stage before timing it, since extraction drops the detailed
# router's patches from the database. The extraction at the start of this
# round has already dropped them from every net, so the router of a routed
# round has to mend them all again (1.1 million violations in its first pass
# on top-route-9 with eco_slew.tcl, which now extracts in a session of its
# own); the buffer round of top-route-7 left 33,689 minimum-area markers.
orfs_write_db $::env(RESULTS_DIR)/$stage.odb
read_routed_parasitics $::env(RESULTS_DIR)/$stage.spef
puts "ECO: after the repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
