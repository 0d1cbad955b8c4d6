# Routed slew and clock repair
#
# Mends, on the detailed route, the pins over the slew limit, the clock pins
# over the clock-slew limit, the port registers clocked too far from the
# mean and the partition outputs that reach their pins over a long wire,
# with new and resized cells. Only the nets of those cells lose their
# wires and are routed again; every other wire stands. The Vt swaps of
# eco.tcl come after this stage, on its wires.
#
# On top-route-8 the routed level had 59 pins over the 0.32 ns slew limit
# at SS, on long nets behind a single buffer, 20 port registers up to 0.9 ps
# earlier than 5% of the period before the mean, and one clock pin at 62.9 ps
# of slew at TT, where the limit is 60 ps. The placement repair works on
# estimated wires, and the global-route stage repairs no slew (see
# top_grt_repair.tcl).
set source [expr { [info exists ::env(FTC_ECO_SOURCE)] ? $::env(FTC_ECO_SOURCE) : "5_3_fillcell" }]
set stage [expr { [info exists ::env(FTC_ECO_STAGE)] ? $::env(FTC_ECO_STAGE) : "5_3_slew" }]
# The margin, in percent of the Liberty limit, under which the slew repair
# aims, since its new wires are judged only once routed
set slew_margin [expr { [info exists ::env(FTC_ECO_SLEW_MARGIN)] ? $::env(FTC_ECO_SLEW_MARGIN) : 20 }]
# The ports whose registers sign-off holds to the mean clock arrival of all
# the clock's registers, and the share of the period that they may stand
# from it at SS. The func mode times the scan ports too.
set port_patterns [expr { [info exists ::env(FTC_PORT_PATTERNS)] ? $::env(FTC_PORT_PATTERNS) : {seg_* fetch_* rep_* scan_in* scan_out*} }]
set port_clock [expr { [info exists ::env(FTC_CLOCK_PORT)] ? $::env(FTC_CLOCK_PORT) : "clk" }]
set port_share 0.05
# Clock-pin slew at SS over which a leaf driver is sized up. Sign-off's
# limit is 60 ps at TT; on top-route-8 the pin at 62.9 ps there read 69.0 ps
# at SS in this session, and the next one 59.4 ps.
set clock_slew_ss [expr { [info exists ::env(FTC_CLOCK_SLEW_SS)] ? $::env(FTC_CLOCK_SLEW_SS) : 64.0 }]

# The buffer beside clock pins whose leaf wire is too slow
set clock_local_buffer [expr { [info exists ::env(FTC_CLOCK_LOCAL_BUFFER)] ? $::env(FTC_CLOCK_LOCAL_BUFFER) : "BUFx4_ASAP7_75t_L" }]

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
set_dont_use $::env(DONT_USE_CELLS)

# Time the routed wires at both corners, read back as in eco.tcl.
# Extraction drops the detailed router's patches from the database (the
# small shapes that mend minimum area and spacing at vias), so the source is
# extracted in a session of its own (FTC_ECO_EXTRACT_ONLY), and the stage is
# written before its own extraction. Extracted in the repair's session, the
# router met 1.1 million violations two fifths of the way through its first
# pass on top-route-9, as the buffer round of top-route-7 had left 33,689
# minimum-area markers.
define_process_corner -ext_model_index 0 X
proc read_routed_parasitics { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
if { [info exists ::env(FTC_ECO_EXTRACT_ONLY)] && $::env(FTC_ECO_EXTRACT_ONLY) } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$source.spef
  puts "ECO: $source extracted to $source.spef"
  exit
}
set source_spef $::env(RESULTS_DIR)/$source.spef
if { ![file exists $source_spef] || [file mtime $source_spef] < [file mtime $::env(RESULTS_DIR)/$source.odb] } {
  error "ECO: $source_spef is missing or older than $source.odb; extract it first with FTC_ECO_EXTRACT_ONLY=1"
}
foreach corner {slow fast} {
  read_spef -corner $corner $source_spef
}

# Late clock arrival of a pin, in ps: with both corners loaded, the slow
# corner's. The caller takes the derates off first, as sign-off's clock
# figures have none.
proc slow_arrival { pin } {
  return [get_property $pin arrival_max_rise]
}

