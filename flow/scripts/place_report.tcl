# Placement report

source $::env(PLATFORM_TCL)
source $::env(FTC_SCRIPTS)/plan.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set stem [expr { [info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place" }]

# Load the placed level with both corners
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $results/$stem.odb
read_sdc $results/$stem.sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Report setup at the slow corner and hold at the fast one, with the scan
# enable tree apart from the functional paths
group_path -name scan_enable -from [get_ports scan_en]
set timing_file $reports/${stem}_timing.rpt
report_checks -scenes slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $timing_file
report_checks -scenes fast -path_delay min -group_path_count 3 -digits 1 >> $timing_file
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
puts "Timing: setup WNS [sta::format_time $setup_wns 1] ps, TNS [sta::format_time $setup_tns 0] ps,\
  hold WNS [sta::format_time $hold_wns 1] ps, over both corners"
puts "Timing: paths in $timing_file"

# Count cells, flops and Vt shares
set block [ord::get_db_block]
set cells 0
set flops 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [$master isFiller] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + $area }]
  if { [string match SDF* [$master getName]] || [string match DFF* [$master getName]] } {
    incr flops
  }
  if { [string match *_SL [$master getName]] } {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr { [microns [$core dx]] * [microns [$core dy]] }]
puts [format "Cells: %d placed, %d flops, %.1f%% SLVT, %.0f um2 cells, %.0f um2 macros" \
  $cells $flops [expr { 100.0 * $slvt / $cells }] $cell_area $macro_area]
puts [format "Utilization: %.1f%% of %.0f um2 core" \
  [expr { 100.0 * ($cell_area + $macro_area) / $core_area }] $core_area]

# Check that every supply shape reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Route globally for the congestion map
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose -allow_congestion -congestion_report_file $reports/${stem}_congestion.rpt
write_db $results/${stem}_grt.odb
