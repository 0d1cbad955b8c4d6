# Reroute beside the clock trunk

# The incremental detailed router of the repair round can leave a signal
# wire at the minimum spacing (0.032 um) beside the trunk's 0.16 um wire on
# M6 or M7, where the kit's spacing table asks for 0.072 um; sign-off's
# checker reports it (7 markers on one net on top-route-9, trial 2, and 2 on
# trial 4). Each such net, found on the DEF by trunk_spacing.py, gets a rule
# with the wide spacing on M6 and M7, loses its wires and is routed again.
set results $::env(RESULTS_DIR)
set source [expr { [info exists ::env(FTC_ECO_SOURCE)] ? $::env(FTC_ECO_SOURCE) : "5_5_hold" }]
set stage [expr { [info exists ::env(FTC_ECO_STAGE)] ? $::env(FTC_ECO_STAGE) : "5_6_reroute" }]
read_db $results/$source.odb
set block [ord::get_db_block]

# Make the rule once, since a later stage can run on a database that has it
if { [$block findNonDefaultRule trunk_neighbour] == "NULL" } {
  create_ndr -name trunk_neighbour -width {M6 0.032 M7 0.032} -spacing {M6 0.072 M7 0.072}
}
set rule [$block findNonDefaultRule trunk_neighbour]
set finder [file join [file dirname [info script]] trunk_spacing.py]

# Route on the level's full layer range
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Find, reroute and look again, at most three times
for { set round 1 } { $round <= 3 } { incr round } {
  set def_file $::env(OBJECTS_DIR)/${stage}_$round.def
  set list_file $::env(OBJECTS_DIR)/${stage}_$round.txt
  write_def $def_file
  puts [exec python3 $finder $def_file $list_file]
  set names [split [string trim [read [set handle [open $list_file]]]] "\n"]
  close $handle
  file delete $def_file
  if { [llength $names] == 0 } {
    puts "Reroute: no net beside the trunk after [expr { $round - 1 }] rounds"
    break
  }
  if { $round == 3 } {
    puts "Reroute: [llength $names] nets still beside the trunk after two rounds, left to sign-off"
    break
  }
  foreach name $names {
    # The list drops the DEF's escapes, and a net that the tree builder named
    # after a net inside a module keeps its slash escaped in the database
    set net [$block findNet $name]
    if { $net == "NULL" } {
      set net [$block findNet [string map {/ \\/} $name]]
    }
    if { $net == "NULL" } {
      error "Reroute: no net $name"
    }
    $net setNonDefaultRule $rule
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "Reroute: round $round, [llength $names] nets routed again with the trunk's spacing"
  set_thread_count $::env(NUM_CORES)
  detailed_route -output_drc $::env(REPORTS_DIR)/${stage}_drc.rpt -verbose 1
}

check_antennas -report_file $::env(REPORTS_DIR)/${stage}_antennas.log
write_db $results/$stage.odb
