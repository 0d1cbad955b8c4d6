# Synthesis timing check

source $::env(PLATFORM_TCL)

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)

# Find the netlist and the flow constraints
set netlist ""
foreach name {1_synth.v 1_2_yosys.v} {
  if { [file exists $results/$name] } {
    set netlist $results/$name
    break
  }
}
if { $netlist == "" } {
  error "Synthesis timing: no synthesized netlist of $design in $results"
}
set sdc $::env(SDC_FILE)
if { ![file exists $sdc] } {
  error "Synthesis timing: constraints $sdc not found"
}

# Load the level at the slow corner
puts "Synthesis timing: reading $netlist"
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if { [info exists ::env(ADDITIONAL_LEFS)] } {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
puts "Synthesis timing: reading $sdc"
read_sdc $sdc

# Load each net of more than 16 sinks as one buffer input
# Synthesis leaves a few nets, such as the RAM write masks, on hundreds of
# pins, and placement buffers them. Their pin load would otherwise hide every
# logic path, so the check times them as driving 3 fF.
set heavy 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] == "SIGNAL" && [$net getITermCount] > 17 } {
    set_load -subtract_pin_load 3.0 [get_nets [$net getName]]
    incr heavy
  }
}
puts "Synthesis timing: $heavy nets of more than 16 sinks loaded with 3 fF"

# Name a path point by its register, port or macro
proc register_name { pin } {
  set name [get_full_name $pin]
  regsub {/[^/]*$} $name "" name
  regsub {\$.*$} $name "" name
  regsub {\[[0-9]+\]$} $name "" name
  return $name
}

# Count the cells of a path, and those that are not buffers or inverters
# The path lists its pins from the endpoint back to the clock source.
proc path_depth { path_end } {
  set path [$path_end path]
  set start [[$path start_path] pin]
  set cells 0
  set logic 0
  foreach pin [$path pins] {
    if { $pin == $start } {
      break
    }
    if { [get_property $pin direction] != "output" } {
      continue
    }
    incr cells
    if { ![regexp {^(BUF|INV|HB)} [get_property [$pin instance] ref_name]] } {
      incr logic
    }
  }
  return [list $cells $logic]
}

# Summarize setup at the slow corner
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
puts "Synthesis timing: setup WNS [sta::format_time $wns 1] ps, TNS [sta::format_time $tns 0] ps,\
  ideal clocks, no wires"

# Report the worst endpoints
set endpoint_count 20
set format "%-46s %-46s %9s %6s %6s"
puts ""
puts [format $format Startpoint Endpoint "Slack ps" Cells Logic]
set ends [find_timing_paths -path_delay max -group_path_count $endpoint_count \
  -endpoint_path_count 1 -sort_by_slack]
foreach path_end $ends {
  set start [get_full_name [[[$path_end path] start_path] pin]]
  lassign [path_depth $path_end] cells logic
  puts [format $format $start [get_full_name [$path_end pin]] \
    [sta::format_time [$path_end slack] 1] $cells $logic]
}

# Report the worst path of each register pair
# The endpoints come in slack order, so the first path of a pair is its worst.
set scan_count 20000
set group_count 10
set ends [find_timing_paths -path_delay max -group_path_count $scan_count \
  -endpoint_path_count 1 -sort_by_slack -slack_max 0]
set pairs {}
set worst [dict create]
set endpoints [dict create]
foreach path_end $ends {
  set start [register_name [[[$path_end path] start_path] pin]]
  set end [register_name [$path_end pin]]
  set key [list $start $end]
  if { ![dict exists $worst $key] } {
    lappend pairs $key
    dict set worst $key $path_end
  }
  dict incr endpoints $key
}
puts ""
puts [format "$format %9s" "Start register" "End register" "Slack ps" Cells Logic Endpoints]
foreach key [lrange $pairs 0 [expr { $group_count - 1 }]] {
  set path_end [dict get $worst $key]
  lassign [path_depth $path_end] cells logic
  puts [format "$format %9d" {*}$key [sta::format_time [$path_end slack] 1] $cells $logic \
    [dict get $endpoints $key]]
}
puts "Synthesis timing: [llength $pairs] register pairs among [llength $ends] failing endpoints scanned"

# Write the five worst paths in full
set report $::env(REPORTS_DIR)/synth_timing.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report
puts ""
puts "Synthesis timing: worst paths in $report"
