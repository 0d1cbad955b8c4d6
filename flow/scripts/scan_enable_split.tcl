# Scan enable split

# Sourced at the end of the top floorplan, whose region boxes it reads
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
lassign [core_box] core_x0 core_y0 core_x1 core_y1

# Insert one branch driver at a point, snapped to the rows
proc scan_enable_driver { name cell x y args } {
  upvar site_width site_width row_height row_height core_x0 core_x0 core_y0 core_y0
  set x [expr { $core_x0 + round(($x - $core_x0) / $site_width) * $site_width }]
  set y [expr { $core_y0 + round(($y - $core_y0) / $row_height) * $row_height }]
  set buffer [insert_buffer -buffer_cell $cell -location [list $x $y] \
    -buffer_name scan_en_buffer_$name -net_name scan_en_$name {*}$args]

  # Drop the number that insert_buffer adds to both names
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  $inst rename scan_en_buffer_$name
  [[$inst getFirstOutput] getNet] rename scan_en_$name
}

# Drive the trunk from a buffer beside the port
set port [[$block findBTerm scan_en] getBBox]
set port_x [microns [expr { ([$port xMin] + [$port xMax]) / 2 }]]
set port_y [expr { $core_y0 + $row_height }]
scan_enable_driver trunk BUFx16f_ASAP7_75t_R $port_x $port_y -net scan_en
puts [format "Scan enable: trunk driver at (%.1f, %.1f) um beside the port" $port_x $port_y]

# Sort the loads into branches, one for each partition pin and one for each
# top region. The APB region holds the APB slave, the core half of the
# crossing and the apb_clk reset synchronizers. The strip holds the merge,
# the report path and the lane pipelines. The segment region takes the rest.
set region_patterns {
  apb {u_apb/* u_cfg/* u_apb_reset/* u_core_reset_apb/*}
  strip {u_merge/* u_report_* u_lane_*_pipe/*}
}
set branches [dict create]
foreach pin [get_pins -of_objects [get_nets scan_en_trunk] -filter "direction == input"] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set name [$inst getName]
  if { [[$inst getMaster] isBlock] } {
    dict lappend branches [string range $name 2 end] $pin
    continue
  }
  set branch segment
  dict for {region patterns} $region_patterns {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set branch $region
        break
      }
    }
  }
  dict lappend branches $branch $pin
}
foreach branch {lane0 lane1 lane2 lane3 seq apb segment strip} {
  if { ![dict exists $branches $branch] } {
    error "scan enable branch $branch has no loads"
  }
}

# Drive each lane pin from just outside the macro edge that holds it
set clearance 1.0
lassign [master_size BUFx4_ASAP7_75t_R] buffer_width buffer_height
foreach lane {lane0 lane1 lane2 lane3} {
  set inst [$block findInst u_$lane]
  set pin_box [[$inst findITerm scan_en] getBBox]
  set pin_x [microns [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]]
  set pin_y [microns [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]]
  lassign [list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] yMin]] \
    [microns [[$inst getBBox] xMax]] [microns [[$inst getBBox] yMax]]] x0 y0 x1 y1
  set edges [list \
    [list [expr { $pin_y - $y0 }] $pin_x [expr { $y0 - $clearance - $buffer_height }]] \
    [list [expr { $y1 - $pin_y }] $pin_x [expr { $y1 + $clearance }]] \
    [list [expr { $pin_x - $x0 }] [expr { $x0 - $clearance - $buffer_width }] $pin_y] \
    [list [expr { $x1 - $pin_x }] [expr { $x1 + $clearance }] $pin_y]]
  lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
  scan_enable_driver $lane BUFx4_ASAP7_75t_R $x $y -load_pins [dict get $branches $lane]
  puts [format "Scan enable: branch %s, 1 pin, driver at (%.1f, %.1f) um" $lane $x $y]
}

# Drive the sequencer's pin from beside the port, on the port's net rather
# than the trunk. The sequencer's own tree takes about 645 ps of the cycle
# behind its pin, which leaves too little for the trunk's buffers.
set y [expr { $port_y + $row_height }]
scan_enable_driver seq BUFx12f_ASAP7_75t_R $port_x $y -load_pins [dict get $branches seq]
set input [[$block findInst scan_en_buffer_seq] findITerm A]
$input disconnect
$input connect [$block findNet scan_en]
puts [format "Scan enable: branch seq, 1 pin, driver at (%.1f, %.1f) um on the port's net" $port_x $y]

# Drive each top region from its middle
foreach region {apb segment strip} {
  lassign [dict get $boxes $region] x0 y0 x1 y1
  set x [expr { ($x0 + $x1) / 2 }]
  set y [expr { ($y0 + $y1) / 2 }]
  set pins [dict get $branches $region]
  scan_enable_driver $region BUFx16f_ASAP7_75t_R $x $y -net scan_en_trunk -load_pins $pins
  puts [format "Scan enable: branch %s, %d pins, driver at (%.1f, %.1f) um" \
    $region [llength $pins] $x $y]
}