proc report_state { label } {
  puts "ECO: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts "ECO: $label, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
  report_check_types -max_slew -max_capacitance -violators -digits 3
}

report_state "before the repair"

# Note every cell, so that new, resized and moved cells are found
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Open the routing for changes
remove_fillers
source $::env(FASTROUTE_TCL)
# The layers of the nets routed again. On top-route-9 a new net ran beside
# the clock trunk's 0.16 um wire on M6 at the minimum spacing, which the
# router accepted and sign-off's checker, holding the wide wire to the LEF's
# spacing table, did not (7 M6 spacing markers). Kept on M2 to M5
# (FTC_ECO_SIGNAL_LAYERS=M2-M5), the round's detailed route did not
# converge: 14,731 violations after its first pass, still 1,010 after the
# seventh, most of them M6 shorts, where the full range went from 6,303 to
# none in five passes. So the full range is the default.
if { [info exists ::env(FTC_ECO_SIGNAL_LAYERS)] } {
  set_routing_layers -signal $::env(FTC_ECO_SIGNAL_LAYERS)
}
global_route -start_incremental

# Slew, on the extracted wires of the old route, by targeted edits. The
# stock repair_design sizes and places its buffers on wire-load estimates
# here, since the new nets have no extracted wires: on top-route-9 it put
# BUFx2 cells ahead of 130 um wires (939 ps of slew once routed, setup
# -172.2 ps). So a load pin over the limit gets buffers along the straight
# line from its driver, splitting the wire into equal parts (the wire's own
# slew falls with the square of its length), and a driver whose own output
# is over the limit is sized up within its function.
#
# Where that line crosses a partition, the buffers go along the shortest
# way around it instead. No top wire crosses the sequencer from west to
# east, since the partitions take M1 to M6 and M7 is vertical. On the first
# try of top-route-9 such a buffer was legalized at the far edge, and its
# input kept 310 um of M2 and M3 wire around the sequencer (0.77 ns).
proc pin_slew { pin } {
  return [get_property $pin slew_max]
}
proc cell_location { pin } {
  if { [catch { sta::sta_to_db_pin $pin } object] || $object == "NULL" } {
    # a port of the top
    set object [sta::sta_to_db_port $pin]
  }
  set box [$object getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
# Partition outlines, and the shortest way around them on a 5 um grid
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set die [$block getDieArea]
set grid_step [ord::microns_to_dbu 5.0]
set grid_columns [expr { [$die xMax] / $grid_step + 1 }]
set grid_rows [expr { [$die yMax] / $grid_step + 1 }]
proc inside_macro { x y } {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      return 1
    }
  }
  return 0
}
proc grid_center { column row } {
  return [list [expr { $column * $::grid_step + $::grid_step / 2 }] [expr { $row * $::grid_step + $::grid_step / 2 }]]
}
proc detour_path { x0 y0 x1 y1 } {
  set start [list [expr { $x0 / $::grid_step }] [expr { $y0 / $::grid_step }]]
  set goal [list [expr { $x1 / $::grid_step }] [expr { $y1 / $::grid_step }]]
  set from [dict create $start ""]
  set queue [list $start]
  set head 0
  while { $head < [llength $queue] } {
    set cell [lindex $queue $head]
    incr head
    if { $cell eq $goal } {
      break
    }
    lassign $cell column row
    foreach {dc dr} {1 0 -1 0 0 1 0 -1} {
      set next [list [expr { $column + $dc }] [expr { $row + $dr }]]
      lassign $next nc nr
      if { $nc < 0 || $nr < 0 || $nc >= $::grid_columns || $nr >= $::grid_rows || [dict exists $from $next] } {
        continue
      }
      if { $next ne $goal && [inside_macro {*}[grid_center $nc $nr]] } {
        continue
      }
      dict set from $next $cell
      lappend queue $next
    }
  }
  if { ![dict exists $from $goal] } {
    return {}
  }
  set points [list [list $x1 $y1]]
  set cell [dict get $from $goal]
  while { $cell ne $start && $cell ne "" } {
    lappend points [grid_center {*}$cell]
    set cell [dict get $from $cell]
  }
  lappend points [list $x0 $y0]
  return [lreverse $points]
}
# The point at a given length along a path
proc path_point { points length } {
  set walked 0
  for { set index 1 } { $index < [llength $points] } { incr index } {
    lassign [lindex $points [expr { $index - 1 }]] xa ya
    lassign [lindex $points $index] xb yb
    set step [expr { abs($xb - $xa) + abs($yb - $ya) }]
    if { $step > 0 && $walked + $step >= $length } {
      set share [expr { double($length - $walked) / $step }]
      return [list [expr { int(round($xa + ($xb - $xa) * $share)) }] [expr { int(round($ya + ($yb - $ya) * $share)) }]]
    }
    set walked [expr { $walked + $step }]
  }
  return [lindex $points end]
}
proc path_length { points } {
  set length 0
  for { set index 1 } { $index < [llength $points] } { incr index } {
    lassign [lindex $points [expr { $index - 1 }]] xa ya
    lassign [lindex $points $index] xb yb
    set length [expr { $length + abs($xb - $xa) + abs($yb - $ya) }]
  }
  return $length
}
# The longest wire between two buffers on a detour
set detour_part [ord::microns_to_dbu [expr { [info exists ::env(FTC_ECO_DETOUR_PART)] ? $::env(FTC_ECO_DETOUR_PART) : 80.0 }]]

