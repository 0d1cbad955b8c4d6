# Top scan stitching with an unreachable partition chain

# Load the placed top. Its chains are stitched already, and the stitching
# finds the partition chains again from the ports before it changes anything.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
set block [ord::get_db_block]

# Cut lane 3's first scan input off its port, as the shallow walk of
# top-route-6 did
set iterm [[$block findInst u_lane3] findITerm "scan_in\[0\]"]
$iterm disconnect
puts "Case: u_lane3/scan_in\[0\] left on no net"

# Stitch, and report the stop on the unclaimed chain as the expected failure
if { [catch { source $::env(FTC_SCRIPTS)/top_scan_stitch.tcl } message] } {
  if { [string match "*u_lane3/scan_in\\\[0\\\] lies on no top chain*" $message] } {
    puts "FAIL  top scan stitching stopped: $message"
  } else {
    puts "ERROR top scan stitching stopped for another reason: $message"
  }
  exit 1
}
puts "PASS  top scan stitching claimed every partition chain"
