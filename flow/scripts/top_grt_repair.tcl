# Top repair after global route

# Repair setup and hold on the global routes, without a slew round. The
# stock slew repair reroutes the design after every repeater it places, and
# with the slew limit on the lanes' window pins it stalled for over 30
# minutes on one group of nets. A slew round on estimated wires put 2,442
# repeaters on the long strip nets, and setup into lane 3's window then read
# -370 ps on the global routes, against -49 ps without them (top-route-5).
# The placement and tree stages have already repaired slew on estimated wires.
estimate_parasitics -global_routing
report_worst_slack -max
report_check_types -max_slew -max_capacitance -violators
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Report and write the guides for the new cells
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
write_guides $::env(RESULTS_DIR)/route.guide

# Mark the lane risers as signals again
set risers 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match lane_riser_* [$inst getName]] } {
    set net [[$inst findITerm Y] getNet]
    if { $net != "NULL" && [$net getSigType] == "CLOCK" } {
      $net setSigType SIGNAL
      incr risers
    }
  }
}
puts "Repair: $risers lane riser nets marked as signals again"
