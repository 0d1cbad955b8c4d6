# Reset synchronizers off the scan chains

# The top's stitching put the three flops of every reset synchronizer on the
# chains. A scan_en pulse while rst_n is low then shifts chain bits into
# them, and the synchronized reset can rise for a cycle inside the pin's
# reset (design review F9). Each such flop gets its SE and SI tied low, and
# the chain element behind it is moved onto the net that fed its SI, so the
# chain closes over the gap. Only the touched nets are routed again.
set results $::env(RESULTS_DIR)
set source [expr { [info exists ::env(FTC_ECO_SOURCE)] ? $::env(FTC_ECO_SOURCE) : "5_7_last" }]
set stage [expr { [info exists ::env(FTC_ECO_STAGE)] ? $::env(FTC_ECO_STAGE) : "5_8_reset_scan" }]
set tie_cell [expr { [info exists ::env(FTC_ECO_TIE_CELL)] ? $::env(FTC_ECO_TIE_CELL) : "TIELOx1_ASAP7_75t_L" }]

source $::env(SCRIPTS_DIR)/load.tcl
load_design $source.odb 5_route.sdc
set block [ord::get_db_block]
set db [ord::get_db]
if { [info exists ::env(FTC_ECO_LEFS)] } {
  foreach lef $::env(FTC_ECO_LEFS) {
    if { [$db findLib [file rootname [file tail $lef]]] == "NULL" } {
      read_lef -library $lef
    }
  }
}
set_propagated_clock [all_clocks]

# Find the reset synchronizers in the RTL
set rtl_file [file normalize [file join [file dirname [info script]] ../../rtl/ftc_top.sv]]
set handle [open $rtl_file]
set rtl [read $handle]
close $handle
set sync_names [regexp -all -inline -line {^\s*ftc_reset_sync\s+(\w+)\s*\(} $rtl]
set sync_names [lmap {whole name} $sync_names { set name }]
if { [llength $sync_names] == 0 } {
  error "Reset scan: no ftc_reset_sync instance in $rtl_file"
}
puts "Reset scan: synchronizers [join $sync_names {, }]"

# Collect their scan flops
set flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach sync $sync_names {
    if { [string match "${sync}/stage_q*" $name] && [string match "SDF*" [[$inst getMaster] getName]] } {
      lappend flops $inst
    }
  }
}
puts "Reset scan: [llength $flops] synchronizer scan flops"

# Cells that pass the chain on, with their input and output pins
proc chain_repeater { master_name } {
  if { [regexp {^(BUF|HB|INV|CKINV)} $master_name] } {
    return {A Y}
  }
  if { [regexp {^(DLL|DHL)} $master_name] } {
    return {D Q}
  }
  return {}
}

# Tell whether a load leads to the next chain element, through repeaters
proc leads_to_chain { iterm } {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if { [$master isBlock] } {
    return [string match "scan_in*" $pin]
  }
  if { [string match "SDF*" [$master getName]] } {
    return [expr { $pin eq "SI" }]
  }
  set pins [chain_repeater [$master getName]]
  if { [llength $pins] == 0 || $pin ne [lindex $pins 0] } {
    return 0
  }
  set net [[$inst findITerm [lindex $pins 1]] getNet]
  if { $net == "NULL" } {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if { [string match "scan_out*" [$bterm getName]] } {
      return 1
    }
  }
  foreach load [$net getITerms] {
    if { [$load isInputSignal] && [leads_to_chain $load] } {
      return 1
    }
  }
  return 0
}

# Tell whether a load serves the chain alone: a scan pin, or repeaters
# whose outputs have no other load
proc chain_only { iterm } {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if { [$master isBlock] || [string match "SDF*" [$master getName]] } {
    return 1
  }
  set net [[$inst findITerm [lindex [chain_repeater [$master getName]] 1]] getNet]
  set loads {}
  foreach load [$net getITerms] {
    if { [$load isInputSignal] } {
      lappend loads $load
    }
  }
  set ports [llength [$net getBTerms]]
  if { [llength $loads] + $ports != 1 } {
    return 0
  }
  return [expr { $ports == 1 || [chain_only [lindex $loads 0]] }]
}

