# Listed repair of the routed top
#
# Applies the edits of a list (FTC_ECO_MEND) to the routed stage, gives the
# grid's V7 arrays their M7 enclosure (grid_v7_enclosure.tcl), and routes
# again only the nets whose pins changed or moved, and the nets that the
# list names. Each edit is one line:
#
#   remove INST          take a buffer out, its loads onto its input net
#   size INST MASTER     a new master; a Vt twin of the same size keeps
#                        every wire, another size is legalized and its nets
#                        routed again
#   buffer PIN MASTER    a new buffer ahead of a load pin, beside the pin
#   reconnect PIN DRIVER a load pin taken onto the net of another driver pin
#   move INST X Y        a cell moved near a point (um) and legalized there
#   reroute NET          the net loses its wires and is routed again from
#                        a new global route
#
# The list is written from sign-off of the stage before, and each line says
# why in a comment above it.
set results $::env(RESULTS_DIR)
set source [expr { [info exists ::env(FTC_ECO_SOURCE)] ? $::env(FTC_ECO_SOURCE) : "5_9_reroute" }]
set stage [expr { [info exists ::env(FTC_ECO_STAGE)] ? $::env(FTC_ECO_STAGE) : "5_10_mend" }]
set edit_list $::env(FTC_ECO_MEND)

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
source [file join [file dirname [info script]] grid_v7_enclosure.tcl]

# Note every cell, so that new, resized and moved cells are found
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc find_net { name } {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if { $net == "NULL" } {
    set net [$block findNet [string map {/ \\/} $name]]
  }
  if { $net == "NULL" } {
    error "Mend: no net $name"
  }
  return $net
}
proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    # a name with a bus index, which the timer matches
    set cells [get_cells -quiet $name]
    if { [llength $cells] != 1 } {
      error "Mend: no instance $name"
    }
    set inst [sta::sta_to_db_inst $cells]
  }
  return $inst
}
# A master's name without its Vt suffix
proc vt_base { master } {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}

remove_fillers
source $::env(FASTROUTE_TCL)

# A database read from DEF has no route guides, and the incremental global
# router then gives none to the nets that it routes (on a trial, 65 nets
# stayed open). Such a database gets a whole global route after the edits,
# which leaves every wire in place for the detailed router.
set guided 0
foreach net [$block getNets] {
  if { [llength [$net getGuides]] > 0 } {
    set guided 1
    break
  }
}
if { $guided } {
  global_route -start_incremental
}

set touched [dict create]
set edits 0
set buffers 0
set handle [open $edit_list]
while { [gets $handle line] >= 0 } {
  set line [string trim $line]
  if { $line eq "" || [string match "#*" $line] } {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  set verb [lindex $words 0]
  switch $verb {
    remove {
      lassign $words - name
      set inst [find_inst $name]
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      if { $input == "NULL" || $output == "NULL" } {
        error "Mend: $name is not a connected buffer"
      }
      set loads {}
      foreach iterm [$output getITerms] {
        if { [$iterm getInst] != $inst } {
          lappend loads $iterm
        }
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      dict set touched [$input getName] $input
      puts "Mend: removed $name, [llength $loads] loads onto [$input getName]"
    }
    size {
      lassign $words - name master_name
      set inst [find_inst $name]
      set master [$db findMaster $master_name]
      if { $master == "NULL" } {
        error "Mend: no master $master_name"
      }
      set old [[$inst getMaster] getName]
      if { [vt_base $old] eq [vt_base $master_name] } {
        $inst swapMaster $master
      } else {
        replace_cell [get_cells $name] $master_name
      }
      puts "Mend: $name $old -> $master_name"
    }
    buffer {
      lassign $words - pin_name master_name
      set pin [get_pins $pin_name]
      set net_before [get_full_name [get_nets -of_objects $pin]]
      set name mend_buffer_[incr buffers]
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      insert_buffer -buffer_cell $master_name -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name ${name}_net
      puts "Mend: $master_name ahead of $pin_name (was on $net_before)"
    }
    reconnect {
      lassign $words - pin_name driver_name
      set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
      set driver [sta::sta_to_db_pin [get_pins $driver_name]]
      if { [$driver getIoType] != "OUTPUT" } {
        error "Mend: $driver_name is not an output"
      }
      set old [$iterm getNet]
      set new [$driver getNet]
      $iterm disconnect
      $iterm connect $new
      dict set touched [$old getName] $old
      dict set touched [$new getName] $new
      puts "Mend: $pin_name from [$old getName] onto [$new getName]"
    }
    move {
      lassign $words - name x y
      set inst [find_inst $name]
      $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $inst setPlacementStatus PLACED
      puts "Mend: $name moved to $x $y"
    }
    reroute {
      # Take one pin off the net and back, so that the incremental global
      # router gives it a new guide
      lassign $words - name
      set net [find_net $name]
      set iterm [lindex [$net getITerms] 0]
      $iterm disconnect
      $iterm connect $net
      dict set touched [$net getName] $net
      puts "Mend: $name to be routed again"
    }
    default {
      error "Mend: unknown edit '$line'"
    }
  }
  incr edits
}
close $handle
puts "Mend: $edits edits from $edit_list"

# The grid's V7 arrays
grid_v7_enclosure

# Legalize only the new and resized cells, with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [$inst getPlacementStatus] != "PLACED" } {
    continue
  }
  lassign [dict get $before $name] old_master old_location
  if { [vt_base $old_master] == [vt_base [[$inst getMaster] getName]] && $old_location == [$inst getLocation] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The nets on new, resized to another size, or moved cells are routed again
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] } {
    lassign [dict get $before $name] old_master old_location
    if { $old_location == [$inst getLocation] && [vt_base $old_master] == [vt_base [[$inst getMaster] getName]] } {
      continue
    }
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
# and any net that the incremental router has dropped
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] == "NULL"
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
# Take one pin of each net without wires off the net and back, so that the
# incremental global router routes it. A net that it does not see as
# changed keeps only its old guide, and a database read from DEF has none:
# on a first trial 56 such nets were left open, which sign-off's
# parasitics check found.
set dirty 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] != "NULL" } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] + [llength [$net getBTerms]] < 2 || [llength $iterms] == 0 } {
    continue
  }
  set iterm [lindex $iterms 0]
  $iterm disconnect
  $iterm connect $net
  incr dirty
}
puts "Mend: $changed new, resized or moved cells, [dict size $touched] nets to route again, $dirty given to the global router"
if { [info exists ::env(FTC_ECO_DRY_RUN)] && $::env(FTC_ECO_DRY_RUN) } {
  puts "Mend: dry run, nothing routed or written"
  exit
}
if { $guided } {
  global_route -end_incremental -allow_congestion
} else {
  puts "Mend: no route guides in $source, so the whole level is routed globally"
  global_route -allow_congestion
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/${stage}_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/${stage}_antennas.log

# Fill, connect the supplies and write the stage
# A database read from DEF has lost the grid's connection rules, so they
# are given again as the grid script gives them.
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement
orfs_write_db $results/$stage.odb
