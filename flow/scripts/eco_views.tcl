# Partition masters from their current views
#
# The routed top keeps the partitions' abstracts that its floorplan read. A
# partition laid out again after that (seq-route-6 after top-route-11) can
# bring an abstract that differs, and sign-off holds the layout to the view
# that it judges. With FTC_VIEWS_STEP=def this session writes the source
# stage as DEF when a partition's obstructions differ from its view's LEF,
# and copies the stage otherwise. With FTC_VIEWS_STEP=odb a new session
# reads the kit's and the partitions' LEFs and that DEF into the stage.
set results $::env(RESULTS_DIR)
set source [expr { [info exists ::env(FTC_ECO_SOURCE)] ? $::env(FTC_ECO_SOURCE) : "5_9_reroute" }]
set stage [expr { [info exists ::env(FTC_ECO_STAGE)] ? $::env(FTC_ECO_STAGE) : "5_9_views" }]
set def_file $::env(OBJECTS_DIR)/$stage.def

# Obstruction rectangles of a LEF macro, by layer
proc lef_obstructions { path macro } {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if { ![regexp "MACRO $macro\\s(.*?)END $macro" $text -> body] } {
    error "Views: no macro $macro in $path"
  }
  set rects {}
  if { [regexp {\sOBS\s(.*?)\sEND\s} $body -> obs] } {
    set layer ""
    foreach line [split $obs "\n"] {
      if { [regexp {LAYER\s+(\S+)} $line -> layer] } {
        continue
      }
      if { [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1] } {
        lappend rects [list $layer [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
          [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
      }
    }
  }
  return [lsort $rects]
}

if { $::env(FTC_VIEWS_STEP) eq "def" } {
  read_db $results/$source.odb
  set db [ord::get_db]
  set stale {}
  foreach lef $::env(ADDITIONAL_LEFS) {
    set macro [file rootname [file tail $lef]]
    set master [$db findMaster $macro]
    if { $master == "NULL" || ![$master isBlock] } {
      continue
    }
    set rects {}
    foreach box [$master getObstructions] {
      lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if { [lsort $rects] ne [lef_obstructions $lef $macro] } {
      lappend stale $macro
    }
  }
  file delete -force $def_file
  if { [llength $stale] == 0 } {
    file copy -force $results/$source.odb $results/$stage.odb
    puts "Views: every partition matches its view, $source copied to $stage"
  } else {
    write_def $def_file
    puts "Views: [join $stale {, }] differ from their views, $source written as DEF"
  }
} else {
  if { ![file exists $def_file] } {
    puts "Views: nothing to read again"
    exit
  }
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEF) {
    read_lef $lef
  }
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $def_file
  write_db $results/$stage.odb
  puts "Views: $stage read from DEF with the partitions' current LEFs"
}