# The drive steps of a cell: the same function with a larger x number
proc larger_cell { master } {
  if { ![regexp {^(.*)x([0-9]+)(p[0-9]+)?(f)?_ASAP7_75t_(R|L|SL)$} $master -> base whole frac fast vt] } {
    return ""
  }
  set drive [expr { $whole + ($frac eq "" ? 0 : double("0.[string range $frac 1 end]")) }]
  set best ""
  set best_drive 1e9
  foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if { [get_property $cell dont_use] } {
      continue
    }
    if { ![regexp {^(.*)x([0-9]+)(p[0-9]+)?(f)?_ASAP7_75t_} $name -> other_base other_whole other_frac] || $other_base ne $base } {
      continue
    }
    set other [expr { $other_whole + ($other_frac eq "" ? 0 : double("0.[string range $other_frac 1 end]")) }]
    if { $other > $drive && $other < $best_drive } {
      set best $name
      set best_drive $other
    }
  }
  return $best
}
set slew_limit [expr { [info exists ::env(FTC_ECO_SLEW_LIMIT)] ? $::env(FTC_ECO_SLEW_LIMIT) : 320.0 }]
set slew_aim [expr { $slew_limit * (1.0 - $slew_margin / 100.0) }]
set wire_buffer [expr { [info exists ::env(FTC_WIRE_BUFFER_CELL)] ? $::env(FTC_WIRE_BUFFER_CELL) : "BUFx6f_ASAP7_75t_L" }]
set over_loads [dict create]
set over_drivers [dict create]
foreach pin [get_pins -of_objects [get_cells *]] {
  set slew [pin_slew $pin]
  if { $slew eq "" || $slew <= $slew_aim || [get_property $pin is_clock] } {
    continue
  }
  if { [get_property $pin direction] == "output" } {
    dict set over_drivers [get_full_name $pin] [list $pin $slew]
  } elseif { [get_property $pin direction] == "input" } {
    dict set over_loads [get_full_name $pin] [list $pin $slew]
  }
}
puts "ECO: [dict size $over_loads] load pins and [dict size $over_drivers] driver pins over [format %.0f $slew_aim] ps at SS"
set sized_drivers 0
dict for {name entry} $over_drivers {
  lassign $entry pin slew
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set larger [larger_cell $master]
  if { $larger eq "" } {
    puts "ECO: driver $name ($master) at [format %.0f $slew] ps has no larger size, left"
    continue
  }
  replace_cell $cell $larger
  incr sized_drivers
  puts "ECO: driver $name at [format %.0f $slew] ps, $master -> $larger"
}
# Group the loads by net, and split each group's wire from its driver
set groups [dict create]
dict for {name entry} $over_loads {
  lassign $entry pin slew
  set net [get_nets -of_objects $pin]
  dict lappend groups [get_full_name $net] $entry
}
set wire_buffers 0
dict for {net_name entries} $groups {
  set pins [lmap entry $entries { lindex $entry 0 }]
  set worst [tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 1 }]]
  set driver ""
  foreach net_pin [get_pins -quiet -of_objects [get_nets -of_objects [lindex $pins 0]]] {
    if { [get_property $net_pin direction] == "output" } {
      set driver $net_pin
    }
  }
  if { $driver eq "" } {
    # driven by a port of the top
    set ports [get_ports -quiet -of_objects [get_nets -of_objects [lindex $pins 0]]]
    if { [llength $ports] == 0 } {
      puts "ECO: net $net_name has no driver, left"
      continue
    }
    set driver [lindex $ports 0]
  }
  lassign [cell_location $driver] x0 y0
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [cell_location $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set x1 [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
  set y1 [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
  # Parts of the wire for the worst pin to come under the aim
  set parts [expr { max(2, int(ceil(sqrt($worst / $slew_aim)))) }]
  set crossing 0
  for { set part 1 } { $part < 16 } { incr part } {
    if { [inside_macro [expr { $x0 + ($x1 - $x0) * $part / 16 }] [expr { $y0 + ($y1 - $y0) * $part / 16 }]] } {
      set crossing 1
    }
  }
  set path {}
  if { $crossing } {
    set path [detour_path $x0 $y0 $x1 $y1]
  }
  if { [llength $path] > 0 } {
    set length [path_length $path]
    set parts [expr { max($parts, int(ceil(double($length) / $detour_part))) }]
  }
  set loads $pins
  for { set part [expr { $parts - 1 }] } { $part >= 1 } { incr part -1 } {
    if { [llength $path] > 0 } {
      lassign [path_point $path [expr { $length * $part / $parts }]] x y
    } else {
      set x [expr { $x0 + ($x1 - $x0) * $part / $parts }]
      set y [expr { $y0 + ($y1 - $y0) * $part / $parts }]
    }
    set name wire_slew_[incr wire_buffers]
    insert_buffer -buffer_cell $wire_buffer -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name ${name}_net
    # The buffer takes a number after the given name, so find it as the
    # new driver of the loads
    set buffer ""
    foreach net_pin [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]]] {
      if { [get_property $net_pin direction] == "output" } {
        set buffer [get_cells -of_objects $net_pin]
      }
    }
    if { $buffer eq "" || ![string match "*${name}*" [get_full_name $buffer]] } {
      error "ECO: the buffer $name for net $net_name was not found"
    }
    set loads [get_pins -of_objects $buffer -filter "direction==input"]
  }
  if { [llength $path] > 0 } {
    puts [format "ECO: net %s, %d of its loads up to %.0f ps, %d buffers over %.1f um around a partition" $net_name [llength $pins] $worst \
      [expr { $parts - 1 }] [ord::dbu_to_microns $length]]
  } else {
    puts [format "ECO: net %s, %d of its loads up to %.0f ps, %d buffers over %.1f um" $net_name [llength $pins] $worst \
      [expr { $parts - 1 }] [ord::dbu_to_microns [expr { abs($x1 - $x0) + abs($y1 - $y0) }]]]
  }
}
puts "ECO: $sized_drivers drivers sized up, $wire_buffers wire buffers"

