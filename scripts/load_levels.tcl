# Routed levels in one timing session

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set level [setting FTC_LEVEL lane]
set mode [setting FTC_MODE func]
set corner [setting FTC_CORNER slow]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set stage [setting FTC_STAGE 6_final]
set design ftc_$level
puts "$tool: $design, mode $mode, corner $corner"

if { $level ni {lane seq top} || $mode ni {func shift bist} || $corner ni {slow fast} } {
  puts "FAIL  $tool: level $level, mode $mode or corner $corner is unknown"
  exit 1
}

# Find the netlist and parasitics of every level in the session
# The top instantiates the partitions, so their final netlists are read beside it.
if { $level eq "top" } {
  set levels {lane seq top}
} else {
  set levels $level
}
set files {}
foreach part $levels {
  set root [setting FTC_ROOT_[string toupper $part] build/$part]
  set base $root/results/asap7/ftc_$part/base
  dict set files $part netlist $base/$stage.v
  dict set files $part spef $base/$stage.spef
}
set sdc flow/sdc/ftc_${level}_$mode.sdc
set missing {}
set paths $sdc
dict for {part kinds} $files {
  lappend paths {*}[dict values $kinds]
}
foreach path $paths {
  if { ![file readable $path] } {
    lappend missing $path
  }
}
if { [llength $missing] } {
  puts "FAIL  $tool: missing [join $missing {, }]"
  exit 1
}

# Collect the corner's libraries from each level's flow settings
# Partition views are left out, since the partitions are timed from their netlists.
# Every threshold flavour is read, since the routed repair swaps cells to SLVT.
set variable [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
set flavours [setting FTC_VT_LIST "LVT RVT SLVT"]
set libraries {}
foreach part $levels {
  set printed [exec make -s -f $flow_home/Makefile DESIGN_CONFIG=[file normalize flow/$part/config.mk] \
    WORK_HOME=[file normalize [setting FTC_ROOT_[string toupper $part] build/$part]] \
    "ASAP7_USE_VT=$flavours" print-$variable]
  if { ![regexp "$variable: *(.*)" $printed -> names] } {
    puts "FAIL  $tool: no $variable in the settings of ftc_$part"
    exit 1
  }
  foreach name $names {
    if { ![string match */views/* $name] && $name ni $libraries } {
      lappend libraries $name
    }
  }
}
puts "$tool: [llength $libraries] libraries"

# Read and link the levels
# The kit's Liberty puts timing groups on some output ports, which is harmless.
suppress_msg 1212
foreach name $libraries {
  read_liberty $name
}
foreach part $levels {
  puts "$tool: reading [dict get $files $part netlist]"
  read_verilog [dict get $files $part netlist]
}
link_design $design

# Stop on a cell without a timing model, which the linker leaves as a black
# box that no path crosses
set black_boxes {}
foreach inst [get_cells -hierarchical *] {
  if { ![get_property $inst is_hierarchical] && [get_property $inst liberty_cell] eq "NULL" } {
    lappend black_boxes [get_property $inst ref_name]
  }
}
if { [llength $black_boxes] } {
  set masters [lsort -unique $black_boxes]
  set shown [join [lrange $masters 0 5] {, }]
  if { [llength $masters] > 6 } {
    append shown " and [expr { [llength $masters] - 6 }] more"
  }
  puts "FAIL  $tool: [llength $black_boxes] cells without a timing model ($shown)"
  exit 1
}

# Stitch the partitions' parasitics into the top's
# Read with -path, a partition's port nets stay apart from the top nets that
# reach them, and the timer drops the wire on one side of every partition pin.
# The nets are joined at the partition pins into one file instead.
if { $level eq "top" } {
  set parasitics [setting FTC_STITCHED build/checks/top/stitched.spef]
  set sources [list [dict get $files top netlist] [dict get $files top spef] \
    [dict get $files lane spef] [dict get $files seq spef]]
  set stale [expr { ![file exists $parasitics] }]
  foreach source $sources {
    if { !$stale && [file mtime $source] > [file mtime $parasitics] } {
      set stale 1
    }
  }
  if { $stale } {
    puts "$tool: stitching the parasitics into $parasitics"
    file mkdir [file dirname $parasitics]
    if { [catch { exec python3 [file join [file dirname [info script]] stitch_spef.py] \
        --top-netlist [dict get $files top netlist] --top-spef [dict get $files top spef] \
        --partition ftc_lane=[dict get $files lane spef] --partition ftc_seq=[dict get $files seq spef] \
        --out $parasitics >@ stdout 2>@ stderr } message] } {
      puts "FAIL  $tool: the parasitics could not be stitched: $message"
      exit 1
    }
  }
} else {
  set parasitics [dict get $files $level spef]
}
read_spef $parasitics

# Read the mode's constraints on the built tree
# Name the mode as sign-off does, so that the flow's own tighter repair
# limits (the fanout limit, the extra hold margin into the cutter's line
# registers) stay out of the judgement.
set clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $sdc
set_propagated_clock [all_clocks]

# Read the parasitics again, because the loads that the constraints set are
# timed wrongly until the next read
read_spef $parasitics

