# Partition views

source $::env(PLATFORM_TCL)

set design $::env(DESIGN_NAME)
set corner $::env(CORNERS)
set stem [expr { [info exists ::env(VIEWS_SOURCE)] ? $::env(VIEWS_SOURCE) : "3_place" }]
set views $::env(VIEWS_DIR)
file mkdir $views

# Load one corner only, because with two loaded the fast view gets the slow
# clock-to-output and hides hold at the top.
if { [llength $corner] != 1 } {
  error "views are written one corner a session, not for $corner"
}
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/$stem.odb

# Drop the driving cells from the constraints, because write_timing_model
# counts the clock port's driver into every arc (about 25 ps).
set sdc_file [open $::env(RESULTS_DIR)/$stem.sdc]
set text [read $sdc_file]
close $sdc_file
regsub -all {\\\n} $text " " text
set kept {}
foreach line [split $text "\n"] {
  if { ![string match "set_driving_cell*" [string trim $line]] } {
    lappend kept $line
  }
}
set view_sdc $::env(OBJECTS_DIR)/views_$corner.sdc
set sdc_file [open $view_sdc w]
puts $sdc_file [join $kept "\n"]
close $sdc_file
read_sdc $view_sdc
puts "Views: $stem.odb at the $corner corner, constraints without driving cells"

# Read the extracted wires of a routed level, with its clock tree propagated,
# or estimate them from the placement
if { [info exists ::env(VIEWS_SPEF)] } {
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEWS_SPEF)
  puts "Views: parasitics from $::env(VIEWS_SPEF), clocks propagated"
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

# Write the timing model and the abstract
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${design}_$corner \
  $views/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# Close each metal obstruction up to the outline
# The bloated obstructions stop 1.08 um inside the edges without pins, where
# the supply straps end. The top's global router gave the gcells over that
# strip some capacity, and the detailed router left top wires in it as
# shorts against the obstruction (top-route-5 to top-route-7). A signal pin
# outside the obstruction stops the views, since the box would cover it.
set lef_file [open $views/$design.lef]
set lef [read $lef_file]
close $lef_file
if { ![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $lef -> width height] } {
  error "views: no SIZE in $views/$design.lef"
}
set pin_rects {}
set lines [split $lef "\n"]
set section ""
set layer ""
foreach line $lines {
  if { [regexp {^\s*PIN\s+(\S+)} $line -> pin] } {
    set section pin
  } elseif { [regexp {^\s*USE\s+(POWER|GROUND)} $line] && $section eq "pin" } {
    set section supply
  } elseif { [regexp {^\s*OBS\s*$} $line] } {
    set section obs
  }
  if { [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
    continue
  }
  if { $section eq "pin" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1] } {
    lappend pin_rects [list $pin $layer $x0 $y0 $x1 $y1]
  }
}
set section ""
set obs_layer ""
set closed {}
set output {}
foreach line $lines {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set section obs
  }
  if { $section eq "obs" && [regexp {^\s*LAYER\s+(M[1-6])\s*;} $line -> layer] } {
    set obs_layer $layer
  } elseif { $section eq "obs" && [regexp {^\s*LAYER} $line] } {
    set obs_layer ""
  }
  if { $section eq "obs" && $obs_layer ne "" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> indent x0 y0 x1 y1] } {
    foreach rect $pin_rects {
      lassign $rect pin layer px0 py0 px1 py1
      if { $layer eq $obs_layer && ($px0 < $x0 || $py0 < $y0 || $px1 > $x1 || $py1 > $y1) } {
        error "views: pin $pin on $layer lies outside the obstruction"
      }
    }
    set line "${indent}RECT  0 0 $width $height ;"
    lappend closed $obs_layer
  }
  lappend output $line
}
set lef_file [open $views/$design.lef w]
puts -nonewline $lef_file [join $output "\n"]
close $lef_file
puts "Views: obstructions on [join [lsort -unique $closed] {, }] closed up to the outline ($width x $height um)"
puts "Views: wrote $views/${design}_$corner.lib and $views/$design.lef"