# Clock pins over the slew limit: size their leaf drivers up within the
# same family. Where the driver is already the largest buffer, the slew is
# the leaf wire's, and a buffer beside the pin takes it, with every pin of
# that net within 10 ps of the limit.
set buffer_steps {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set sized [dict create]
set clock_slews {}
foreach pin [get_pins -of_objects [all_registers] -filter "direction==input && is_clock"] {
  lappend clock_slews [list $pin [get_property $pin slew_max]]
}
set clock_slews [lsort -real -decreasing -index 1 $clock_slews]
foreach entry [lrange $clock_slews 0 4] {
  puts [format "ECO: clock pin %s at %.1f ps of slew at SS" [get_full_name [lindex $entry 0]] [lindex $entry 1]]
}
set local_buffers 0
set split_nets [dict create]
set handled [dict create]
foreach entry $clock_slews {
  lassign $entry pin slew
  if { $slew <= $clock_slew_ss } {
    break
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || [dict exists $split_nets [$net getName]] } {
    continue
  }
  set inst [$driver getInst]
  set name [$inst getName]
  if { [dict exists $sized $name] } {
    continue
  }
  if { [dict exists $handled [get_full_name $pin]] } {
    continue
  }
  set master [[$inst getMaster] getName]
  set step -1
  if { [regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(R|L|SL)$} $master -> base vt] } {
    set step [lsearch $buffer_steps $base]
  }
  if { $step >= 0 && $step < [llength $buffer_steps] - 1 } {
    set next [lindex $buffer_steps [expr { $step + 1 }]]_ASAP7_75t_$vt
    set leaf ""
    foreach net_pin [get_pins -of_objects [get_nets -of_objects $pin]] {
      if { [get_property $net_pin direction] == "output" } {
        set leaf [get_cells -of_objects $net_pin]
      }
    }
    replace_cell $leaf $next
    dict set sized $name "$master -> $next ([get_full_name $pin] [format %.1f $slew] ps)"
    continue
  }
  # A local buffer for the pins of this net near the limit
  set loads {}
  set xs {}
  set ys {}
  foreach other $clock_slews {
    lassign $other other_pin other_slew
    if { $other_slew <= $clock_slew_ss - 10.0 } {
      break
    }
    if { [[sta::sta_to_db_pin $other_pin] getNet] == $net } {
      lappend loads $other_pin
      lassign [[[sta::sta_to_db_pin $other_pin] getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
  set y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
  insert_buffer -buffer_cell $clock_local_buffer -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clk_slew_[incr local_buffers] -net_name clk_slew_net
  dict set split_nets [$net getName] 1
  foreach load $loads {
    dict set handled [get_full_name $load] 1
  }
  puts "ECO: clock net [$net getName] behind $name ($master): a buffer for [join [lmap p $loads { get_full_name $p }] {, }]"
}
dict for {name change} $sized {
  puts "ECO: clock leaf $name $change"
}

# Port registers: clock arrival at SS against the mean of the registers on
# the port paths. Each register earlier than the limit gets a delay buffer
# ahead of its clock pin; a late one is reported.
set inputs {}
set outputs {}
foreach pattern $port_patterns {
  foreach port [get_ports -quiet $pattern] {
    if { [get_property $port direction] == "input" } {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
}
set registers [dict create]
proc port_register { pin } {
  # Ports among the ends are not registers, and a partition or an SRAM is
  # held by its own tree
  if { [catch { get_cells -of_objects $pin } cell] || $cell == "" } {
    return
  }
  if { [string match fake* [get_property $cell ref_name]] || [string match ftc_* [get_property $cell ref_name]] } {
    return
  }
  foreach clock_pin [get_pins -quiet -of_objects $cell -filter "direction==input && is_clock"] {
    if { [lsearch [lmap clock [get_property $clock_pin clocks] { get_name $clock }] $::port_clock] >= 0 } {
      dict set ::registers [get_full_name $cell] $clock_pin
    }
  }
}
# The timer has no fanout query here, so the registers are the ends of the
# ports' timing paths. The ends are taken first, since a later query can
# update the timing and leave the path objects dangling.
set ends {}
if { [llength $inputs] > 0 } {
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend ends [get_property $path endpoint]
  }
}
if { [llength $outputs] > 0 } {
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1] {
    lappend ends [get_property $path startpoint]
  }
}
foreach pin $ends {
  port_register $pin
}
# Arrivals without derates, restored afterwards from the stage's SDC
set derates {}
set sdc_file [open $::env(RESULTS_DIR)/5_route.sdc]
foreach line [split [read $sdc_file] "\n"] {
  if { [string match "set_timing_derate *" $line] } {
    lappend derates $line
  }
}
close $sdc_file
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set arrivals [dict create]
dict for {inst clock_pin} $registers {
  dict set arrivals $inst [slow_arrival $clock_pin]
}
# The mean over every register of the clock, macros aside
set all_arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock $port_clock] -filter "direction==input && is_clock"] {
  if { ![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]
    && ![string match ftc_* [get_property [get_cells -of_objects $pin] ref_name]] } {
    lappend all_arrivals [slow_arrival $pin]
  }
}
set delayed 0
if { [dict size $arrivals] > 0 && [llength $all_arrivals] > 0 } {
  set mean [expr { [tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals] }]
  set limit [expr { $port_share * [get_property [get_clocks $port_clock] period] }]
  # Aim 1 ps inside the limit, which covers the difference from sign-off's
  # figures (0.3 ps on top-route-8). A delayed leaf moves its registers'
  # input hold checks by the same amount: with every register 40 ps or more
  # before the mean delayed, sign-off on top-route-9 missed hold by 1.9 ps
  # from seg_len[5] into u_seg_in/in_q[263], on registers within the limit.
  set aim [expr { $limit - 1.0 }]
  puts [format "ECO: %d port registers, mean clock arrival %.1f ps at SS over %d registers, limit %.1f ps" \
    [dict size $arrivals] $mean [llength $all_arrivals] $limit]
  set early {}
  dict for {inst arrival} $arrivals {
    if { $arrival < $mean - $aim } {
      lappend early $inst
      puts [format "ECO: port register %s at %.1f ps, %.1f ps before the mean" $inst $arrival [expr { $mean - $arrival }]]
    } elseif { $arrival > $mean + $aim } {
      puts [format "ECO: port register %s at %.1f ps, %.1f ps after the mean, left" $inst $arrival [expr { $arrival - $mean }]]
    }
  }
  # Delay each early register's leaf driver at its input, so that the
  # whole leaf moves together: the early registers are the segment input's,
  # which share their leaves. A leaf behind a clock gate is left, since a
  # delay there moves its registers away from the gate's own clock pin.
  set delay_cell [expr { [info exists ::env(FTC_PORT_DELAY_CELL)] ? $::env(FTC_PORT_DELAY_CELL) : "BUFx2_ASAP7_75t_R" }]
  set leaves [dict create]
  set leaf_cells [dict create]
  foreach inst $early {
    set pin [dict get $registers $inst]
    set driver ""
    foreach net_pin [get_pins -of_objects [get_nets -of_objects $pin]] {
      if { [get_property $net_pin direction] == "output" } {
        set driver $net_pin
      }
    }
    if { $driver == "" } {
      puts "ECO: port register $inst has no leaf driver, left"
      continue
    }
    set leaf [get_cells -of_objects $driver]
    set leaf_name [get_full_name $leaf]
    if { ![regexp {^BUFx} [get_property $leaf ref_name]] } {
      puts "ECO: port register $inst behind [get_property $leaf ref_name] $leaf_name, left"
      continue
    }
    dict lappend leaves $leaf_name $inst
    dict set leaf_cells $leaf_name [list $leaf $driver]
  }
  dict for {leaf_name insts} $leaves {
    lassign [dict get $leaf_cells $leaf_name] leaf driver
    set input [get_pins -of_objects $leaf -filter "direction==input"]
    set worst [tcl::mathfunc::min {*}[lmap inst $insts { dict get $arrivals $inst }]]
    lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] x y
    insert_buffer -buffer_cell $delay_cell -load_pins [list $input] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clk_port_delay_[incr delayed] -net_name clk_port_delay_net
    puts [format "ECO: leaf %s delayed, %d early port registers, earliest %.1f ps before the mean" \
      $leaf_name [llength $insts] [expr { $mean - $worst }]]
  }
}
foreach line $derates {
  eval $line
}
puts "ECO: [dict size $sized] clock leaf drivers sized up, $local_buffers local clock buffers, $delayed port register leaves delayed"

# Partition outputs that reach their pin over a long wire inside the
# partition: a buffer beside the pin takes the top's load off that wire. The
# list comes from partition_port_wires.py, on each partition's extracted
# wires; the timing views cannot show such a wire (on top-route-8 flat timing
# read the sequencer's wr_slot[1] paths 72 ps slower than the view did).
set port_buffers 0
if { [info exists ::env(FTC_ECO_PORT_WIRES)] } {
  set port_buffer_cell [expr { [info exists ::env(FTC_PORT_BUFFER_CELL)] ? $::env(FTC_PORT_BUFFER_CELL) : "BUFx6f_ASAP7_75t_L" }]
  set wires_file [open $::env(FTC_ECO_PORT_WIRES)]
  set wanted [dict create]
  while { [gets $wires_file line] >= 0 } {
    if { [string match "#*" $line] || [string trim $line] eq "" } {
      continue
    }
    lassign $line master port ohms
    dict set wanted $master $port $ohms
  }
  close $wires_file
  dict for {master ports} $wanted {
    foreach cell [get_cells -quiet * -filter "ref_name == $master"] {
      foreach pin [get_pins -of_objects $cell] {
        set port [get_property $pin lib_pin_name]
        if { ![dict exists $ports $port] || [get_property $pin direction] != "output" } {
          continue
        }
        set loads [lmap load [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
          expr { [get_property $load direction] == "input" ? $load : [continue] }
        }]
        if { [llength $loads] == 0 } {
          continue
        }
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        insert_buffer -buffer_cell $port_buffer_cell -load_pins $loads \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name port_wire_buffer_[incr port_buffers] -net_name port_wire_net
        puts "ECO: [get_full_name $pin] ([dict get $ports $port] ohm inside) buffered for [llength $loads] loads"
      }
    }
  }
  puts "ECO: $port_buffers partition outputs buffered at their pins"
}

# Cells named in the file FTC_ECO_MOVES, one a line, are taken off their
# place and legalized anew with the new cells, so that their nets are routed
# again. The stage's make target lists a cell there when the detailed route
# stopped on one of its pins with DRT-1231, and runs the stage again. On
# top-route-12 the route stopped so on the SE pin of
# u_merge/mhit_class[7]: the pin's M2 bar began 5 nm west of a gcell edge
# and its access points lay east of it, so a worker whose box ended on that
# edge held a sliver of the pin and none of its access points.
set moved_cells {}
set move_holds {}
if { [info exists ::env(FTC_ECO_MOVES)] && [file exists $::env(FTC_ECO_MOVES)] } {
  set moves_file [open $::env(FTC_ECO_MOVES)]
  while { [gets $moves_file line] >= 0 } {
    set name [string trim $line]
    if { $name eq "" } {
      continue
    }
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      error "ECO: listed cell $name is not in the design"
    }
    if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] != "PLACED" } {
      error "ECO: listed cell $name is not a placed standard cell"
    }
    # A cell of the same master holds the old place while the cell is
    # legalized, so that it lands elsewhere, and is taken out after
    lassign [$inst getLocation] x y
    set hold [odb::dbInst_create $block [$inst getMaster] eco_move_hold_[llength $moved_cells]]
    $hold setOrient [$inst getOrient]
    $hold setLocation $x $y
    $hold setPlacementStatus LOCKED
    lappend move_holds $hold
    $inst setLocation [expr { $x + [[$inst getMaster] getWidth] }] $y
    lappend moved_cells $name
    puts "ECO: $name taken off ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) to be legalized anew"
  }
  close $moves_file
}

