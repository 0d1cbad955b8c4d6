# Scan enable release and tree

set block [ord::get_db_block]
set scan_enable_nets [get_nets {scan_en scan_en_*}]
set scan_enable_drivers [get_cells scan_en_buffer_*]
unset_dont_touch $scan_enable_nets
unset_dont_touch $scan_enable_drivers
puts "Scan enable: [llength $scan_enable_nets] nets and [llength $scan_enable_drivers] drivers\
  released for repair_design"

# Free every driver for detailed placement to legalize
foreach driver $scan_enable_drivers {
  [$block findInst [get_full_name $driver]] setPlacementStatus PLACED
}

# Hand each top load to the nearest region driver. The drivers still stand at
# the middles of their regions, and the floorplan's sort by module sends the
# lane pipelines to the strip, although their stages spread from the lanes to
# the APB region.
set regions {apb segment strip}
foreach region $regions {
  set driver [$block findInst scan_en_buffer_$region]
  dict set drivers $region $driver
  dict set branch_nets $region [$block findNet scan_en_$region]
  dict set seeds $region [$driver getLocation]
}
set moved 0
foreach region $regions {
  foreach iterm [[dict get $branch_nets $region] getITerms] {
    set inst [$iterm getInst]
    if { $inst == [dict get $drivers $region] } {
      continue
    }
    lassign [$inst getLocation] x y
    set nearest $region
    set nearest_distance inf
    dict for {seed location} $seeds {
      lassign $location seed_x seed_y
      set distance [expr { abs($x - $seed_x) + abs($y - $seed_y) }]
      if { $distance < $nearest_distance } {
        set nearest $seed
        set nearest_distance $distance
      }
    }
    if { $nearest != $region } {
      $iterm disconnect
      $iterm connect [dict get $branch_nets $nearest]
      incr moved
    }
  }
}
puts "Scan enable: $moved top loads moved to the branch of the nearest region"

# Median location of a set of loads
proc median_location { iterms } {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set middle [expr { [llength $xs] / 2 }]
  return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

# Halve a set of loads across the longer side of their spread, depth times
proc split_in_halves { iterms depth } {
  if { $depth == 0 || [llength $iterms] < 2 } {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
  }
  set by_x [lsort -integer -index 1 $points]
  set by_y [lsort -integer -index 2 $points]
  set spread_x [expr { [lindex $by_x end 1] - [lindex $by_x 0 1] }]
  set spread_y [expr { [lindex $by_y end 2] - [lindex $by_y 0 2] }]
  set sorted [expr { $spread_x >= $spread_y ? $by_x : $by_y }]
  set half [expr { [llength $sorted] / 2 }]
  set lower [lmap point [lrange $sorted 0 [expr { $half - 1 }]] { lindex $point 0 }]
  set upper [lmap point [lrange $sorted $half end] { lindex $point 0 }]
  incr depth -1
  return [concat [split_in_halves $lower $depth] [split_in_halves $upper $depth]]
}

# Split the loads on a net into eight parts, each driven from a buffer at its
# median, and split each part again until none holds more than limit loads.
# Returns the number of buffers.
proc build_tree { net iterms name limit } {
  if { [llength $iterms] <= $limit } {
    return 0
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
  set count 0
  set number 0
  foreach part [split_in_halves $iterms 3] {
    set buffer [odb::dbInst_create $block $master scan_en_buffer_${name}_$number]
    set part_net [odb::dbNet_create $block scan_en_${name}_$number]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $part_net
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $part_net
    }
    lassign [median_location $part] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count [expr { 1 + [build_tree $part_net $part ${name}_$number $limit] }]
    incr number
  }
  return $count
}

# Move each region driver to the median of its placed loads and build a tree
# below it with at most 100 loads on a net. Over a branch of 6,000 pins,
# repair_design builds a chain of load_slew and wire buffers of about 80
# loads each, which misses the cycle at the far end of the segment region.
foreach region $regions {
  set driver [dict get $drivers $region]
  set loads {}
  foreach iterm [[dict get $branch_nets $region] getITerms] {
    if { [$iterm getInst] != $driver } {
      lappend loads $iterm
    }
  }
  lassign [median_location $loads] x y
  $driver setLocation $x $y
  set buffers [build_tree [dict get $branch_nets $region] $loads $region 100]
  puts [format "Scan enable: %s driver moved to (%.1f, %.1f) um, the median of %d loads,\
    with %d buffers below it" $region [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [llength $loads] $buffers]
}