# Note every cell, so that the new ones are legalized alone
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# Open the routing for changes
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Close each chain over its synchronizer flops
set touched [dict create]
set moved_pins {}
set count 0
foreach flop $flops {
  set name [$flop getName]
  set scan_in [$flop findITerm SI]
  set scan_enable [$flop findITerm SE]
  set output [$flop findITerm QN]
  set feed [$scan_in getNet]
  set out_net [$output getNet]
  if { $feed == "NULL" || $out_net == "NULL" } {
    error "Reset scan: $name has an open SI or QN"
  }

  # Find the first element of the chain's own branch behind the flop. A
  # hold or wire buffer on the way can also drive the synchronizer's next
  # stage or the reset tree, so the walk goes on past every repeater whose
  # output has other loads, and only a branch that serves the chain alone
  # is moved.
  set net $out_net
  set moved_load ""
  set moved_port ""
  while { $moved_load eq "" && $moved_port eq "" } {
    set next {}
    foreach load [$net getITerms] {
      if { [$load isInputSignal] && [leads_to_chain $load] } {
        lappend next $load
      }
    }
    set next_ports {}
    foreach bterm [$net getBTerms] {
      if { [string match "scan_out*" [$bterm getName]] } {
        lappend next_ports $bterm
      }
    }
    if { [llength $next] + [llength $next_ports] != 1 } {
      error "Reset scan: [$net getName] behind $name leads to [llength $next] chain loads and [llength $next_ports] scan outputs, not one"
    }
    if { [llength $next_ports] == 1 } {
      set moved_port [lindex $next_ports 0]
    } elseif { [chain_only [lindex $next 0]] } {
      set moved_load [lindex $next 0]
    } else {
      set inst [[lindex $next 0] getInst]
      set net [[$inst findITerm [lindex [chain_repeater [[$inst getMaster] getName]] 1]] getNet]
    }
  }

  # Move it onto the net that fed the flop
  set driver_location {0 0}
  foreach iterm [$feed getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver_location [[$iterm getInst] getLocation]
    }
  }
  if { $moved_load ne "" } {
    set target "[[$moved_load getInst] getName]/[[$moved_load getMTerm] getName]"
    set target_location [[$moved_load getInst] getLocation]
    dict set touched [$net getName] $net
    $moved_load disconnect
    $moved_load connect $feed
    lappend moved_pins $target
  } else {
    set target [$moved_port getName]
    set target_location $driver_location
    dict set touched [$net getName] $net
    $moved_port connect $feed
  }
  set span [ord::dbu_to_microns [expr { abs([lindex $target_location 0] - [lindex $driver_location 0])
    + abs([lindex $target_location 1] - [lindex $driver_location 1]) }]]
  puts "Reset scan: $name taken off its chain, $target now on [$feed getName], [format %.1f $span] um from its driver"

  # Tie the flop's scan pins low beside it
  set tie [odb::dbInst_create $block [$db findMaster $tie_cell] reset_scan_tie_[incr count]]
  set tie_net [odb::dbNet_create $block reset_scan_tie_net_$count]
  [$tie findITerm L] connect $tie_net
  foreach iterm [list $scan_in $scan_enable] {
    set old [$iterm getNet]
    if { $old != "NULL" } {
      dict set touched [$old getName] $old
    }
    $iterm disconnect
    $iterm connect $tie_net
  }
  lassign [$flop getLocation] x y
  $tie setLocation $x $y

  # Swap the flop to RVT. Its output loses the chain's branch, and on the
  # first form of this stage the core reset's paths from stage 2 then missed
  # hold at FF by 4.3 ps in sign-off.
  set master_name [[$flop getMaster] getName]
  if { [regsub {_75t_L$} $master_name {_75t_R} rvt_name] } {
    $flop swapMaster [$db findMaster $rvt_name]
  }
  $tie setPlacementStatus PLACED
  dict set touched [$feed getName] $feed
  dict set touched [$out_net getName] $out_net
  dict set touched [$tie_net getName] $tie_net
}
if { $count == 0 } {
  puts "Reset scan: no synchronizer flop on a chain, nothing to change"
}

# Legalize only the tie cells, with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the touched nets again
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "Reset scan: $count flops off the chains, [dict size $touched] nets to route again"
if { [info exists ::env(FTC_ECO_DRY_RUN)] && $::env(FTC_ECO_DRY_RUN) } {
  puts "Reset scan: dry run, nothing routed or written"
  exit
}
global_route -end_incremental -allow_congestion
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/${stage}_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/${stage}_antennas.log

# Fill, connect the supplies and write the stage
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $results/$stage.odb

# Time the new links on the extracted wires, after the stage is written,
# since extraction drops the detailed router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/${stage}.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach pin $moved_pins {
  puts "Reset scan: hold through $pin"
  report_checks -path_delay min -through [get_pins $pin] -format end -digits 1
}
foreach flop $flops {
  set pin [get_pins "[$flop getName]/QN"]
  puts "Reset scan: paths from [$flop getName]"
  report_checks -path_delay min -through $pin -format end -digits 1
  report_checks -path_delay max -through $pin -format end -digits 1
}