# Legalize only the new and resized cells, with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [$inst getPlacementStatus] != "PLACED" } {
    continue
  }
  if { [lsearch -exact $moved_cells $name] >= 0 } {
    continue
  }
  if { [lindex [dict get $before $name] 0] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach hold $move_holds {
  odb::dbInst_destroy $hold
}
foreach name $moved_cells {
  lassign [[$block findInst $name] getLocation] x y
  puts "ECO: $name legalized at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
}
check_placement -verbose

# The nets on new, resized or moved cells are routed again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] } {
    lassign [dict get $before $name] old_master old_location
    if { $old_location == [$inst getLocation] && $old_master == [[$inst getMaster] getName] } {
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
puts "ECO: $changed new, resized or moved cells, [dict size $touched] nets to route again"
if { [info exists ::env(FTC_ECO_DRY_RUN)] && $::env(FTC_ECO_DRY_RUN) } {
  puts "ECO: dry run, nothing routed or written"
  exit
}
global_route -end_incremental -allow_congestion
# The detailed router takes its layer range from the global router's, and
# stops on an existing clock guide above M5 unless the full range is back
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/${stage}_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/${stage}_antennas.log

# Fill, connect the supplies, time the new wires and write the stage
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/$stage.odb
read_routed_parasitics $::env(RESULTS_DIR)/$stage.spef
report_state "after the repair"
